# Timing of the ECO's new cells and their nets

# Read the constraints of one mode. Release 1.0's constraints do not name axil_irq, so where the
# SDC in use does not, the port is timed as the other AXI4-Lite outputs of that mode are.
proc read_mode_sdc {mode} {
  set sdc [expr {$mode eq "func" ? $::env(ECO_FUNC_SDC) : $::env(ECO_SHIFT_SDC)}]
  set ::clock_tree_built 1
  read_sdc $sdc
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {[string first axil_irq $text] < 0 && [llength [get_ports -quiet axil_irq]]} {
    set budget [expr {$mode eq "func" ? 800 : 3000}]
    set_output_delay {*}[at_mean_arrival axi_clk] -max $budget [get_ports axil_irq]
    set_output_delay {*}[at_mean_arrival axi_clk] -min 0 [get_ports axil_irq]
    puts "timing: $sdc does not name axil_irq; timed with $budget ps out and 0 ps minimum on axi_clk"
  } else {
    puts "timing: constraints $sdc"
  }
}

# Pins of the patch's cells: the eco_* cells and the new registers, the spares left out
proc patch_pins {} {
  global out
  source $out/patch_data.tcl
  set names {}
  foreach entry $patch_registers {
    dict set names [string map {[ \\[ ] \\]} [lindex $entry 0]] 1
  }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {!([string match eco_* $name] && ![string match eco_filler_* $name]) && ![dict exists $names $name]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend pins [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# Worst setup and hold slack of the paths through the patch's cells at each corner, in ps, with
# the worst paths written to the reports
proc report_patch_paths {tag} {
  global reports
  set pins [patch_pins]
  set summary [open $reports/${tag}_patch_paths.txt w]
  puts $summary [format "%-8s %10s %10s" corner "setup (ps)" "hold (ps)"]
  set result {}
  foreach corner [sta::scenes] {
    set figures {}
    foreach side {max min} {
      set paths [find_timing_paths -through $pins -path_delay $side -scenes $corner -group_path_count 1 \
        -sort_by_slack]
      set slack 1e30
      foreach path $paths {
        set slack [expr {min($slack, [get_property $path slack])}]
      }
      lappend figures $slack
      report_checks -through $pins -path_delay $side -scenes $corner -group_path_count 5 -sort_by_slack \
        -fields {slew cap input_pins fanout} > $reports/${tag}_patch_${side}_$corner.txt
    }
    puts $summary [format "%-8s %10.1f %10.1f" $corner {*}$figures]
    puts [format "timing: %s %-8s setup %8.1f ps, hold %8.1f ps through the patch" $tag $corner {*}$figures]
    dict set result $corner $figures
  }
  close $summary
  return $result
}
