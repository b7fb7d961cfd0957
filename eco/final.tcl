# Final database, hand-off files and scan chains of release 1.1

source flow/kit.tcl
set out $::env(ECO_OUT)
read_db $out/route.odb
source $platform/setRC.tcl
set reports $out/reports
source flow/netnames.tcl
source eco/chains.tcl
set block [ord::get_db_block]

# Put back the fillers that the route stage took out, each with its name and place
set db [ord::get_db]
set channel [open $out/route_fillers.txt]
set fillers 0
while {[gets $channel line] >= 0} {
  lassign $line name master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr fillers
}
close $channel
puts "final: $fillers fillers put back"
global_connect
check_placement -verbose

# Clear the marks of the patch and rename nets that share a name with an instance
foreach net [$block getNets] {
  set mark [odb::dbBoolProperty_find $net eco_reroute]
  if {$mark ne "NULL"} {
    odb::dbProperty_destroy $mark
  }
}
foreach inst [$block getInsts] {
  set mark [odb::dbBoolProperty_find $inst eco_new]
  if {$mark ne "NULL"} {
    odb::dbProperty_destroy $mark
  }
}
rename_shadowed_nets final

# Write the chain reports from the database's scan connections
write_scan_chains 16

# Write the database, DEF and netlist ahead of extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
puts "final: wrote $out/final.odb, final.def and final.v"

# Extract with the platform's rules
puts "final: extracting"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
puts "final: wrote $out/final.spef"
