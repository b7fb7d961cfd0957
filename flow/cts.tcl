# Clock tree of tiber_kem

set corners {slow fast}
source flow/kit.tcl
set out $::env(FLOW_OUT)
read_db $out/scan.odb
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $out/reports
source flow/report.tcl
source flow/netnames.tcl

# Add the spare cell clusters, kept out of the scan chains, and legalize them
source flow/spares.tcl
detailed_placement
check_placement -verbose

# Estimate clock wires on M5, where the tree runs, not with the platform's average of 51 ohm/um
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the net, so that the tree builder does not give the macros a
# tree of their own, clocked well ahead of the registers around them
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend srams [list $inst [$pin getNet]]
    $pin disconnect
  }
}
puts "cts: [llength $srams] SRAM clock pins set aside"

# Give each clock gate the drive of a tree buffer. The wrapper instantiates the smallest
# ICG, which is too weak for the root of a gated subtree.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster $gate_master
  }
}

# Drive the core_clk trunk from one strong buffer at the pin in the south channel. Earlier
# stages may have left wire repeaters on the unbuilt clock net, which the tree would keep as a
# slow, unbalanced trunk, so they are taken out first.
set trunk {}
set net [[$block findBTerm core_clk] getNet]
while {[llength [set loads [$net getITerms]]] == 1} {
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} break
  lappend trunk [$inst getName]
  set net [[$inst findITerm Y] getNet]
}
if {[llength $trunk]} {
  remove_buffers {*}$trunk
}
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [[[$block findBTerm core_clk] getNet] getName] \
  -location [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yMax] / double($dbu) + 1.5}]] \
  -buffer_name core_clk_trunk_buffer -net_name core_clk_trunk
puts "cts: [llength $trunk] repeaters taken off the core_clk trunk"

# Build both trees: core_clk from its trunk through the clock gates, and axi_clk from its own
# pin to the register file. Buffers every 40 um along the branches keep every clock pin under
# 60 ps of slew at the typical corner. The tree is balanced as built, so no long-wire repair
# follows it: in run r06 that repair added 114 ps of insertion and unbalanced the gated
# branches by up to 50 ps. The nets above the leaves take the double-spacing rule.
puts "cts: building the clock trees"
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -distance_between_buffers 40 \
  -repair_clock_nets \
  -apply_ndr half

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the arrival of a pin in ps at the slow corner
proc arrival {name} {
  return [get_property [sta::find_pin $name] arrival_max_rise]
}

# Hang each SRAM clock pin on the register tree of its own bank, on the deepest tree net at
# least 90 ps ahead of the bank register nearest the pin. A chain of buffers carries the clock
# there: one at the tree net's driver, so that the tree takes no long branch, one every 50 um,
# and one at the pin, which drives the macro's 25 fF. If the chain leaves the macro less than
# 50 ps ahead of its address and data registers, its input moves up the tree. The lead pays
# the 50 ps hold of the macro's inputs, while its read data still has most of a cycle to reach
# the output register.
set sram_lead 90.0
set sram_hold_lead 50.0
set count 0
set chains {}
foreach entry $srams {
  lassign $entry sram clock_net
  set bank [string range [$sram getName] 0 [string first .g_sram. [$sram getName]]]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] -> pin_x pin_y
  set nearest ""
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string first $bank [$inst getName]] != 0} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: no register of bank $bank"
  }
  set register_arrival [arrival [$nearest getName]/CLK]
  set net [[$nearest findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    if {[arrival [[$driver getInst] getName]/Y] <= $register_arrival - $sram_lead} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  lassign [list $pin_x $pin_y] driver_x driver_y
  if {[$net getFirstOutput] ne "NULL"} {
    lassign [[$net getFirstOutput] getAvgXY] -> driver_x driver_y
  }
  # Space the buffers at most 50 um apart along the route to the pin, so that no buffer input
  # sees more than 60 ps of slew at the typical corner (run r06 had 101 ps with two buffers)
  set span [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double($dbu)}]
  set stages [expr {max(2, int(ceil($span / 50.0)) + 1)}]
  set xs {}
  set ys {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage) / ($stages - 1)}]
    lappend xs [expr {round($driver_x + $fraction * ($pin_x - $driver_x))}]
    lappend ys [expr {round($driver_y + $fraction * ($pin_y - $driver_y))}]
  }
  set input $net
  set buffers {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set cell BUFx8_ASAP7_75t_L
    set x [lindex $xs $stage]
    set y [lindex $ys $stage]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] sram_clock_buffer_${count}_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $block sram_clock_${count}_$stage]
    $input setSigType CLOCK
    [$buffer findITerm Y] connect $input
    lappend buffers $buffer
  }
  $pin connect $input
  lappend chains [list $sram $net $buffers $register_arrival $count]
  incr count
}

# Spread a chain's buffers evenly from the driver of its input net to the macro's clock pin,
# with a buffer at least every 50 um, adding buffers at the chain's head where the input moved
# further away. In run r08 the head buffer stayed where the chain first began while its input
# moved up the tree, and 7 of the 70 head buffers saw up to 88 ps of slew at their input.
set head_buffers 0
proc spread_chain {sram net buffers number} {
  global block dbu head_buffers
  lassign [[$sram findITerm clk] getAvgXY] -> pin_x pin_y
  lassign [list $pin_x $pin_y] driver_x driver_y
  if {[$net getFirstOutput] ne "NULL"} {
    lassign [[$net getFirstOutput] getAvgXY] -> driver_x driver_y
  }
  set span [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double($dbu)}]
  set stages [expr {max(2, int(ceil($span / 50.0)) + 1)}]
  while {[llength $buffers] < $stages} {
    set head [lindex $buffers 0]
    set buffer [odb::dbInst_create $block [$head getMaster] sram_clock_buffer_${number}_h$head_buffers]
    set head_net [odb::dbNet_create $block sram_clock_${number}_h$head_buffers]
    if {$buffer eq "NULL" || $head_net eq "NULL"} {
      error "cts: could not add a head buffer to the clock chain of [$sram getName]"
    }
    $head_net setSigType CLOCK
    [$head findITerm A] disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $head_net
    [$head findITerm A] connect $head_net
    set buffers [linsert $buffers 0 $buffer]
    incr head_buffers
  }
  set last [expr {[llength $buffers] - 1}]
  for {set stage 0} {$stage <= $last} {incr stage} {
    set fraction [expr {double($stage) / $last}]
    set buffer [lindex $buffers $stage]
    $buffer setLocation [expr {round($driver_x + $fraction * ($pin_x - $driver_x))}] \
      [expr {round($driver_y + $fraction * ($pin_y - $driver_y))}]
    $buffer setPlacementStatus PLACED
  }
  return $buffers
}

# Move each chain's input up the tree, one level a pass, while the chain leaves its macro less
# than the lead that pays the hold
for {set pass 0} {$pass < 6} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  set next {}
  foreach chain $chains {
    lassign $chain sram net buffers register_arrival number
    set driver [$net getFirstOutput]
    if {$register_arrival - [arrival [$sram getName]/clk] < $sram_hold_lead && $driver ne "NULL" &&
        [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      [[lindex $buffers 0] findITerm A] disconnect
      [[lindex $buffers 0] findITerm A] connect $net
      set buffers [spread_chain $sram $net $buffers $number]
      incr moved
    }
    lappend next [list $sram $net $buffers $register_arrival $number]
  }
  set chains $next
  if {!$moved} break
}
foreach chain $chains {
  lassign $chain sram net buffers register_arrival number
  puts [format "cts: %s clocked from %s through %d buffers, %.0f ps ahead of its registers" [$sram getName] \
    [$net getName] [llength $buffers] [expr {$register_arrival - [arrival [$sram getName]/clk]}]]
}

# Delay the small axi_clk tree at its root until it reaches its registers at the mean arrival
# of core_clk, so that the crossing registers of both clocks are balanced. The chain of
# buffers stands at the axi_clk pin.
estimate_parasitics -placement
set axi_lag [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]
set axi_register [lindex [dict keys [lindex [::clock_arrival::measure axi_clk] 1]] 0]
set start [get_property $axi_register arrival_max_rise]
set pin_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set stage 0
set added 0.0
set step 0.0
while {$added + $step / 2 < $axi_lag && $stage < 40} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$block findBTerm axi_clk] getNet] getName] \
    -location [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yMax] / double($dbu) + 2.0}]] \
    -buffer_name axi_clock_delay_$stage -net_name axi_clock_delayed_$stage
  incr stage
  set step [expr {[get_property $axi_register arrival_max_rise] - $start - $added}]
  set added [expr {$added + $step}]
}
puts [format "cts: axi_clk delayed by %.0f ps in %d buffers, for a lag of %.0f ps" $added $stage $axi_lag]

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

# Delay each clock gate's branch until its registers arrive at the mean of the ungated
# registers, one BUFx4 ahead of the gate a pass. The tree builder balanced the six gated
# branches only coarsely against the ungated tree, which holds nearly every port register: in
# run r07 the gated branches came 20 to 60 ps earlier, so the mean sat well ahead of the ports.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_delays 0
for {set pass 0} {$pass < 6} {incr pass} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure core_clk] name pins means
  set times {}
  dict for {pin corners} $pins {
    set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
    dict lappend times [clock_branch $net] [dict get $corners slow]
  }
  set ungated [dict get $times core_clk]
  set target [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}]
  set inserted 0
  foreach gate $gates {
    if {![dict exists $times [$gate getName]]} continue
    set branch [dict get $times [$gate getName]]
    set early [expr {$target - [tcl::mathop::+ {*}$branch] / [llength $branch]}]
    if {$early < 12e-12} continue
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$gate findITerm CLK] getNet] getName] \
      -load_pins [list [sta::find_pin [$gate getName]/CLK]] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name gate_clock_delay_$gate_delays -net_name gate_clock_delayed_$gate_delays
    incr gate_delays
    incr inserted
    puts [format "cts: %s branch %.0f ps early, one more delay buffer" [$gate getName] [expr {1e12 * $early}]]
  }
  if {!$inserted} break
}
puts "cts: $gate_delays delay buffers ahead of the clock gates"
estimate_parasitics -placement

# Move each port register more than 30 ps from its clock's mean arrival at the slow corner onto
# the leaf net of a register within 25 um, in the same gated branch, whose arrival is nearer
# the mean. A net takes at most four moved registers, so that no leaf is overloaded (in run r07
# one leaf took 132 registers of the feedthrough's entry stage and gave them 162 ps of clock
# slew). The sign-off window is 5% of the period, and the rest is left for routing.
set port_limit 30.0
set reach [expr {25 * $dbu}]
set port_registers [port_registers]
set added {}
foreach clock {core_clk axi_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [expr {1e12 * [dict get $means slow]}]
  set places {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    lappend places [list $inst $x $y [expr {1e12 * [dict get $corners slow]}] [sta::get_full_name [$pin instance]]]
  }
  foreach place $places {
    lassign $place inst x y time name
    if {![dict exists $port_registers $name]} continue
    if {abs($time - $mean) <= $port_limit} continue
    set branch [clock_branch [[$inst findITerm CLK] getNet]]
    set best_net ""
    set best_off [expr {abs($time - $mean)}]
    foreach other $places {
      lassign $other other_inst other_x other_y other_time
      if {abs($other_x - $x) + abs($other_y - $y) > $reach || abs($other_time - $mean) >= $best_off} continue
      set net [[$other_inst findITerm CLK] getNet]
      if {[clock_branch $net] ne $branch} continue
      if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= 4} continue
      set best_net $net
      set best_off [expr {abs($other_time - $mean)}]
    }
    if {$best_net ne ""} {
      dict incr added [$best_net getName]
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $best_net
      puts [format "cts: %s moved from %.0f to about %.0f ps off the mean of %s" [$inst getName] \
        [expr {$time - $mean}] $best_off $clock]
    }
  }
}

# Remove the tree buffers that the moves left without a load, from the leaves up. The tree's
# dummy loads (clkload) have no output by design and stay.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} continue
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [$net getBTerms]]
    }
    if {$loads} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}
puts "cts: $removed clock buffers without a load removed"

# Legalize the tree buffers
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the SDC again now that the tree is built, so that the port budgets count from the
# register nearest the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners. The hold delay cells, which the platform bars with
# the other weak cells, are freed for this repair; the small margin covers the difference
# between the placement estimate and the routed wires.
puts "cts: repairing setup"
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF*}
repair_timing -setup
puts "cts: repairing hold"
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 5

# Legalize the repairs
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing at both corners
puts "cts: reporting"
report_stage cts

rename_shadowed_nets cts
write_db $out/cts.odb
puts "cts: wrote $out/cts.odb"
