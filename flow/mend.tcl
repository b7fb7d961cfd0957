# Last mends of tiber_kem on the fix stage's routed database
#
# Read on the final database of run r18 (make clock-check, make views-check), two figures missed
# their targets by a little, and neither can be seen before routing:
# - core_clk skew 89.2 ps at SS against 88.9 ps. The latest registers were three of
#   u_sparse_add.slot_index, 5.5 ps behind all others, behind a BUFx4 that the fix stage gave them
#   at the end of a 110 um branch of the clk_sparse tree (slew 88 ps at SS at its input). At that
#   slew a BUFx4 took 12 ps longer than a BUFx3 (sizing tried in OpenSTA on the final database).
# - The models' earliest input that meets hold at ld_tdata[40] differed from flat timing by 5.2 to
#   5.6 ps against 5 ps: its input buffer stood 62 um from its pin since placement, so the port
#   carried 14.6 fF of wire and a 100 ps slew. Seven more input buffers and one output buffer
#   stood 16 to 66 um from their pins.
# This stage moves each port buffer to its pin and resizes each clock buffer that drives the
# latest registers to the narrower buffer that clocks them earliest, in place. It then reroutes
# only what it changed, as the fix stage does.

set corners {slow fast typical}
source flow/kit.tcl
set out $::env(FLOW_OUT)
read_db $out/fix.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set reports $out/reports
source flow/report.tcl
source flow/netnames.tcl
source flow/incremental.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1

# Limits. A port buffer farther from its pin than mend_port_distance (um, along x plus y) moves to
# the pin. A clock buffer is resized when a register behind it arrives later than the earliest
# register plus the skew target less mend_skew_margin (ps, at SS).
set mend_port_distance 15.0
set mend_skew_target [expr {0.1 * 888.9}]
set mend_skew_margin 3.0
set mend_clock_slew 55.0

time_on_wires mend before
report_stage mend_before
report_clock_tree mend_before

set original [cell_masters]
set touched_nets {}
global_route -start_incremental

# Port buffers: the one cell on each signal port's net, away from the pin
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![string match {input*} [$inst getName]] && ![string match {output*} [$inst getName]]} continue
  set pin [$bterm getBBox]
  set box [$inst getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {double(abs($px - $cx) + abs($py - $cy)) / $dbu}]
  if {$distance <= $mend_port_distance} continue
  # Aim at the pin; the legalizer finds the nearest free sites
  set width [$box getDX]
  set height [$box getDY]
  set core [$block getCoreArea]
  set x [expr {min(max($px - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($py - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict unset original [$inst getName]
  puts [format "mend: %s of %s moved %.1f um, from %.1f %.1f to its pin at %.1f %.1f um" [$inst getName] \
    [$bterm getName] $distance [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
  incr moved
}
puts "mend: $moved port buffers moved to their pins"

# Register latencies at SS (ps), as the stage reports measure them
proc slow_latencies {} {
  lassign [::clock_arrival::measure core_clk] - pins -
  set latencies {}
  dict for {pin corners} $pins {
    dict set latencies $pin [expr {1e12 * [dict get $corners slow]}]
  }
  return $latencies
}

# Latest latency at SS and highest slew at TT of the registers on one net (ps)
proc net_figures {net latencies} {
  set latest 0.0
  set slew 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $latencies $pin]} {
      set latest [expr {max($latest, [dict get $latencies $pin])}]
      set vertex [lindex [$pin vertices] 0]
      foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list [sta::find_scene typical]] max 0 2])}]
      }
    }
  }
  return [list $latest $slew]
}

# Clock buffers behind the latest registers
set latencies [slow_latencies]
set earliest [tcl::mathfunc::min {*}[dict values $latencies]]
set bar [expr {$earliest + $mend_skew_target - $mend_skew_margin}]
set drivers {}
dict for {pin latency} $latencies {
  if {$latency <= $bar} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    dict set drivers [[$driver getInst] getName] 1
  }
}
puts [format "mend: earliest register at %.1f ps at SS, %d clock drivers behind registers after %.1f ps" \
  $earliest [dict size $drivers] $bar]

# Try each buffer no wider than the present one, in place, and keep the one that clocks the
# latest register earliest with every clock pin's slew at TT within mend_clock_slew
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L}
set db [ord::get_db]
set resized 0
dict for {name -} $drivers {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {[lsearch -exact $sizes [$master getName]] < 0} {
    puts "mend: $name is a [$master getName], which this stage does not size, left as it is"
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set best [$master getName]
  lassign [net_figures $net $latencies] best_latest best_slew
  set first $best_latest
  set tried {}
  foreach size $sizes {
    set candidate [$db findMaster $size]
    if {$candidate eq "NULL" || [$candidate getWidth] > [$master getWidth] || $size eq [$master getName]} continue
    replace_cell [sta::find_instance $name] $size
    lassign [net_figures $net [slow_latencies]] latest slew
    lappend tried [format "%s %.1f ps (slew %.1f ps at TT)" $size $latest $slew]
    if {$latest < $best_latest && $slew <= $mend_clock_slew} {
      set best $size
      set best_latest $latest
      set best_slew $slew
    }
  }
  replace_cell [sta::find_instance $name] $best
  puts [format "mend: %s, %s with its latest register at %.1f ps at SS; tried %s; kept %s at %.1f ps" $name \
    [$master getName] $first [join $tried {, }] $best $best_latest]
  if {$best ne [$master getName]} {
    incr resized
  }
}
puts "mend: $resized clock buffers resized"

report_stage mend_changed

# Legalize the moved and resized cells and unroute their nets; flow/droute.sh routes and times the
# result and writes mend.odb
legalize_changed $original
reroute_changed mend $original
