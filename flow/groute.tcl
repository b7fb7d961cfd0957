# Global routing of tiber_kem

set corners {slow fast}
source flow/kit.tcl
set out $::env(FLOW_OUT)
read_db $out/cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set reports $out/reports
source flow/report.tcl

# Route signals on M2 to M7 and clocks on M4 to M7, below the supply mesh on M8 and M9. A
# quarter of each layer is kept back for the detailed router, as the platform does.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Stop on overflow, keeping the database for a look at the congestion
set congestion $reports/groute_congestion.rpt
proc check_overflow {step} {
  global congestion out
  if {[file exists $congestion] && [file size $congestion]} {
    write_db $out/groute_congested.odb
    error "groute: overflow after $step, see $congestion and $out/groute_congested.odb"
  }
  puts "groute: no overflow after $step"
}

# Route
puts "groute: routing"
file delete $congestion
global_route -congestion_iterations 50 -congestion_report_file $congestion -allow_congestion -verbose
check_overflow "global routing"

# Lift the feedthrough onto M5 to M7 over the north row
source flow/bus_layers.tcl

# Time the routed wires
estimate_parasitics -global_routing
report_stage groute_before_repair

# Repair slew, setup and hold on the routed wires, rerouting what the repair changed
puts "groute: repairing"
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
check_overflow "the repair"
estimate_parasitics -global_routing

# Repair setup again where the legalization and the rerouting of the first round moved wires
puts "groute: repairing setup again"
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
check_overflow "the second repair"
check_placement -verbose
estimate_parasitics -global_routing

# Report, and stop ahead of detailed routing if setup is missed by more than 60 ps
puts "groute: reporting"
report_stage groute
report_clock_tree groute
set setup_slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
if {$setup_slack < -60.0} {
  write_db $out/groute_late.odb
  error [format "groute: setup slack %.1f ps at the slow corner, too far for detailed routing" $setup_slack]
}
write_db $out/groute.odb
puts "groute: wrote $out/groute.odb"
