# Clock mends of the fix stage, on the extracted wires of the repair stage's result
#
# Read on the repair stage's own extraction in run r18 (repair_after), the tree missed three
# figures that the earlier stages aim at but cannot see before routing:
# - ten register clock pins over the sign-off's 60 ps at TT, all of u_sparse_add, at the far
#   ends of leaf nets of the clk_sparse tree that run 65 to 110 um from their BUFx24 drivers
#   (107 ps at TT at the farthest three);
# - one port register 49.7 ps after the mean at SS (window 44.4 ps), behind a clock buffer of
#   its own that the repair stage gave it before it split the tree net above it;
# - core_clk skew of 113.6 ps at SS (target 88.9): 12 registers more than 55 ps after the mean
#   (the scan lockup latch, which samples on the falling edge, at +78 ps) against 6 more than
#   30 ps before it.
# The mends below act on those figures at every corner. Each new net is timed without wires here,
# and the fix stage's extraction after routing judges the result.

# Limits, in ps
set mend_clock_slew 55.0
set mend_port_offset 38.0
set mend_late_offset 55.0
set mend_early_offset 30.0
# A register moves to a leaf net whose driver lies within this many um (a port register, which
# has to stay in the sign-off's window, 40) and whose registers arrive, on average, within these
# bounds around the mean, at every corner
set mend_reach 25.0
set mend_port_reach 40.0
set mend_target_early 20.0
set mend_target_late 25.0

# The clock gate or port at the root of a clock net: the first ICG above it, or the clock port's net
proc clock_root {net} {
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "port [$net getName]"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  error "clock_root: no root within 60 levels above [$net getName]"
}

proc mend_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mend the clock sinks; returns the number of changes
proc mend_clock_sinks {} {
  global mend_clock_slew mend_port_offset mend_late_offset mend_early_offset mend_reach mend_port_reach \
    mend_target_early mend_target_late
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set typical [list [sta::find_scene typical]]
  set changes 0
  set done {}
  set port_registers [port_registers]

  # 1. Register clock pins over the slew limit at TT: the slow loads of each net, in clusters of
  # 20 um, get a BUFx4 at the cluster's centre
  set slow {}
  foreach clock {core_clk axi_clk} {
    foreach vertex [clock_tree_pins $clock] {
      set pin [$vertex pin]
      if {[$pin is_top_level_port] || ![$pin is_load]} continue
      set iterm [sta::sta_to_db_pin $pin]
      set cell [[[$iterm getInst] getMaster] getName]
      if {![string match SDF* $cell] && ![string match DFF* $cell] && ![string match DLL* $cell]} continue
      set slew 0.0
      foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $edge $typical max 0 2])}]
      }
      if {$slew > $mend_clock_slew} {
        dict lappend slow [[$iterm getNet] getName] [list $iterm $slew]
      }
    }
  }
  dict for {name loads} $slow {
    set clusters {}
    foreach load [lsort -real -decreasing -index 1 $loads] {
      lassign $load iterm slew
      lassign [mend_centre [$iterm getInst]] x y
      set placed 0
      for {set i 0} {$i < [llength $clusters]} {incr i} {
        lassign [lindex $clusters $i] cx cy members
        if {abs($x - $cx) + abs($y - $cy) <= 20 * $dbu} {
          lappend members $load
          lset clusters $i [list $cx $cy $members]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend clusters [list $x $y [list $load]]
      }
    }
    foreach cluster $clusters {
      lassign $cluster - - members
      set pins {}
      set sx 0
      set sy 0
      set names {}
      foreach load $members {
        lassign $load iterm slew
        lassign [mend_centre [$iterm getInst]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        set inst_name [$iterm getInst]
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lappend names [format "%s %.1f" [[$iterm getInst] getName] $slew]
        dict set done [[$iterm getInst] getName] 1
        set last $iterm
      }
      set bx [expr {$sx / [llength $members]}]
      set by [expr {$sy / [llength $members]}]
      set net [$block findNet $name]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $name -load_pins $pins -buffer_name clock_leaf_buffer_$changes \
        -net_name clock_leaf_net_$changes
      set buffer [[[$last getNet] getFirstOutput] getInst]
      $buffer setLocation $bx $by
      $buffer setPlacementStatus PLACED
      touch $net
      touch [$last getNet]
      puts [format "fix: clock slew on %s, %d loads behind %s at %.1f %.1f um: %s" $name [llength $members] \
        [$buffer getName] [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}] [join $names {, }]]
      incr changes
    }
  }

  # The registers' latencies and each clock's mean, at every corner (s), as the stage reports
  # measure them: the SRAMs, which the tree clocks early on purpose, are not among them
  set latencies {}
  set means {}
  foreach clock {core_clk axi_clk} {
    lassign [::clock_arrival::measure $clock] - clock_pins clock_means
    dict set latencies $clock $clock_pins
    dict set means $clock $clock_means
  }

  # Leaf nets with registers: root, driver centre, loads and mean latency of their registers
  set leaf {}
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      dict lappend leaf [$net getName] $corners
    }
  }
  set leaf_info {}
  dict for {name all} $leaf {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set sums {}
    foreach corners $all {
      dict for {corner time} $corners {
        if {![dict exists $sums $corner]} {
          dict set sums $corner 0.0
        }
        dict set sums $corner [expr {[dict get $sums $corner] + $time}]
      }
    }
    set average {}
    dict for {corner sum} $sums {
      dict set average $corner [expr {$sum / [llength $all]}]
    }
    dict set leaf_info $name [list [clock_root $net] [mend_centre [$driver getInst]] [$net getITermCount] $average]
  }

  # 2. and 3. Registers too late or too early against their clock's mean at some corner
  dict for {clock pins} $latencies {
    set clock_means [dict get $means $clock]
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $done $name]} continue
      set port [dict exists $port_registers [sta::get_full_name [$pin instance]]]
      set late_bound [expr {1e-12 * ($port ? min($mend_port_offset, $mend_late_offset) : $mend_late_offset)}]
      set early_bound [expr {1e-12 * ($port ? min($mend_port_offset, $mend_early_offset) : $mend_early_offset)}]
      set late 0.0
      set early 0.0
      dict for {corner time} $corners {
        set offset [expr {$time - [dict get $clock_means $corner]}]
        set late [expr {max($late, $offset)}]
        set early [expr {max($early, -$offset)}]
      }
      set net [$iterm getNet]
      if {$late > $late_bound} {
        set driver [[$net getFirstOutput] getInst]
        # A clock buffer of its own, given by the repair stage, is taken out again where the net
        # above it now gives its loads no more than the slew limit at TT
        set own [expr {[string match clock_sink_buffer_* [$driver getName]] && [$net getITermCount] == 2}]
        set upper_slew 0.0
        if {$own} {
          set upper [[$driver findITerm A] getNet]
          foreach other [$upper getITerms] {
            if {![$other isInputSignal]} continue
            set vertex [lindex [[sta::find_pin "[[$other getInst] getName]/[[$other getMTerm] getName]"] vertices] 0]
            foreach edge {rise fall} {
              set upper_slew [expr {max($upper_slew, [$vertex slew_scenes_string $edge $typical max 0 2])}]
            }
          }
        }
        if {$own && $upper_slew <= $mend_clock_slew} {
          $iterm disconnect
          $iterm connect $upper
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $net
          touch $upper
          puts [format "fix: %s %.1f ps after the mean, its clock buffer taken out, now on %s" $name \
            [expr {1e12 * $late}] [$upper getName]]
          dict set done $name 1
          incr changes
          continue
        }
        # Else the nearest leaf net of the same root whose registers arrive near the mean
        lassign [dict get $leaf_info [$net getName]] root
        lassign [mend_centre $inst] x y
        set best ""
        set reach [expr {$port ? $mend_port_reach : $mend_reach}]
        set best_distance [expr {$reach * $dbu}]
        dict for {other info} $leaf_info {
          lassign $info other_root centre count average
          if {$other eq [$net getName] || $other_root ne $root || $count > 40} continue
          lassign $centre dx dy
          set distance [expr {abs($x - $dx) + abs($y - $dy)}]
          if {$distance > $best_distance} continue
          set fits 1
          dict for {corner time} $average {
            set offset [expr {$time - [dict get $clock_means $corner]}]
            if {$offset > 1e-12 * $mend_target_late || $offset < -1e-12 * $mend_target_early} {
              set fits 0
            }
          }
          if {$fits} {
            set best $other
            set best_distance $distance
          }
        }
        if {$best eq ""} {
          puts [format "fix: %s %.1f ps after the mean, no leaf net within %.0f um near the mean, left as it is" \
            $name [expr {1e12 * $late}] $reach]
          continue
        }
        set target [$block findNet $best]
        $iterm disconnect
        $iterm connect $target
        touch $net
        touch $target
        # A clock buffer of its own that drives nothing now goes
        set driver [[$net getFirstOutput] getInst]
        if {[$net getITermCount] == 1 && [string match clock_sink_buffer_* [$driver getName]]} {
          touch [[$driver findITerm A] getNet]
          puts "fix: [$driver getName] drives nothing now and is taken out"
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $net
        }
        set info [dict get $leaf_info $best]
        lset info 2 [expr {[lindex $info 2] + 1}]
        dict set leaf_info $best $info
        puts [format "fix: %s %.1f ps after the mean, moved from %s to %s (%.1f um, registers there at %s)" $name \
          [expr {1e12 * $late}] [$net getName] $best [expr {double($best_distance) / $dbu}] \
          [join [lmap {corner time} [lindex $info 3] {format "%s %+.1f" $corner [expr {1e12 * ($time - [dict get $clock_means $corner])}]}] {, }]]
        dict set done $name 1
        incr changes
      } elseif {$early > $early_bound} {
        # A BUFx4 of its own delays it
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -load_pins [list $pin] \
          -buffer_name clock_delay_buffer_$changes -net_name clock_delay_net_$changes
        set buffer [[[$iterm getNet] getFirstOutput] getInst]
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        touch $net
        touch [$iterm getNet]
        puts [format "fix: %s %.1f ps before the mean, delayed by %s" $name [expr {1e12 * $early}] [$buffer getName]]
        dict set done $name 1
        incr changes
      }
    }
  }
  puts "fix: $changes clock mends"
  return $changes
}
