# Functional patch of release 1.1 on release 1.0's final database

source flow/kit.tcl
set out $::env(ECO_OUT)
set start $::env(ECO_START)
read_db $start
puts "patch: read $start"
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $out/patch_data.tcl
set reports $out/reports

# Escape a register name as the database holds it
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Mark a net for rerouting; the route stage reads the mark
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial] && [odb::dbBoolProperty_find $net eco_reroute] eq "NULL"} {
    odb::dbBoolProperty_create $net eco_reroute 1
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_master {name} {
  global db
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "patch: no cell $name in the kit"
  }
  return $master
}

# Map the cone inputs to database nets. A port is taken behind its chain of input buffers, as the
# start cells' logic takes it.
set nets {}
set anchors {}
foreach leaf $patch_leaves {
  lassign $leaf synth_net kind name pin
  if {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
    while {[$net getITermCount] == 1} {
      set load [lindex [$net getITerms] 0]
      set cell [[[$load getInst] getMaster] getName]
      if {![regexp {^(BUF|HB)} $cell]} break
      set net [[[$load getInst] findITerm Y] getNet]
    }
    dict set nets $synth_net $net
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict set anchors [$net getName] [centre [$driver getInst]]
    } else {
      set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
      dict set anchors [$net getName] [list [$box xCenter] [$box yCenter]]
    }
    continue
  }
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set registers [lmap entry $patch_registers {lindex $entry 0}]
    if {$name ni $registers} {
      error "patch: register $name of the new netlist is not in the database"
    }
    continue
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_[llength [dict keys $nets]]_out]
    $iterm connect $net
  }
  dict set nets $synth_net $net
  dict set anchors [$net getName] [centre $inst]
}
puts "patch: [dict size $nets] cone inputs found in the database"

# Create the new registers as scan flops of the chains' kind
set new_registers {}
foreach entry $patch_registers {
  lassign $entry name cell pins
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_L$} $cell -> strength]} {
    error "patch: register $name is a $cell, which has no scan twin"
  }
  set flop [odb::dbInst_create $block [find_master SDFHx${strength}_ASAP7_75t_L] [db_name $name]]
  set qn [dict get $pins QN]
  set net [odb::dbNet_create $block eco_net_[string map {[ _ ] _ $ _} $name]]
  [$flop findITerm QN] connect $net
  dict set nets $qn $net
  lappend new_registers $flop
  puts "patch: new register [$flop getName] ([[$flop getMaster] getName])"
}

# Create the cone gates and their output nets
set gates {}
foreach entry $patch_gates {
  lassign $entry name cell pins
  set gate [odb::dbInst_create $block [find_master $cell] $name]
  foreach {pin net_name} $pins {
    if {[string match eco_net_* $net_name] && ![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block $net_name]
    }
  }
  lappend gates [list $gate $pins]
}
foreach entry $gates {
  lassign $entry gate pins
  foreach {pin net_name} $pins {
    if {![dict exists $nets $net_name]} {
      error "patch: net $net_name of [$gate getName] is neither a cone input nor a cone net"
    }
    set net [dict get $nets $net_name]
    [$gate findITerm $pin] connect $net
    touch $net
  }
}
puts "patch: [llength $gates] gates created"

# Connect the new registers' data
foreach entry $patch_registers flop $new_registers {
  lassign $entry name cell pins
  [$flop findITerm D] connect [dict get $nets [dict get $pins D]]
}

# Move the changed registers to their new cones, keeping the old cones for the sweep
set dead_nets {}
foreach entry $patch_changed {
  lassign $entry name pin net_name
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "patch: changed register $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $net_name]
  lappend dead_nets $old_net
  dict set anchors [[dict get $nets $net_name] getName] [centre $inst]
  puts "patch: $name/$pin moved from [$old_net getName] to $net_name"
}

# Add each new output with its pin on the south edge, east of the last pin there, on the same
# layer, shape and pitch, so that no start pin gets a new neighbour
set south_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] == 0} {
      lappend south_pins [list [$box xMin] $bterm $bpin]
    }
  }
}
set south_pins [lsort -integer -index 0 $south_pins]
lassign [lindex $south_pins end] last_x last_bterm last_bpin
lassign [lindex $south_pins end-1] before_x
set pitch [expr {$last_x - $before_x}]
set layer [[lindex [$last_bpin getBoxes] 0] getTechLayer]
set last_box [$last_bpin getBBox]
foreach entry $patch_outputs {
  lassign $entry port net_name
  set x [expr {[$last_box xMin] + $pitch}]
  set port_net [odb::dbNet_create $block $port]
  set bterm [odb::dbBTerm_create $port_net $port]
  $bterm setIoType OUTPUT
  $bterm setSigType SIGNAL
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x [$last_box yMin] [expr {$x + [$last_box dx]}] [$last_box yMax]
  $bpin setPlacementStatus [$last_bpin getPlacementStatus]

  # Drive the port by a buffer of its own beside the pin
  set buffer [odb::dbInst_create $block [find_master BUFx2_ASAP7_75t_L] eco_output_$port]
  [$buffer findITerm A] connect [dict get $nets $net_name]
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {[$last_box yMax] + $dbu}]
  $buffer setPlacementStatus PLACED
  odb::dbBoolProperty_create $buffer eco_new 1
  dict set anchors [[dict get $nets $net_name] getName] [centre $buffer]
  touch $port_net
  touch [dict get $nets $net_name]
  puts [format "patch: output %s on %s at x %.3f um, after %s, driven by %s" $port [$layer getName] \
    [expr {double($x) / $dbu}] [$last_bterm getName] [$buffer getName]]
  set last_box [$bpin getBBox]
}

# Sweep the old cones: remove every cell whose outputs then drive nothing
set removed {}
while {[llength $dead_nets]} {
  set net [lindex $dead_nets 0]
  set dead_nets [lrange $dead_nets 1 end]
  if {[llength [$net getBTerms]]} continue
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads} {
    touch $net
    continue
  }
  if {$driver eq "NULL" || [regexp {^(SDF|DFF|DLL|DHL|ICG|fakeram)} [[$driver getMaster] getName]]} {
    if {$driver ne "NULL"} {
      touch $net
    }
    continue
  }
  set live 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] && $other ne $net} {
      foreach load [$other getITerms] {
        if {[$load isInputSignal]} {
          set live 1
        }
      }
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $other
    }
  }
  if {$live} continue
  set box [$driver getBBox]
  lappend removed [list [$driver getName] [[$driver getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbInst_destroy $driver
  if {[$net getITermCount] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    if {$input ni $dead_nets} {
      lappend dead_nets $input
    }
  }
}
set file [open $reports/patch_removed.txt w]
puts $file "# Written by eco/patch.tcl: start cells removed, the old next-state logic of the changed registers, which drives nothing after the patch"
puts $file "# instance cell xMin yMin xMax yMax (database units)"
foreach entry $removed {
  puts $file [join $entry " "]
}
close $file
puts "patch: [llength $removed] start cells removed"
foreach entry $removed {
  puts "patch:   removed [join [lrange $entry 0 1] { }]"
}

# Place each new cell at the mean of its connections, the start cells and pins held where they
# are. Clock and scan pins pull on nothing.
set movable {}
foreach entry $gates {
  lappend movable [lindex $entry 0]
}
lappend movable {*}$new_registers
set positions {}
foreach inst $movable {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $anchors [$net getName]]} {
      lassign [dict get $anchors [$net getName]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  dict set positions [$inst getName] [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {}}]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $movable {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
      if {[dict exists $anchors [$net getName]]} {
        lassign [dict get $anchors [$net getName]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {$other eq $iterm || ![dict exists $positions $name]} continue
        set position [dict get $positions $name]
        if {[llength $position]} {
          incr sum_x [lindex $position 0]
          incr sum_y [lindex $position 1]
          incr count
        }
      }
    }
    if {$count} {
      dict set positions [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
set core [$block getCoreArea]
foreach inst $movable {
  set position [dict get $positions [$inst getName]]
  if {![llength $position]} {
    error "patch: [$inst getName] has no placed connection"
  }
  lassign $position x y
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Clock each new register from the axi_clk leaf of the nearest axi_clk scan flop of its chain,
# and take that flop's scan enable
set chain_file $::env(ECO_START_REPORTS)/scan_chain_order.txt
set channel [open $chain_file]
set axi_flops {}
gets $channel
while {[gets $channel line] >= 0} {
  lassign [regexp -all -inline {\S+} $line] chain position cell clock name
  lappend chain_elements($chain) $name
  if {[string match *axi_clk* $clock] && [string match SDFH* $cell]} {
    lappend axi_flops $chain $name
  }
}
close $channel
set scan_chain {}
foreach {chain name} $axi_flops {
  if {$scan_chain eq ""} {
    set scan_chain $chain
  } elseif {$chain ne $scan_chain} {
    error "patch: axi_clk scan flops in chains $scan_chain and $chain"
  }
}
foreach flop $new_registers {
  lassign [centre $flop] x y
  set nearest ""
  set best 0
  foreach {chain name} $axi_flops {
    set other [$block findInst $name]
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $other
      set best $distance
    }
  }
  set clock [[$nearest findITerm CLK] getNet]
  set enable [[$nearest findITerm SE] getNet]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $enable
  touch $clock
  touch $enable
  puts [format "patch: %s clocked by %s and enabled by %s, as %s %.1f um away" [$flop getName] [$clock getName] \
    [$enable getName] [$nearest getName] [expr {double($best) / $dbu}]]
}

# Stitch the new registers into the axi_clk end of that chain, ahead of its scan-out buffer, in
# the order of the shortest path from the chain's last flop to the buffer
set last [$block findInst [lindex $chain_elements($scan_chain) end]]
set out_buffer [$block findInst scan_out_buffer_$scan_chain]
set out_net [[$out_buffer findITerm A] getNet]
if {[[$last findITerm QN] getNet] ne $out_net} {
  error "patch: [$last getName] does not drive scan_out_buffer_$scan_chain"
}
proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}
set best_order {}
set best_length 0
foreach order [permutations $new_registers] {
  set length 0
  lassign [centre $last] px py
  foreach inst [concat $order [list $out_buffer]] {
    lassign [centre $inst] x y
    incr length [expr {abs($x - $px) + abs($y - $py)}]
    set px $x
    set py $y
  }
  if {$best_order eq "" || $length < $best_length} {
    set best_order $order
    set best_length $length
  }
}
set previous $out_net
foreach flop $best_order {
  [$flop findITerm SI] connect $previous
  touch $previous
  set previous [[$flop findITerm QN] getNet]
}
[$out_buffer findITerm A] disconnect
[$out_buffer findITerm A] connect $previous
touch $previous
touch $out_net
puts "patch: chain $scan_chain extended after [$last getName] by [join [lmap flop $best_order {$flop getName}] {, }]"
set file [open $reports/patch_chain.txt w]
puts $file "# Written by eco/patch.tcl: flops added to the end of a chain, in shift order"
foreach flop $best_order {
  puts $file "$scan_chain [[$flop getMaster] getName] [[[$flop findITerm CLK] getNet] getName] [$flop getName]"
}
close $file

# Mark the new cells for placement
foreach inst $movable {
  odb::dbBoolProperty_create $inst eco_new 1
}

# Add the spare cells
source eco/spares.tcl
global_connect

# Hold the spare gates against sizing and removal once their supplies are connected, since
# global_connect skips cells marked so. The flops stay free, as the clock tree builder stops on
# a flop marked so.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
write_db $out/patch.odb
puts "patch: wrote $out/patch.odb"
