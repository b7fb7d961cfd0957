# Incremental repair of tiber_kem on its extracted, routed wires
#
# The post-route repair (flow/eco.tcl) times the design on the routed wires, then reroutes every
# signal net, so the slack that it reaches does not hold: in run r09 it timed -5.3 ps of setup and
# +12.0 ps of hold at FF, and the rerouted design missed by 49.9 and 19.6 ps. This stage keeps the
# wires. Its one round extracts the present wires, times every corner on them, mends what misses,
# and reroutes only the nets that the round changed and the nets of the cells beside new ones.

set corners {slow fast typical}
source flow/kit.tcl
set out $::env(FLOW_OUT)
# One round: its changes are routed by flow/droute.sh in sessions of their own
read_db $out/eco.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set reports $out/reports
source flow/report.tcl
source flow/netnames.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1

# Margins. Setup is repaired to +5 ps at SS. Hold is repaired to +8 ps at every corner: the new
# hold cells are timed without their wires, which only add delay on the hold side.
set setup_margin 5
set hold_margin 8
# A hold cell on a path that misses setup, or lies within this margin of it, is taken out where
# every path through it keeps this much hold slack at every corner without it
# (in ps, the unit of the pins' slack properties)
set unbuffer_setup 10.0
set unbuffer_hold 12.0
# An upper tree net whose tree-buffer loads see more than this slew at SS is split (in ps, twice
# the register clock pins' limit; in run r12 the five nets above it had 124 to 224 ps, the next 103)
set tree_slew_limit 120.0

# Extract the present wires and time every corner on them. Extraction runs on a copy of the
# database in a session of its own, because it drops the detailed router's patches from the
# wires it reads: the router then found 1.4 million violations in the kept wires of a first
# trial. The SDC is read between two reads of the parasitics, because the SDC's port loads are
# timed wrongly until the SPEF is read after it.
proc time_on_wires {tag} {
  global corners out
  require_distinct_names repair
  write_db $out/repair_$tag.odb
  set ::env(EXTRACT_DB) $out/repair_$tag.odb
  set ::env(EXTRACT_SPEF) $out/repair_$tag.spef
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit -log $out/logs/repair_extract_$tag.log \
    flow/extract.tcl >@ stdout 2>@ stderr
  file delete $out/repair_$tag.odb
  foreach corner $corners {
    read_spef -corner $corner $out/repair_$tag.spef
  }
  read_sdc $::env(FUNC_SDC)
  foreach corner $corners {
    read_spef -corner $corner $out/repair_$tag.spef
  }
}

# Worst slack of one side at one corner, in ps
proc worst {corner side} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
}

# True when the design meets setup at SS and hold at every corner, with no slew or capacitance
# miss and no clock pin over the slew target
proc clean {} {
  global corners
  if {[worst slow max] < 0} {
    return 0
  }
  foreach corner $corners {
    if {[worst $corner min] < 0} {
      return 0
    }
  }
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    return 0
  }
  global tree_slew_limit
  if {[dict size [slow_tree_nets $tree_slew_limit]]} {
    return 0
  }
  dict for {name slew} [slow_clock_sinks 55.0] {
    set inst [[sta::sta_to_db_pin [sta::find_pin $name]] getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDF* $cell] || [string match DFF* $cell] || [string match sram_clock_buffer_* [$inst getName]] ||
        [[$inst getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}

# Find the clock sinks (register, gate, macro and tree-buffer inputs) that see more than LIMIT ps
# of slew at the typical corner, against the sign-off limit of 60 ps, with the slew at each
proc slow_clock_sinks {limit} {
  set typical [list [sta::find_scene typical]]
  set sinks {}
  foreach clock {core_clk axi_clk} {
    foreach vertex [clock_tree_pins $clock] {
      set pin [$vertex pin]
      if {[$pin is_top_level_port] || ![$pin is_load]} continue
      set slew 0.0
      foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $edge $typical max 0 2])}]
      }
      if {$slew > $limit} {
        dict set sinks [get_full_name $pin] $slew
      }
    }
  }
  return $sinks
}

# The next larger buffer of the same kind, for the clock drivers
set larger {
  BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}

# Split the upper tree nets whose tree-buffer loads see more than LIMIT ps of slew at SS. The
# clock tree is built on an estimate of M5 wires, and some of its nets come out of routing two to
# three times as long as their span: in run r12, four nets of 195 to 257 um, each from a BUFx16f
# to about ten leaf buffers 30 to 100 um away, gave their loads 186 to 224 ps of slew at SS and 65
# to 95 ps more delay than the tree's other leaves, and their 271 registers were the ones more
# than 88.9 ps after the earliest register. The loads more than half the farthest load's distance
# from the driver get a BUFx16f at their centre; if two or more of the rest lie on average more
# than 20 um from the driver, they get one too. The tree's dummy loads (clkload) stay on the
# driver. The new nets have no wires until they are routed, so the arrivals below them are timed
# early in this round; the next stage times them on their extracted wires.
proc slow_tree_nets {limit} {
  set slow [list [sta::find_scene slow]]
  set nets {}
  foreach clock {core_clk axi_clk} {
    foreach vertex [clock_tree_pins $clock] {
      set pin [$vertex pin]
      if {[$pin is_top_level_port] || ![$pin is_load]} continue
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match sram_clock_buffer_* [$inst getName]]} continue
      set slew 0.0
      foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $edge $slow max 0 2])}]
      }
      if {$slew <= $limit} continue
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      if {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] < $slew} {
        dict set nets [$net getName] $slew
      }
    }
  }
  return $nets
}

proc split_slow_tree_nets {limit} {
  global block dbu stage
  set nets [slow_tree_nets $limit]
  set repeaters 0
  dict for {name slew} $nets {
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    lassign [instance_centre $driver] dx dy
    set loads {}
    set farthest 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
      lassign [instance_centre [$iterm getInst]] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      set farthest [expr {max($farthest, $distance)}]
      lappend loads [list $iterm $x $y $distance]
    }
    if {!$farthest} {
      puts "$stage: $name ([format %.1f $slew] ps at SS) has its loads at its driver, left as it is"
      continue
    }
    set far {}
    set near {}
    foreach load $loads {
      if {[lindex $load 3] > $farthest / 2} {
        lappend far $load
      } else {
        lappend near $load
      }
    }
    set groups [list $far]
    if {[llength $near] >= 2} {
      lassign [loads_centre $near] nx ny
      if {abs($nx - $dx) + abs($ny - $dy) > 20 * $dbu} {
        lappend groups $near
      }
    }
    set parts {}
    foreach group $groups {
      lassign [loads_centre $group] cx cy
      set pins {}
      foreach load $group {
        set iterm [lindex $load 0]
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net $name -load_pins $pins -buffer_name tree_repeater_$repeaters \
        -net_name tree_repeater_net_$repeaters
      set new_net [[lindex $group 0 0] getNet]
      $new_net setSigType CLOCK
      set buffer [[$new_net getFirstOutput] getInst]
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      touch $new_net
      lappend parts [format "%d loads behind %s at %.1f %.1f um" [llength $group] [$buffer getName] \
        [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
      incr repeaters
    }
    touch $net
    puts [format "$stage: %s (%.1f ps at SS, %d loads, farthest %.1f um from %s) split: %s" $name $slew \
      [llength $loads] [expr {double($farthest) / $dbu}] [$driver getName] [join $parts {; }]]
  }
  puts "$stage: [dict size $nets] upper tree nets split by $repeaters repeaters"
}

# Centre of an instance, and the centre of a list of loads {iterm x y distance}, in database units
proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc loads_centre {loads} {
  set sx 0
  set sy 0
  foreach load $loads {
    set sx [expr {$sx + [lindex $load 1]}]
    set sy [expr {$sy + [lindex $load 2]}]
  }
  return [list [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]]
}

# Mark a net for rerouting
proc touch {net} {
  global touched_nets
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched_nets [$net getName] 1
  }
}

for {set round 1} {$round <= 1} {incr round} {
  set stage repair$round
  time_on_wires before$round
  report_stage ${stage}_before
  report_clock_tree ${stage}_before
  if {[clean]} {
    puts "$stage: setup, hold, slew, capacitance and clock slew met before the round; nothing to repair"
    break
  }

  # Record every instance and its cell, so that only new and resized cells move later
  set original {}
  foreach inst [$block getInsts] {
    dict set original [$inst getName] [[$inst getMaster] getName]
  }
  set touched_nets {}

  # Hold cells on paths that miss setup, taken out ahead of the incremental global route, which
  # stopped with GRT-0703 (no segment at the pin position) when they were taken out under it. Earlier repairs put them in on estimated wires, and in
  # run r09 the worst setup path carried six HB4 cells with 78 to 119 ps of hold slack at FF.
  # Each is taken out, largest hold slack first, and put back where a path through it would then
  # keep less than the hold margin at any corner.
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]]} continue
    set output [sta::find_pin [$inst getName]/Y]
    if {[get_property $output slack_max] > $unbuffer_setup} continue
    lappend candidates [list [$inst getName] [get_property $output slack_min]]
  }
  set unbuffered 0
  set merged {}
  set restored 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    set name [lindex $candidate 0]
    set inst [$block findInst $name]
    if {[get_property [sta::find_pin $name/Y] slack_max] > $unbuffer_setup} continue
    set cell [[$inst getMaster] getName]
    set input_net [[$inst findITerm A] getNet]
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    remove_buffers $name
    set hold 1e30
    foreach load $loads {
      set hold [expr {min($hold, [get_property [sta::find_pin $load] slack_min])}]
    }
    if {$hold < $unbuffer_hold} {
      set pins {}
      foreach load $loads {
        lappend pins [sta::find_pin $load]
      }
      insert_buffer -buffer_cell $cell -net [$input_net getName] -load_pins $pins -buffer_name hold_kept
      incr restored
      continue
    }
    touch $input_net
    lappend merged $input_net
    incr unbuffered
  }
  puts "$stage: [llength $candidates] hold cells on paths within 10 ps of setup, $unbuffered taken out, $restored put back"

  # Let the global router follow each change from here on, and give it the nets that took the
  # loads of a removed hold cell by reconnecting one of their loads
  global_route -start_incremental
  foreach net $merged {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
  }

  # Clock sinks over 55 ps at TT. A register on a net that also drives tree buffers was moved
  # there by the post-route repair to bring it into the port window, and its wire can run far
  # from the net's driver (run r09: 127.7 ps at u_ctrl.count_high[10], 84 um from the driver of
  # an upper tree net). Such a register gets a BUFx4 of its own beside it. Behind every other
  # sink, the driver is sized one step up.
  set resized 0
  set sink_buffers 0
  set drivers {}
  set macro_drivers {}
  dict for {name slew} [slow_clock_sinks 55.0] {
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set upper 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && [string match BUF* [[[$other getInst] getMaster] getName]]} {
        set upper 1
      }
    }
    set cell [[$inst getMaster] getName]
    set register [expr {[string match SDF* $cell] || [string match DFF* $cell]}]
    # Only the sinks that the sign-off and the own clock check judge: register clock pins, the
    # SRAM clock buffers' inputs and the macros' clock pins. The upper tree's inputs are not sized
    # for slew here, since a change there moves the arrival of every register below it; only
    # its slowest nets are split, below, to bring their late registers in.
    if {!$register && ![string match sram_clock_buffer_* [$inst getName]] && ![[$inst getMaster] isBlock]} continue
    if {$upper && $register} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -load_pins [list [sta::find_pin $name]] \
        -buffer_name clock_sink_buffer_$sink_buffers -net_name clock_sink_net_$sink_buffers
      set buffer [[[$iterm getNet] getFirstOutput] getInst]
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      touch $net
      touch [$iterm getNet]
      puts [format "$stage: %.1f ps at %s on an upper tree net, given the clock buffer %s" $slew $name \
        [$buffer getName]]
      incr sink_buffers
      continue
    }
    set driver_name [[$driver getInst] getName]
    if {![dict exists $drivers $driver_name] || [dict get $drivers $driver_name] < $slew} {
      dict set drivers $driver_name $slew
    }
    if {!$register} {
      dict set macro_drivers $driver_name 1
    }
  }
  # A driver behind an SRAM clock buffer or a macro clock pin over 65 ps is sized two steps up:
  # in run r10 one step took sram_clock_buffer_3_1 from 71.9 ps at its load to 62.3 ps (r12's
  # final extraction), still over the own clock check's 60 ps
  dict for {name slew} $drivers {
    set inst [$block findInst $name]
    set cell [[$inst getMaster] getName]
    if {![dict exists $larger $cell]} {
      puts [format "$stage: %.1f ps behind %s (%s), left as it is" $slew $name $cell]
      continue
    }
    set new_cell [dict get $larger $cell]
    if {[dict exists $macro_drivers $name] && $slew > 65.0 && [dict exists $larger $new_cell]} {
      set new_cell [dict get $larger $new_cell]
    }
    $inst swapMaster [[ord::get_db] findMaster $new_cell]
    puts [format "$stage: %.1f ps behind %s, %s resized to %s" $slew $name $cell $new_cell]
    incr resized
  }
  puts "$stage: $sink_buffers clock sinks given a buffer of their own"
  puts "$stage: $resized clock drivers resized"
  split_slow_tree_nets $tree_slew_limit

  # Slew and capacitance, setup at SS, then hold at every corner, on the extracted wires
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDF*}
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  repair_timing -hold -hold_margin $hold_margin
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
  # One site of padding on each side of the new and resized cells keeps the pins of their
  # neighbours reachable: a first trial, without it, stopped the router with DRT-1231 (a scan-enable
  # pin without an access point) on a register beside a new cell
  set moving {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend moving [sta::find_instance [$inst getName]]
    }
  }
  if {[llength $moving]} {
    set_placement_padding -instances $moving -left 1 -right 1
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Reroute the nets of new and resized cells, and the nets of the cells within 1 um of them,
  # whose pin access the new cells can take away
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original $name] && [dict get $original $name] eq [[$inst getMaster] getName]} continue
    lappend changed $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  set bin [expr {5 * $dbu}]
  set reach [expr {1 * $dbu}]
  set bins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $inst
  }
  set neighbours {}
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins "$bx $by"]} continue
        foreach other [dict get $bins "$bx $by"] {
          set obox [$other getBBox]
          if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
          dict set neighbours [$other getName] 1
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            # Clock nets stay as routed unless the round changed them, and so do nets of more than
            # ten pins, such as scan enable, whose reroute reaches far beyond the change
            if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && [$net getITermCount] <= 10} {
              touch $net
            }
          }
        }
      }
    }
  }
  puts "$stage: [llength $changed] new or resized cells, [dict size $neighbours] cells beside them, [dict size $touched_nets] nets to reroute"
  # Give the changed nets new guides, then unroute them; the router keeps every other wire. A
  # global route of the whole block here gave the detailed router 2.2 million violations in its
  # first pass, and was stopped.
  global_route -end_incremental -allow_congestion
  set unrouted 0
  dict for {name -} $touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "$stage: $unrouted nets unrouted"

  # flow/droute.sh routes the unrouted nets in sessions of its own, writes repair.odb and times
  # it (repair_after). In run r13 this round's own detailed route stopped with DRT-1231 (a pin
  # without an access point) on a register's scan input beside the changes; droute.sh starts
  # again from the unrouted database with that cell's signal nets unrouted too.
  write_db $out/repair_unrouted.odb
  puts "$stage: wrote $out/repair_unrouted.odb for flow/droute.sh"
  exit
}

# Nothing to repair: the source stands as the result
file delete $out/repair_unrouted.odb
write_db $out/repair.odb
puts "repair: wrote $out/repair.odb"
