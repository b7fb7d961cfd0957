# Last fixes of tiber_kem on its extracted, routed wires
#
# The incremental repair leaves a few small misses, since the cells it adds are timed without
# their wires (run r10: setup -0.4 ps at SS, hold -1.3 ps at FF, and three pins over the slew
# limit at SS). This stage mends them in one more round on the extracted wires and reroutes only
# what it changed.

set corners {slow fast typical}
source flow/kit.tcl
set out $::env(FLOW_OUT)
read_db $out/repair.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set reports $out/reports
source flow/report.tcl
source flow/netnames.tcl
source flow/incremental.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1

# Margins. In run r10 the repair timed +9.0 ps of setup and +8.1 ps of hold before its changes
# were routed, and missed by 0.4 and 1.3 ps once they were, so 12 ps is kept on both sides here.
# Slew is mended from 95% of the 320 ps limit.
set setup_margin 12
set hold_margin 12
set slew_target 304.0

time_on_wires fix before
report_stage fix_before
report_clock_tree fix_before

# Find the input pins over the slew target at any corner, by net (slews in ps)
set slow_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set slew [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {$slew > $slew_target} {
      dict lappend slow_nets [$net getName] [format "%s/%s %.1f" [$inst getName] [[$iterm getMTerm] getName] $slew]
    }
  }
}
puts "fix: [dict size $slow_nets] nets with input pins over $slew_target ps of slew"

set original [cell_masters]
set touched_nets {}
global_route -start_incremental

# Centre of an instance in database units
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split each slow net. Its far loads, more than half the farthest load's distance from the
# driver, get a BUFx6f halfway between the driver and their centre. In run r10 the three slow
# pins sat at the far ends of 190 and 250 um of routed wire from a BUFx3 and a BUFx5, which the
# repair's repair_design left as they were, since it timed its own changes without wires.
set split 0
dict for {name pins} $slow_nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "fix: $name has no driving cell ([join $pins {, }]), left as it is"
    continue
  }
  lassign [centre [$driver getInst]] dx dy
  set loads {}
  set farthest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [centre [$iterm getInst]] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    set farthest [expr {max($farthest, $distance)}]
    lappend loads [list $iterm $x $y $distance]
  }
  set far {}
  set sx 0
  set sy 0
  foreach load $loads {
    lassign $load iterm x y distance
    if {$distance > $farthest / 2} {
      lappend far [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      set far_iterm $iterm
    }
  }
  set bx [expr {($dx + $sx / [llength $far]) / 2}]
  set by [expr {($dy + $sy / [llength $far]) / 2}]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $name -load_pins $far -buffer_name slew_buffer \
    -net_name slew_net
  set buffer [[[$far_iterm getNet] getFirstOutput] getInst]
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  touch $net
  touch [$far_iterm getNet]
  puts [format "fix: %s (%s) split by %s at %.1f %.1f um, %d of %d loads behind it, farthest %.1f um" $name \
    [join $pins {, }] [$buffer getName] [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}] [llength $far] \
    [llength $loads] [expr {double($farthest) / $dbu}]]
  incr split
}
puts "fix: $split nets split"

# Clock sinks over the slew limit or far from their clock's mean (flow/clock_mend.tcl)
source flow/clock_mend.tcl
mend_clock_sinks

# Setup at SS, then hold at every corner, on the extracted wires. Setup is mended by sizing alone, which keeps every net and so the extracted wires of the path.
# In the first trial of this stage, repair_timing also swapped the inputs of an AOI211 on the
# worst path and timed +13.9 ps without the new wires; routed, the path missed by 19.5 ps.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDF*}
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $hold_margin
report_stage fix_repaired

# Legalize and unroute; flow/droute.sh routes and times the result and writes fix.odb
legalize_changed $original
reroute_changed fix $original
