# Timing of a routed database in one mode, with the paths through release 1.2's cells

set corners {slow fast typical}
source flow/kit.tcl
set out $::env(ECO12_OUT)
set mode $::env(ECO_MODE)
set tag $::env(ECO_TAG)
read_db $::env(ECO_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set reports $out/reports
source flow/report.tcl
source eco/timing.tcl

# Read the SDC between two reads of the parasitics, as the flow's final stage does
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_mode_sdc $mode
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

puts "timing: $tag on $::env(ECO_DB)"
report_stage $tag

# Collect the pins of the used spare cells and of the pins that moved to their nets
set pins {}
set channel [open $out/used_cells.txt]
foreach name [split [string trim [read $channel]] "\n"] {
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend pins [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
    }
  }
}
close $channel
foreach {name pin} {_092256_ C {axil_irq$_SDFF_PN0_} D {u_csr.int_enable\[0\]$_SDFFE_PN0P_} SI} {
  set found [sta::find_pin "$name/$pin"]
  if {$found eq "NULL" || $found eq ""} {
    error "timing: no pin $name/$pin"
  }
  lappend pins $found
}

# Report the worst setup and hold through them at each corner, in ps
set summary [open $reports/${tag}_patch_paths.txt w]
puts $summary [format "%-8s %10s %10s" corner "setup (ps)" "hold (ps)"]
foreach corner [sta::scenes] {
  set figures {}
  foreach side {max min} {
    set slack 1e30
    foreach path [find_timing_paths -through $pins -path_delay $side -scenes $corner -group_path_count 1 \
      -sort_by_slack] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
    lappend figures $slack
    report_checks -through $pins -path_delay $side -scenes $corner -group_path_count 5 -sort_by_slack \
      -fields {slew cap input_pins fanout} > $reports/${tag}_patch_${side}_$corner.txt
  }
  puts $summary [format "%-8s %10.1f %10.1f" $corner {*}$figures]
  puts [format "timing: %s %-8s setup %8.1f ps, hold %8.1f ps through the patch" $tag $corner {*}$figures]
}
close $summary

# Stop on a slew, load or fanout miss of release 1.2's database; report_stage lists them
if {[string match *after* $tag]} {
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
    [sta::max_fanout_violation_count]}]
  if {$misses} {
    error "timing: $tag has $misses slew, load or fanout misses, see $reports/${tag}_electrical.txt"
  }
  puts "timing: $tag has no slew, load or fanout miss"
}
