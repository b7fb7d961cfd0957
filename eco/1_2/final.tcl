# Final database, hand-off files and scan chains of release 1.2

source flow/kit.tcl
set out $::env(ECO12_OUT)
read_db $out/route.odb
source $platform/setRC.tcl
set reports $out/reports
source eco/chains.tcl
set block [ord::get_db_block]

# Trace the chains, chain 3 with the new flop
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
