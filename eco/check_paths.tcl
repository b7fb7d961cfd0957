# Pre-route timing of the ECO's new cells in one mode

set corners {slow fast}
source flow/kit.tcl
set out $::env(ECO_OUT)
set mode $::env(ECO_MODE)
read_db $out/place.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set reports $out/reports
source eco/timing.tcl

# Time on placement estimates
estimate_parasitics -placement
read_mode_sdc $mode
estimate_parasitics -placement
set slacks [report_patch_paths place_$mode]

# Hold the new paths to margins that leave room for their routed wires
set setup_margin 20
set hold_margin 10
set misses {}
set setup [lindex [dict get $slacks slow] 0]
if {$setup < $setup_margin} {
  lappend misses [format "setup %.1f ps at SS" $setup]
}
dict for {corner figures} $slacks {
  if {[lindex $figures 1] < $hold_margin} {
    lappend misses [format "hold %.1f ps at %s" [lindex $figures 1] $corner]
  }
}
if {[llength $misses]} {
  puts "check_paths: $mode: below the margins of $setup_margin ps setup and $hold_margin ps hold: [join $misses {, }]"
  exit 1
}
puts "check_paths: $mode: the new paths meet $setup_margin ps of setup and $hold_margin ps of hold margin"
