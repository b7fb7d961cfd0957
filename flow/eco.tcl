# Post-route repair of tiber_kem

set corners {slow fast typical}
source flow/kit.tcl
set out $::env(FLOW_OUT)
set source_db [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "$out/route.odb"}]
set source_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$out/route.spef"}]
set result_db [expr {[info exists ::env(ECO_RESULT)] ? $::env(ECO_RESULT) : "$out/eco.odb"}]
set stage [file rootname [file tail $result_db]]
read_db $source_db
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set reports $out/reports
source flow/report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the routed design on its extracted wires, with the port budgets read after them
foreach corner $corners {
  read_spef -corner $corner $source_spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Read the parasitics again, because the SDC's port loads are timed wrongly until they are
foreach corner $corners {
  read_spef -corner $corner $source_spef
}
report_stage ${stage}_before

# Record every instance and its cell, so that only new and resized cells move later
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}

# Let the global router follow each change from here on
global_route -start_incremental
set touched_nets {}

# Upsize the drivers of clock nets whose sinks see more than 55 ps of slew at the typical
# corner, against the sign-off limit of 60 ps
set larger {
  BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set typical [list [sta::find_scene typical]]
set resized 0
foreach clock {core_clk axi_clk} {
  set drivers {}
  foreach vertex [clock_tree_pins $clock] {
    set pin [$vertex pin]
    if {[$pin is_top_level_port] || ![$pin is_load]} continue
    set slew 0.0
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge $typical max 0 2])}]
    }
    if {$slew <= 55.0} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    dict set drivers [[$driver getInst] getName] [format %.1f $slew]
  }
  dict for {name slew} $drivers {
    set inst [$block findInst $name]
    set cell [[$inst getMaster] getName]
    if {![dict exists $larger $cell]} {
      puts "$stage: $slew ps behind $name ($cell), left as it is"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [dict get $larger $cell]]
    puts "$stage: $slew ps behind $name, $cell resized to [dict get $larger $cell]"
    incr resized
  }
}
puts "$stage: $resized clock drivers resized"

# Find the clock gate above a clock net, or the clock port for an ungated net
proc clock_branch {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Move each port register whose clock arrives more than 28 ps from the mean at any corner onto
# a nearby net of its own gated branch that arrives at least 5 ps nearer the mean at every
# corner. The candidates are the leaf nets of registers within 30 um and the nets one buffer
# above them. A net takes at most four moved registers, because a bus of registers moved onto
# one net overloaded it in an earlier run (216 ps of slew). The sign-off window is 44 ps, and
# the rest is left for the rerouted leaf wires.
set port_limit 28e-12
set reach [expr {30 * $dbu}]
set port_registers [port_registers]
lassign [::clock_arrival::measure core_clk] name pins means
set scenes [dict keys $means]

# Give the worst offset from the mean over the corners
proc worst_offset {times} {
  global means scenes
  set worst 0.0
  foreach corner $scenes {
    set worst [expr {max($worst, abs([dict get $times $corner] - [dict get $means $corner]))}]
  }
  return $worst
}

# Collect the candidate nets with their arrivals and places
set places {}
set candidates {}
dict for {pin times} $pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set net [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  lappend places [list $inst $x $y $times [sta::get_full_name [$pin instance]]]
  if {![dict exists $candidates [$net getName]]} {
    dict set candidates [$net getName] [list $net $x $y $times]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set upper [$input getNet]
      set vertex [lindex [[sta::find_pin [[$driver getInst] getName]/A] vertices] 0]
      set arrival [::clock_arrival::at_vertex $vertex rise]
      if {[dict exists $arrival core_clk] && ![dict exists $candidates [$upper getName]]} {
        lassign [$input getAvgXY] -> upper_x upper_y
        dict set candidates [$upper getName] [list $upper $upper_x $upper_y [dict get $arrival core_clk]]
      }
    }
  }
}
puts "$stage: [dict size $candidates] candidate clock nets"

set moved 0
set stuck {}
set added {}
foreach place $places {
  lassign $place inst x y times name
  if {![dict exists $port_registers $name]} continue
  set best_off [worst_offset $times]
  if {$best_off <= $port_limit} continue
  set own_net [[$inst findITerm CLK] getNet]
  set branch [clock_branch $own_net]
  set best_net ""
  dict for {net_name candidate} $candidates {
    lassign $candidate net net_x net_y net_times
    if {abs($net_x - $x) + abs($net_y - $y) > $reach || $net eq $own_net} continue
    set off [worst_offset $net_times]
    if {$off >= $best_off - 5e-12 || [clock_branch $net] ne $branch} continue
    if {[dict exists $added $net_name] && [dict get $added $net_name] >= 4} continue
    set best_net $net
    set best_off $off
  }
  if {$best_net eq ""} {
    lappend stuck [list $inst $name $times]
    continue
  }
  dict set touched_nets [$own_net getName] 1
  dict set touched_nets [$best_net getName] 1
  dict incr added [$best_net getName]
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $best_net
  puts [format "$stage: %s moved from %.1f to about %.1f ps off the mean" $name \
    [expr {1e12 * [worst_offset $times]}] [expr {1e12 * $best_off}]]
  incr moved
}
puts "$stage: $moved port registers moved, [llength $stuck] without a nearer net"

# Give the early ones among the rest a chain of buffers of their own on each leaf net, one
# BUFx4 for each 20 ps that the earliest of them lies more than 10 ps ahead of the mean, at most
# three. The count is set from the measured arrivals and not by timing each new buffer, because
# the new nets have no parasitics until they are routed: in run r08 three buffers were timed at
# +28 ps here and gave about +60 ps once routed. No net nearby arrives later.
set early {}
set late {}
foreach entry $stuck {
  lassign $entry inst name times
  set offset [expr {[dict get $times slow] - [dict get $means slow]}]
  if {$offset < 0} {
    dict lappend early [[[$inst findITerm CLK] getNet] getName] [list $inst $offset]
  } else {
    dict lappend late [[[$inst findITerm CLK] getNet] getName] [list $inst $name $offset]
  }
}

# Clock a leaf net whose port registers are all late from one level higher in the tree, where
# its driver is a tree buffer fed by another tree buffer: that drops one buffer's delay for
# every register on it. One lift for each upper net; the others stay late.
set port_count {}
foreach place $places {
  lassign $place inst x y times name
  if {[dict exists $port_registers $name]} {
    dict incr port_count [[[$inst findITerm CLK] getNet] getName]
  }
}
set lifted 0
set parents {}
dict for {net_name members} $late {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  set lift [expr {$driver ne "NULL" && [llength $members] == [dict get $port_count $net_name]}]
  if {$lift} {
    set buffer [$driver getInst]
    set parent_net [[$buffer findITerm A] getNet]
    set parent_driver [$parent_net getFirstOutput]
    set lift [expr {[string match BUF* [[$buffer getMaster] getName]] && $parent_driver ne "NULL" &&
      ![dict exists $parents [$parent_net getName]]}]
  }
  if {$lift} {
    set lift [string match BUF* [[[$parent_driver getInst] getMaster] getName]]
  }
  if {!$lift} {
    foreach member $members {
      lassign $member inst name offset
      puts [format "$stage: %s stays %.1f ps late" $name [expr {1e12 * $offset}]]
    }
    continue
  }
  set upper_net [[[$parent_driver getInst] findITerm A] getNet]
  dict set parents [$parent_net getName] 1
  dict set touched_nets [$parent_net getName] 1
  dict set touched_nets [$upper_net getName] 1
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $upper_net
  puts [format "$stage: %s (%d port registers, all late) now clocked from %s" $net_name [llength $members] \
    [$upper_net getName]]
  incr lifted
}
puts "$stage: $lifted late leaf nets clocked from one level higher"
set delays 0
dict for {net_name members} $early {
  set pins {}
  set earliest 0.0
  foreach member $members {
    lassign $member inst offset
    lappend pins [sta::find_pin [$inst getName]/CLK]
    set earliest [expr {min($earliest, $offset)}]
  }
  set probe [lindex [lindex $members 0] 0]
  set count [expr {min(3, max(1, int(round((-1e12 * $earliest - 10.0) / 20.0))))}]
  dict set touched_nets $net_name 1
  set net $net_name
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $pins \
      -buffer_name port_clock_delay_$delays -net_name port_clock_delayed_$delays
    # The command adds a number to the names it is given, so find the new net at the registers
    set net [[[$probe findITerm CLK] getNet] getName]
    incr delays
  }
  puts [format "$stage: %d port registers on %s, the earliest %.1f ps ahead of the mean, delayed by %d buffers" \
    [llength $members] $net_name [expr {-1e12 * $earliest}] $count]
}
puts "$stage: $delays clock delay buffers"

# Remove the tree buffers that the moves left without a load, from the leaves up. The tree's
# dummy loads (clkload) have no output by design and stay.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} continue
    dict set touched_nets [[[$inst findITerm A] getNet] getName] 1
    dict unset touched_nets [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set again 1
  }
}
puts "$stage: $removed clock buffers without a load removed"

# Repair slew and capacitance, then setup and hold at every corner on the extracted wires. The
# hold margin is 12 ps: in run r08 this repair timed hold at +8 ps and the rerouted design missed
# by 12 ps, part of it from the clock arrivals that the trunk's dropped resistors had moved.
puts "$stage: repairing"
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDF*}
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 5
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 12
report_stage ${stage}_repaired

# Legalize only the new and resized cells, holding the others in place
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] && [dict get $original $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the new and resized cells and the nets that they and the moved clock pins touch
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] && [dict get $original $name] eq [[$inst getMaster] getName]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] 1
    }
  }
}

puts "$stage: $changed new or resized cells, [dict size $touched_nets] nets changed"

# Route every signal net again along the updated guides. Rerouting only the changed nets
# between the old wires stopped the router with DRT-1231 (a pin without access) on untouched
# cells beside new ones. The clock nets that the repair left alone keep their wires, so that
# the extracted clock arrivals that the repair worked from still hold.
global_route -end_incremental -allow_congestion
set unrouted 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[$net getSigType] eq "CLOCK" && ![dict exists $touched_nets [$net getName]]} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr unrouted
}
puts "$stage: $unrouted nets unrouted, $kept clock nets kept"
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
puts "$stage: [drt::detailed_route_num_drvs] violations after detailed routing"

write_db $result_db
puts "$stage: wrote $result_db"
