# Scan chains of the ECO's database, traced from scan_in to scan_out

# Find the clock port behind a clock net, through the tree's buffers and the clock gates
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "chains: clock net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set cell [[$inst getMaster] getName]
  if {[string match ICG* $cell]} {
    return [clock_root [[$inst findITerm CLK] getNet]]
  }
  if {[regexp {^(BUF|CKINV|INV|HB)} $cell]} {
    return [clock_root [[$inst findITerm A] getNet]]
  }
  error "chains: clock net [$net getName] is driven by $cell"
}

# Find the next element of a chain behind a net: a scan input, the lockup latch's data pin or the
# chain's scan-out buffer, through the buffers that repair put in
proc next_element {net chain} {
  set nets [list $net]
  set found {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDF* $cell] && $pin eq "SI") || ([string match DLL* $cell] && $pin eq "D") || \
          [$inst getName] eq "scan_out_buffer_$chain"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} $cell]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "chains: chain $chain: [llength $found] scan loads behind [$net getName]"
  }
  return [lindex $found 0]
}

# Trace every chain and write the summary and the shift order in the format of the scan stage
proc write_scan_chains {chains} {
  global block reports
  set summary [open $reports/scan_chains.txt w]
  set listing [open $reports/scan_chain_order.txt w]
  puts $summary [format "%-5s %5s %7s %-17s %-9s %-56s %s" chain flops latches "clock domains" inverting "first flop" "last flop"]
  puts $listing [format "%-5s %8s %-18s %-13s %s" chain position cell clock instance]
  set total 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set buffer [$block findInst scan_in_buffer_$chain]
    set net [[$buffer findITerm Y] getNet]
    set elements {}
    while 1 {
      set element [next_element $net $chain]
      if {[$element getName] eq "scan_out_buffer_$chain"} break
      lappend elements $element
      if {[llength $elements] > 100000} {
        error "chains: chain $chain does not end"
      }
      set output [expr {[string match DLL* [[$element getMaster] getName]] ? "Q" : "QN"}]
      set net [[$element findITerm $output] getNet]
    }
    set length 0
    set latches 0
    set domains {}
    set position 0
    foreach element $elements {
      set cell [[$element getMaster] getName]
      set clock [[$element findITerm CLK] getNet]
      if {[string match DLL* $cell]} {
        incr latches
      } else {
        incr length
        set root [clock_root $clock]
        if {[lindex $domains end] ne $root} {
          lappend domains $root
        }
      }
      puts $listing [format "%-5d %8d %-18s %-13s %s" $chain $position $cell [$clock getName] [$element getName]]
      incr position
    }
    puts $summary [format "%-5d %5d %7d %-17s %-9s %-56s %s" $chain $length $latches [join $domains ">"] \
      [expr {$length % 2 ? "yes" : "no"}] [[lindex $elements 0] getName] [[lindex $elements end] getName]]
    puts "chains: chain $chain, $length flops, $latches latches, [join $domains >]"
    incr total $length
  }
  close $summary
  close $listing
  puts "chains: $total flops in $chains chains"
}
