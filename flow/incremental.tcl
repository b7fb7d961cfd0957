# Incremental repair on routed wires

# Extract the present wires and time every corner on them. Extraction runs on a copy of the
# database in a session of its own, because it drops the detailed router's patches from the
# wires it reads. The SDC is read between two reads of the parasitics, because its port loads are
# timed wrongly until the SPEF is read after it.
proc time_on_wires {stage tag} {
  global corners out
  require_distinct_names $stage
  write_db $out/${stage}_$tag.odb
  set ::env(EXTRACT_DB) $out/${stage}_$tag.odb
  set ::env(EXTRACT_SPEF) $out/${stage}_$tag.spef
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit -log $out/logs/${stage}_extract_$tag.log \
    flow/extract.tcl >@ stdout 2>@ stderr
  file delete $out/${stage}_$tag.odb
  foreach corner $corners {
    read_spef -corner $corner $out/${stage}_$tag.spef
  }
  read_sdc $::env(FUNC_SDC)
  foreach corner $corners {
    read_spef -corner $corner $out/${stage}_$tag.spef
  }
}

# Worst slack of one side at one corner, in ps
proc worst {corner side} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
}

# Every instance with its cell, to tell new and resized cells later
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Mark a net for rerouting
proc touch {net} {
  global touched_nets
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched_nets [$net getName] 1
  }
}

# Legalize only the new and resized cells, holding the others in place. One site of padding on
# each side keeps the pins of their neighbours reachable: without it, the router stopped with
# DRT-1231 (a scan-enable pin without an access point) on a register beside a new cell.
proc legalize_changed {original} {
  set block [ord::get_db_block]
  set held {}
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $original $name] && [dict get $original $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    } else {
      lappend moving [sta::find_instance $name]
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
}

# Reroute the nets of new and resized cells, the nets that were touched, and the nets of the
# cells within 1 um of a changed cell, whose pin access the change can take away. Clock nets stay
# as routed unless they were touched, and so do nets of more than ten pins, such as scan enable,
# whose reroute reaches far beyond the change. The incremental global route must have been
# started before the first change.
proc reroute_changed {stage original} {
  global touched_nets out
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original $name] && [dict get $original $name] eq [[$inst getMaster] getName]} continue
    lappend changed $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }

  # Find the neighbours through bins of 5 um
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
            if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && [$net getITermCount] <= 10} {
              touch $net
            }
          }
        }
      }
    }
  }
  puts "$stage: [llength $changed] new or resized cells, [dict size $neighbours] cells beside them, [dict size $touched_nets] nets to reroute"

  # Give the changed nets new guides, then unroute them; the router keeps every other wire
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
  write_db $out/${stage}_unrouted.odb
  puts "$stage: wrote $out/${stage}_unrouted.odb for flow/droute.sh"
}
