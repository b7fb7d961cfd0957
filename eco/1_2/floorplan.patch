--- a/flow/check_floorplan.tcl
+++ b/flow/check_floorplan.tcl
@@ -337,8 +337,11 @@
 
 # Scan flops in place of plain flops, enabled from scan_en. Spare flops, named by SCAN_SPARE_PATTERN,
 # are scan cells that belong to no chain, with SE and SI tied, so they are counted apart and held to
-# their ties instead.
+# their ties instead. A spare flop that a metal-only change has put to use is named in SCAN_SPARE_USED
+# and counted as a chain flop again.
 set spare_pattern [expr {[info exists ::env(SCAN_SPARE_PATTERN)] ? $::env(SCAN_SPARE_PATTERN) : ""}]
+set spare_used [expr {[info exists ::env(SCAN_SPARE_USED)] ? $::env(SCAN_SPARE_USED) : ""}]
+set used_flops {}
 set scan_port_net [[$block findBTerm scan_en] getNet]
 set plain {}
 set scan_flops 0
@@ -366,12 +369,16 @@
 }
 foreach inst $cells {
   set name [[$inst getMaster] getName]
-  if {$spare_pattern ne "" && [string match {[DS]DF*} $name] && [string match $spare_pattern [$inst getName]]} {
+  if {$spare_pattern ne "" && [string match {[DS]DF*} $name] && [string match $spare_pattern [$inst getName]] &&
+      [$inst getName] ni $spare_used} {
     lappend spares $inst
   } elseif {[string match DFF* $name]} {
     lappend plain [$inst getName]
   } elseif {[string match SDF* $name]} {
     incr scan_flops
+    if {[$inst getName] in $spare_used} {
+      lappend used_flops [$inst getName]
+    }
     set enable [[$inst findITerm SE] getNet]
     set input [[$inst findITerm SI] getNet]
     if {$enable eq "NULL" || $input eq "NULL" || ![from_scan_en $enable]} {
@@ -404,7 +411,104 @@
     }
   }
   result spare_flops [expr {[llength $spares] > 0 && ![llength $untied]}] \
-    "[llength $spares] flops named $spare_pattern left out of the chains, [llength $untied] of their pins neither tied nor open[examples $untied]"
+    "[llength $spares] flops named $spare_pattern left out of the chains, [llength $untied] of their pins neither tied nor open[examples $untied], [llength $used_flops] in use and counted as chain flops[examples $used_flops]"
+}
+
+# Read the spare list: cluster, master, instance, lower-left x and y in um, orientation
+set spare_list [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : ""}]
+set listed {}
+set list_fault ""
+if {$spare_list eq "" || ![file readable $spare_list]} {
+  set list_fault "no spare list to read at '$spare_list' (SPARE_LIST)"
+} else {
+  set channel [open $spare_list]
+  set number 0
+  set unread {}
+  while {[gets $channel line] >= 0} {
+    incr number
+    set fields [regexp -all -inline {\S+} $line]
+    if {![llength $fields] || [string match #* [lindex $fields 0]] || $fields eq {cluster cell instance x y orient}} {
+      continue
+    }
+    lassign $fields cluster master name x y orient
+    if {[llength $fields] != 6 || ![string is double -strict $x] || ![string is double -strict $y] ||
+        $orient ni {R0 R90 R180 R270 MX MY MXR90 MYR90}} {
+      lappend unread "line $number"
+      continue
+    }
+    lappend listed [list $name $master [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orient]
+  }
+  close $channel
+  if {[llength $unread]} {
+    set list_fault "[llength $unread] of the lines in $spare_list not understood[examples $unread]"
+  } elseif {![llength $listed]} {
+    set list_fault "$spare_list lists no cell"
+  }
+}
+
+# Every listed spare cell, used or not, with its master, location and orientation
+set spare_cells {}
+set moved {}
+foreach entry $listed {
+  lassign $entry name master x y orient
+  set inst [$block findInst $name]
+  if {$inst eq "NULL"} {
+    lappend moved "$name missing"
+    continue
+  }
+  lappend spare_cells $inst
+  set actual [[$inst getMaster] getName]
+  if {$actual ne $master} {
+    lappend moved "$name is $actual, not $master"
+  }
+  lassign [$inst getLocation] actual_x actual_y
+  if {$actual_x != $x || $actual_y != $y} {
+    lappend moved "$name at [um $actual_x] [um $actual_y], not [um $x] [um $y]"
+  }
+  if {[$inst getOrient] ne $orient} {
+    lappend moved "$name [$inst getOrient], not $orient"
+  }
+}
+if {$list_fault ne ""} {
+  result spare_cells 0 $list_fault
+} else {
+  result spare_cells [expr {![llength $moved]}] \
+    "[llength $listed] cells in $spare_list, [llength $moved] missing, moved, turned or of another master[examples $moved]"
+}
+
+# Every input of those cells on a net with a driver, whether a tie, the new logic or a port
+proc driven {net} {
+  if {$net eq "NULL"} {
+    return 0
+  }
+  foreach iterm [$net getITerms] {
+    if {[$iterm isOutputSignal]} {
+      return 1
+    }
+  }
+  foreach bterm [$net getBTerms] {
+    if {[$bterm getIoType] eq "INPUT"} {
+      return 1
+    }
+  }
+  return 0
+}
+set inputs 0
+set open {}
+foreach inst $spare_cells {
+  foreach iterm [$inst getITerms] {
+    if {![$iterm isInputSignal]} continue
+    incr inputs
+    if {![driven [$iterm getNet]]} {
+      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
+    }
+  }
+}
+if {$list_fault ne ""} {
+  result spare_inputs 0 $list_fault
+} else {
+  result spare_inputs [expr {$inputs > 0 && ![llength $open]}] \
+    "$inputs inputs of [llength $spare_cells] spare cells, [llength $open] open or on a net without a driver[examples $open]"
 }
 
 # Chains from scan_in[i] to scan_out[i], through flops, lockup latches and buffers
