# Fill, hand-off views and final timing of tiber_kem

set corners {slow fast typical}
source flow/kit.tcl
set out $::env(FLOW_OUT)
read_db $out/mend.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set reports $out/reports
source flow/report.tcl
source flow/netnames.tcl

# Fill the empty sites of every row with plain filler cells; the taps stay where they are.
# Decap cells are left out because, placed after routing, they can break spacing to wires.
puts "final: filling"
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# Rename each net that shares its name with an instance, as the post-route repair's buffering
# can leave them
rename_shadowed_nets final
set block [ord::get_db_block]

# List the spare cells where they stand, for a later metal-only change
set dbu [$block getDbUnitsPerMicron]
set file [open $reports/spares.txt w]
puts $file "# Written by flow/final.tcl: spare cells of the final database (locations in um, lower left)"
puts $file [format "%-8s %-20s %-16s %10s %10s %s" cluster cell instance x y orient]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster]} continue
  lassign [$inst getLocation] x y
  puts $file [format "%-8s %-20s %-16s %10.3f %10.3f %s" $cluster [[$inst getMaster] getName] [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
close $file

# Write the database, DEF and netlist ahead of extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
puts "final: wrote $out/final.odb, final.def and final.v"

# Extract, then read the SDC so that the port budgets' reference registers are picked on the
# extracted wires, as at sign-off. Read the SPEF again after it, because the SDC's port loads
# are timed wrongly until then.
puts "final: extracting"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}

# Report timing and clocks at every corner
puts "final: reporting"
report_stage final
report_clock_tree final
