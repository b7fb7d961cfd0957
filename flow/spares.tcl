# Spare cell clusters of tiber_kem

# Every cluster holds one cell of each kind, all inputs on one tie cell and every output open.
# The flop is the chains' scan flop, so that a later change can add a register to a chain.
set spare_kinds {
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  inv INVx1_ASAP7_75t_L
  buf2 BUFx2_ASAP7_75t_L
  buf4 BUFx4_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  xor2 XOR2x2_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}
set spare_reach 40.0
set spare_pitch 40.0

# Collect the standard-cell rows, the cell area
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]

# Nearest point of the cell area, and its distance, to a point
proc nearest_row_point {x y} {
  global rows
  set best {}
  set best_distance -1
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set px [expr {max($x0, min($x1, $x))}]
    set py [expr {max($y0, min($y1 - 1, $y))}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [list $px $py $x0 $y0 $x1]
      set best_distance $distance
    }
  }
  return [list {*}$best $best_distance]
}

# Lay a grid over the core no coarser than the pitch, so that no point is farther than the reach
# from a grid point
set reach [expr {round($spare_reach * $dbu)}]
set columns [expr {int(ceil([$core dx] / ($spare_pitch * $dbu)))}]
set lines [expr {int(ceil([$core dy] / ($spare_pitch * $dbu)))}]
set step_x [expr {[$core dx] / double($columns)}]
set step_y [expr {[$core dy] / double($lines)}]
puts [format "spares: grid of %d x %d points, %.1f x %.1f um apart" $columns $lines \
  [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]

# Move a grid point over a macro to the nearest cell area. Drop it where a cluster already lies
# within half a pitch of that place.
set clusters {}
set moved 0
set dropped 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($line + 0.5) * $step_y)}]
    lassign [nearest_row_point $x $y] px py x0 y0 x1 distance
    if {$distance > 0} {
      set near 0
      foreach cluster $clusters {
        lassign $cluster cx cy
        if {abs($cx - $px) + abs($cy - $py) < $spare_pitch * $dbu / 2} {
          set near 1
        }
      }
      if {$near} {
        incr dropped
        continue
      }
      incr moved
    }
    lappend clusters [list $px $py $x0 $y0 $x1]
  }
}
puts "spares: [llength $clusters] grid clusters, $moved moved off macros, $dropped dropped"

# Sample the cell area every 7 rows and 2 um along them
set samples {}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  if {(($y0 - [$core yMin]) / $row_height) % 7} continue
  for {set x [expr {$x0 + $dbu}]} {$x < $x1} {incr x [expr {2 * $dbu}]} {
    lappend samples [list $x [expr {($y0 + $y1) / 2}]]
  }
}

# Distance from each sample to its nearest cluster
proc sample_distances {} {
  global samples clusters
  set distances {}
  foreach sample $samples {
    lassign $sample x y
    set best -1
    foreach cluster $clusters {
      lassign $cluster cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
      }
    }
    lappend distances $best
  }
  return $distances
}

# Add a cluster at the farthest sample until every sample lies within reach
set added 0
while 1 {
  set distances [sample_distances]
  set worst [tcl::mathfunc::max {*}$distances]
  if {$worst <= $reach} break
  set sample [lindex $samples [lsearch -exact $distances $worst]]
  lappend clusters [lrange [nearest_row_point {*}$sample] 0 4]
  incr added
}
set covered 0
foreach distance $distances {
  if {$distance <= $reach} {
    incr covered
  }
}
set spare_coverage [format "%d of %d samples of the cell area (%.1f%%) within %.0f um of a cluster, farthest %.1f um" \
  $covered [llength $samples] [expr {100.0 * $covered / [llength $samples]}] $spare_reach [expr {double($worst) / $dbu}]]
puts "spares: $added clusters added in gaps, [llength $clusters] in all"
puts "spares: $spare_coverage"

# Create the clusters, each as one run of cells along its row from the cluster point
proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name in the kit"
  }
  return $master
}
set tie_master [spare_master TIELOx1_ASAP7_75t_L]
set spare_area 0
set spare_count 0
set index 0
set file [open $reports/spares_clusters.txt w]
puts $file "# Written by flow/spares.tcl: spare clusters at their grid points, before legalization"
puts $file "# $spare_coverage"
puts $file [format "%-8s %10s %10s" cluster "x (um)" "y (um)"]
foreach cluster $clusters {
  lassign $cluster x y x0 y0 x1
  set prefix [format spare_%02d $index]
  set width [$tie_master getWidth]
  foreach {kind cell} $spare_kinds {
    incr width [[spare_master $cell] getWidth]
  }
  set x [expr {max($x0, min($x1 - $width, $x))}]
  set y [expr {$y0}]
  puts $file [format "%-8s %10.3f %10.3f" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  foreach {kind cell} $spare_kinds {
    set inst [odb::dbInst_create $block [spare_master $cell] ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend cells $inst
  }
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    incr spare_count
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
  incr index
}
close $file
puts [format "spares: %d cells in %d clusters, %.1f um2" $spare_count [llength $clusters] \
  [expr {$spare_area / $dbu / $dbu}]]
