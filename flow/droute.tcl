# Detailed routing of tiber_kem's unrouted nets after an incremental stage, and timing of the result

set corners {slow fast typical}
source flow/kit.tcl
set out $::env(FLOW_OUT)
set stage $::env(ROUTE_STAGE)
read_db $out/${stage}_unrouted.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set reports $out/reports
source flow/report.tcl
source flow/netnames.tcl
source flow/incremental.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1

# Unroute the signal nets of the cells whose pins stopped an earlier attempt
set stopped $out/${stage}_access.txt
if {[file exists $stopped]} {
  set channel [open $stopped]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  foreach name $names {
    set unrouted 0
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$stage: no instance $name, named by DRT-1231 in an earlier attempt"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
      }
    }
    puts "$stage: $unrouted signal nets of $name unrouted"
  }
}

# Route; every wire that is still in the database is kept. A stop on DRT-1231 (a pin without an
# access point) names the pin's cell for the next attempt and exits with status 3.
set_routing_layers -signal M2-M7 -clock M4-M7
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1} message]
set output [utl::teeStringEnd]
if {$failed} {
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $output - pin]} {
    set channel [open $stopped a]
    puts $channel [string range $pin 0 [expr {[string last / $pin] - 1}]]
    close $channel
    puts "$stage: DRT-1231 on $pin"
    exit 3
  }
  error $message
}
puts "$stage: [drt::detailed_route_num_drvs] violations after detailed routing"
write_db $out/$stage.odb
puts "$stage: wrote $out/$stage.odb"

# Time the routed result on its own extraction
time_on_wires $stage after
report_stage ${stage}_after
report_clock_tree ${stage}_after
