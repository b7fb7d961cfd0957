# Constraints of one mode as resolved on the routed tiber_kem

set mode $::env(VIEWS_MODE)
set sdc $::env(VIEWS_SDC)
set out $::env(VIEWS_FROM)
set views $::env(VIEWS_OUT)

# Read the routed database and its parasitics at the slow corner
set corners slow
source flow/kit.tcl
read_db $out/final.odb
puts "views: reading $out/final.spef"
read_spef $out/final.spef

# Read the mode's constraints on the built tree, so that each port delay names the register
# nearest the mean clock arrival at the slow corner, then write them out resolved
set ::clock_tree_built 1
read_sdc $sdc
write_sdc -no_timestamp $views/tiber_kem_$mode.sdc
puts "views: wrote $views/tiber_kem_$mode.sdc from $sdc"
