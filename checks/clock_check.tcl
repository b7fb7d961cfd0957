# Clock insertion and skew at one corner

set corner $::env(CLOCK_CORNER)
set out $::env(FLOW_OUT)
set sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set passed 0
set failed 0
# CLOCK_ITEMS, when set, names the items that decide this run (for example "parasitics"); the
# others are printed as not judged. An item named there that is never measured fails.
set judged [expr {[info exists ::env(CLOCK_ITEMS)] ? $::env(CLOCK_ITEMS) : ""}]
set seen {}

# Record one result
proc result {name ok detail} {
  global passed failed corner judged seen
  if {$judged ne "" && $name ni $judged && $name ni {corner inputs}} {
    puts "NOT JUDGED $name $corner: $detail (this run judges only: $judged)"
    return
  }
  lappend seen $name
  if {$ok} {
    incr passed
    puts "PASS $name $corner: $detail"
  } else {
    incr failed
    puts "FAIL $name $corner: $detail"
  }
}

# Name up to four offenders
proc examples {names} {
  if {![llength $names]} {
    return ""
  }
  return " ([join [lrange $names 0 3] {, }][expr {[llength $names] > 4 ? {, ...} : {}}])"
}

# Close the session with the count
proc finish {} {
  global passed failed judged seen corner
  foreach name $judged {
    if {$name ni $seen} {
      incr failed
      puts "FAIL $name $corner: not measured in this run"
    }
  }
  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

# Check the inputs
if {$corner ni {slow fast typical}} {
  result corner 0 "no libraries for a corner of this name"
  finish
}
set missing {}
foreach file [list $out/final.odb $out/final.spef $sdc] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  result inputs 0 "missing [join $missing {, }]"
  finish
}

# Read the layout and this corner's libraries
puts "clock-check: reading $out/final.odb at the $corner corner"
set corners $corner
source flow/kit.tcl
read_db $out/final.odb

# Read the extracted parasitics
puts "clock-check: reading $out/final.spef"
if {[catch {read_spef $out/final.spef} message]} {
  result parasitics 0 "read_spef stopped with $message (see the log)"
  finish
}

# Find drivers without parasitics. Only those with a load count, because an unused input port
# or an open output (dummy clock loads, spare macro bits) has no wire to extract.
sta::with_output_to_variable report {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
  result parasitics 0 "no annotation count in the report"
  finish
}
set bare {}
foreach line [lrange [split $report "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend bare $name
    continue
  }
  set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
  if {$net eq "NULL"} continue
  set loads [$net pin_iterator]
  while {[$loads has_next]} {
    if {[[$loads next] is_load]} {
      lappend bare $name
      break
    }
  }
  $loads finish
}
result parasitics [expr {![llength $bare]}] \
  "$unannotated drivers without parasitics, [llength $bare] of them with a load[examples $bare]"
if {[llength $bare]} {
  finish
}

# Time the built tree
set ::clock_tree_built 1
read_sdc $sdc

# Take each register's latency as the sign-off measures it
puts "clock-check: measuring the clock trees"
set figures {}
foreach clock {core_clk axi_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set registers {}
  dict for {pin corners} $pins {
    lappend registers [lindex [dict values $corners] 0]
  }
  dict set figures $clock registers $registers
  dict set figures $clock mean [expr {[dict size $means] == 1 ? [lindex [dict values $means] 0] : ""}]
}

# Take the macro clock pins apart, from the same latencies with no cell skipped
set macro_cells [::clock_arrival::macros]
set all_sinks [::clock_arrival::latencies]
foreach clock {core_clk axi_clk} {
  set macros {}
  if {[dict exists $all_sinks $clock]} {
    dict for {pin corners} [dict get $all_sinks $clock] {
      if {[[[$pin instance] cell] name] in $macro_cells} {
        lappend macros [lindex [dict values $corners] 0]
      }
    }
  }
  dict set figures $clock macros $macros
}

# Convert seconds to picoseconds
proc ps {value} {
  return [format %.1f [expr {1e12 * $value}]]
}

# Print the table
puts [format "%-8s %-8s %-9s %6s %9s %9s %9s %9s" clock corner sinks count "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
foreach clock {core_clk axi_clk} {
  set registers [dict get $figures $clock registers]
  set macros [dict get $figures $clock macros]
  if {[llength $registers]} {
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    puts [format "%-8s %-8s %-9s %6d %9s %9s %9s %9s" $clock $corner registers [llength $registers] \
      [ps $low] [ps [dict get $figures $clock mean]] [ps $high] [ps [expr {$high - $low}]]]
  } else {
    puts [format "%-8s %-8s %-9s %6d %9s %9s %9s %9s" $clock $corner registers 0 - - - -]
  }
  if {[llength $macros]} {
    set mean [expr {[tcl::mathop::+ {*}$macros] / [llength $macros]}]
    puts [format "%-8s %-8s %-9s %6d %9s %9s %9s %9s" $clock $corner macros [llength $macros] \
      [ps [tcl::mathfunc::min {*}$macros]] [ps $mean] [ps [tcl::mathfunc::max {*}$macros]] -]
  } else {
    puts [format "%-8s %-8s %-9s %6d %9s %9s %9s %9s" $clock $corner macros 0 - - - -]
  }
}

# Hold the skew to twice the port-register window, 10% of each period, so that registers at
# every edge can lie within 5% of the mean arrival
set skew_share {core_clk 0.10 axi_clk 0.10}
dict for {clock share} $skew_share {
  set registers [dict get $figures $clock registers]
  set bar [expr {$share * [[sta::find_clock $clock] period]}]
  if {![llength $registers]} {
    result ${clock}_skew 0 "no register measured"
    continue
  }
  set skew [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
  result ${clock}_skew [expr {$skew <= $bar}] \
    "[ps $skew] ps over [llength $registers] registers (at most [ps $bar] ps, [expr {round(100 * $share)}]% of the period)"
}

# Hold the slew at the inputs of the SRAM clock buffers and at the macro clock pins to the
# register clock pins' 60 ps at the typical corner, which sign-off does not judge there
if {$corner eq "typical"} {
  set bar 60.0
  set worst 0.0
  set worst_pin ""
  set over {}
  set count 0
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sram_clock_buffer_* [$inst getName]]} {
      lappend pins [sta::find_pin [$inst getName]/A]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend pins [sta::find_pin [$inst getName]/clk]
    }
  }
  foreach pin $pins {
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $bar} {
      lappend over [get_full_name $pin]
    }
  }
  if {!$count} {
    result sram_clock_slew 0 "no SRAM clock buffer or macro clock pin found"
  } else {
    result sram_clock_slew [expr {![llength $over]}] \
      "worst [format %.1f $worst] ps at $worst_pin over $count pins (at most 60 ps), [llength $over] over[examples $over]"
  }
}

# Hold the mean insertion of core_clk at the slow corner
if {$corner eq "slow"} {
  set bar 550e-12
  set mean [dict get $figures core_clk mean]
  if {![string is double -strict $mean]} {
    result core_clk_insertion 0 "no mean latency measured"
  } else {
    result core_clk_insertion [expr {$mean <= $bar}] "mean [ps $mean] ps (at most [ps $bar] ps)"
  }
}

finish
