# Floorplan and scan check of the placed or routed tiber_kem

set platform $::env(PLATFORM_DIR)
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "$::env(FLOW_OUT)/scan.odb"}]
puts "check: reading $design"
if {[file extension $design] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_256x64.lef
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Record one result
set passed 0
set failed 0
proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# Name up to four offenders
proc examples {names} {
  if {![llength $names]} {
    return ""
  }
  return " ([join [lrange $names 0 3] {, }][expr {[llength $names] > 4 ? {, ...} : {}}])"
}

# Convert database units to microns
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Outline: 1.4:1, long side east-west
set aspect [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($aspect - 1.4) <= 0.01}] \
  "die [um [$die dx]] x [um [$die dy]] um, aspect [format %.3f $aspect] (1.40 +- 0.01, east-west)"

# Utilization of the core by cells, taps and macros: the 50% start plus placement, repair and scan growth.
# Filler cells of a routed database take the rest of the rows, so they are left out of the area.
set low 0.45
set high 0.60
set area 0.0
set macros {}
set cells {}
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  } else {
    incr fillers
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of the core (band %.0f%% to %.0f%%), %d filler cells left out" [expr {100 * $utilization}] \
  [expr {100 * $low}] [expr {100 * $high}] $fillers]

# Macro halos of at least 1 um, and no cell inside one
set min_halo [expr {round(1.0 * $dbu)}]
set missing {}
set keepouts {}
foreach macro $macros {
  set halo [$macro getHalo]
  set box [$macro getBBox]
  if {$halo eq "NULL" || [$halo xMin] < $min_halo || [$halo yMin] < $min_halo ||
      [$halo xMax] < $min_halo || [$halo yMax] < $min_halo} {
    lappend missing [$macro getName]
    continue
  }
  lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
result macro_halos [expr {[llength $macros] == 18 && ![llength $missing]}] \
  "[llength $macros] macros, [llength $missing] without a 1 um halo[examples $missing]"
set intruders {}
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result keepouts [expr {![llength $intruders]}] \
  "[llength $intruders] cells inside a macro halo[examples $intruders]"

# Macro rows, orientations and facing pairs as planned
set plan {
  h0 north MY u0 north R0 h1 north MY u1 north R0 h2 north MY u2 north R0 h3 north MY u3 north R0
  s0 south MY s1 south R0 acc_a0 south MY acc_a1 south R0 acc_b0 south MY acc_b1 south R0
  s2 south MY s3 south R0 v any MY idx any R0
}
set pairs {h0 u0 h1 u1 h2 u2 h3 u3 s0 s1 acc_a0 acc_a1 acc_b0 acc_b1 s2 s3 v idx}
set inset [expr {round(3.0 * $dbu)}]
set tolerance [expr {round(0.5 * $dbu)}]
set grid [$tech getManufacturingGrid]
set wrong {}
foreach {bank row orient} $plan {
  regexp {^(.*?)(\d*)$} $bank -> base lane
  set pattern [format {(^|\.)u_bank_%s\.|\[%s\\?\]\.u_bank_%s\.} $bank $lane $base]
  set found {}
  foreach macro $macros {
    if {[regexp $pattern [$macro getName]]} {
      lappend found $macro
    }
  }
  if {[llength $found] != 1} {
    lappend wrong "$bank: [llength $found] macros"
    continue
  }
  set macro [lindex $found 0]
  set box [$macro getBBox]
  set place($bank) $box
  if {[$macro getOrient] ne $orient} {
    lappend wrong "$bank: [$macro getOrient], not $orient"
  }
  set north_gap [expr {[$die yMax] - [$box yMax]}]
  set south_gap [expr {[$box yMin] - [$die yMin]}]
  set in_north [expr {abs($north_gap - $inset) <= $tolerance}]
  set in_south [expr {abs($south_gap - $inset) <= $tolerance}]
  if {($row eq "north" && !$in_north) || ($row eq "south" && !$in_south) || ($row eq "any" && !$in_north && !$in_south)} {
    lappend wrong "$bank: not 3 um inside the $row edge"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend wrong "$bank: off the manufacturing grid"
  }
}
foreach {west east} $pairs {
  if {![info exists place($west)] || ![info exists place($east)]} continue
  set channel [expr {[$place($east) xMin] - [$place($west) xMax]}]
  if {abs($channel - 15 * $dbu) > $dbu || [$place($east) yMin] != [$place($west) yMin]} {
    lappend wrong "$west/$east: channel [um $channel] um"
  }
}
result macro_placement [expr {![llength $wrong]}] \
  "18 banks in facing pairs, pins toward a 15 um channel: [expr {[llength $wrong] ? [join $wrong {; }] : {as planned}}]"

# Feedthrough stages inside their fences at the west and east edges
set fence_faults {}
foreach name {feed_entry feed_exit} {
  set group [$block findGroup $name]
  if {$group eq "NULL"} {
    lappend fence_faults "$name missing"
    continue
  }
  set members [$group getInsts]
  set boxes [[$group getRegion] getBoundaries]
  set outside 0
  foreach inst $members {
    set inside 0
    set box [$inst getBBox]
    foreach fence $boxes {
      if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] &&
          [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      incr outside
    }
  }
  lappend counts "$name [llength $members]"
  if {[llength $members] != 265 || $outside} {
    lappend fence_faults "$name has [llength $members] flops, $outside outside"
  }
}
result feedthrough_fences [expr {![llength $fence_faults]}] \
  "265 flops for each stage: [expr {[llength $fence_faults] ? [join $fence_faults {; }] : [join $counts {, }]}]"

# Ports on their edges
set edges {
  ld_* north
  idx_* east res_* east ft_out_* east
  ft_in_* west
  axil_* south core_clk south axi_clk south core_rst_n south axi_rst_n south scan_* south
}
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set edge ""
  foreach {pattern side} $edges {
    if {[string match $pattern $name]} {
      set edge $side
      break
    }
  }
  set pins [$bterm getBPins]
  if {$edge eq "" || ![llength $pins]} {
    lappend misplaced "$name: no edge or no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  switch $edge {
    north { set ok [expr {[$box yMax] == [$die yMax]}] }
    south { set ok [expr {[$box yMin] == [$die yMin]}] }
    east { set ok [expr {[$box xMax] == [$die xMax]}] }
    west { set ok [expr {[$box xMin] == [$die xMin]}] }
  }
  if {!$ok} {
    lappend misplaced "$name: not on the $edge edge"
  }
  if {[string match ft_in_* $name] && [info exists place(h0)] &&
      ([$box yMin] < [$place(h0) yMin] || [$box yMax] > [$place(h0) yMax])} {
    lappend misplaced "$name: below or above the north row"
  }
}
result port_edges [expr {![llength $misplaced]}] \
  "$ports ports, [llength $misplaced] misplaced[examples $misplaced]"

# Signals on M1 to M7, the supply mesh on M8 and M9
set top_signal [$tech findLayer M7]
set top_level [$top_signal getRoutingLevel]
set high_signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_signals [$bterm getName]
      }
    }
  }
}

# Decode the routed wires of every signal net, taking each via at its upper layer
set decoder [odb::dbWireDecoder]
set layer_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE]
set routed 0
puts "check: reading the signal wires"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set highest 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set level [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set level [[[$decoder getVia] getTopLayer] getRoutingLevel]
      } elseif {$op in $layer_ops} {
        set level [[$decoder getLayer] getRoutingLevel]
      } else {
        continue
      }
      set highest [expr {max($highest, $level)}]
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        set level [[$via getTopLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      set highest [expr {max($highest, $level)}]
    }
  }
  if {$highest > $top_level} {
    lappend high_signals [$net getName]
  }
}
set setting [$block getMaxRoutingLayer]
if {$setting <= 0} {
  set script [open flow/floorplan.tcl]
  regexp -line {^set_routing_layers -signal M\d+-(M\d+)} [read $script] -> top_name
  close $script
  set setting [[$tech findLayer $top_name] getRoutingLevel]
}
result signal_layers [expr {$setting == $top_level && ![llength $high_signals]}] \
  "top signal layer M$setting, $routed routed nets, [llength $high_signals] signal pins or nets above M7[examples $high_signals]"
set supply_faults {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend supply_faults "$name missing"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} {
      lappend supply_faults "$name has no $layer mesh"
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[dict keys $pin_layers] ne "M9"} {
    lappend supply_faults "$name pins on [expr {[dict size $pin_layers] ? [dict keys $pin_layers] : {no layer}}]"
  }
}
result supply_layers [expr {![llength $supply_faults]}] \
  "VDD and VSS meshes on M8 and M9, block pins on M9: [expr {[llength $supply_faults] ? [join $supply_faults {; }] : {present}}]"

# Scan flops in place of plain flops, enabled from scan_en. Spare flops, named by SCAN_SPARE_PATTERN,
# are scan cells that belong to no chain, with SE and SI tied, so they are counted apart and held to
# their ties instead.
set spare_pattern [expr {[info exists ::env(SCAN_SPARE_PATTERN)] ? $::env(SCAN_SPARE_PATTERN) : ""}]
set scan_port_net [[$block findBTerm scan_en] getNet]
set plain {}
set scan_flops 0
set loose {}
set spares {}
proc from_scan_en {net} {
  global scan_port_net traced
  if {[info exists traced($net)]} {
    return $traced($net)
  }
  set traced($net) 0
  if {$net eq $scan_port_net} {
    set traced($net) 1
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set traced($net) [from_scan_en [[$inst findITerm A] getNet]]
      }
    }
  }
  return $traced($net)
}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {$spare_pattern ne "" && [string match {[DS]DF*} $name] && [string match $spare_pattern [$inst getName]]} {
    lappend spares $inst
  } elseif {[string match DFF* $name]} {
    lappend plain [$inst getName]
  } elseif {[string match SDF* $name]} {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    set input [[$inst findITerm SI] getNet]
    if {$enable eq "NULL" || $input eq "NULL" || ![from_scan_en $enable]} {
      lappend loose [$inst getName]
    }
  }
}
result scan_flops [expr {$scan_flops > 0 && ![llength $plain] && ![llength $loose]}] \
  "$scan_flops scan flops, [llength $plain] plain flops[examples $plain], [llength $loose] with SE not from scan_en or SI open[examples $loose]"

# Spare flops with every input on a tie cell and every output open
proc tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}
if {$spare_pattern ne ""} {
  set untied {}
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ![tied $net]} {
        lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[$iterm isOutputSignal] && $net ne "NULL" &&
          [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend untied "[$inst getName]/[[$iterm getMTerm] getName] drives a load"
      }
    }
  }
  result spare_flops [expr {[llength $spares] > 0 && ![llength $untied]}] \
    "[llength $spares] flops named $spare_pattern left out of the chains, [llength $untied] of their pins neither tied nor open[examples $untied]"
}

# Chains from scan_in[i] to scan_out[i], through flops, lockup latches and buffers
proc chain_length {chain} {
  global block
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {[$bterm getName] eq "scan_in\[$chain\]" ? $flops : -1}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      SDF* { incr flops; set pin SI }
      DLL* { set pin D }
      BUF* - HB* { set pin A }
      default { return -1 }
    }
    set net [[$inst findITerm $pin] getNet]
  }
  return -1
}
set lengths {}
set broken {}
set found {}
for {set chain 0} {$chain < 16} {incr chain} {
  set length [chain_length $chain]
  if {$length < 0} {
    lappend broken $chain
  } else {
    lappend lengths $length
    dict set found $chain $length
  }
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
set stitched [tcl::mathop::+ 0 {*}$lengths]

# Chains that differ by one flop at most, or else of the lengths that SCAN_CHAIN_LENGTHS gives
# chain by chain, for a change that adds flops to one chain
set targets [expr {[info exists ::env(SCAN_CHAIN_LENGTHS)] ? $::env(SCAN_CHAIN_LENGTHS) : ""}]
if {$targets eq ""} {
  result scan_chains [expr {![llength $broken] && $spread <= 1 && $stitched == $scan_flops}] \
    "16 chains, [llength $broken] broken[examples $broken], $stitched of $scan_flops flops, lengths differ by $spread"
} else {
  set wrong {}
  if {[llength $targets] != 16} {
    lappend wrong "SCAN_CHAIN_LENGTHS gives [llength $targets] lengths, not 16"
  } else {
    for {set chain 0} {$chain < 16} {incr chain} {
      set target [lindex $targets $chain]
      if {![string is integer -strict $target]} {
        lappend wrong "chain $chain: no length in SCAN_CHAIN_LENGTHS"
      } elseif {[dict exists $found $chain] && [dict get $found $chain] != $target} {
        lappend wrong "chain $chain: [dict get $found $chain] flops, not $target"
      }
    }
  }
  result scan_chains [expr {![llength $broken] && ![llength $wrong] && $stitched == $scan_flops}] \
    "16 chains, [llength $broken] broken[examples $broken], $stitched of $scan_flops flops, [llength $wrong] of another length than given[examples $wrong]"
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
