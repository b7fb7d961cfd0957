# Used spare flop left out of chain 3

set odb $::env(FAULT_ODB)
set output [expr {[info exists ::env(FAULT_OUTPUT)] ? $::env(FAULT_OUTPUT) : $odb}]
set chain 3
puts "skip-spare-flop: reading $odb"
read_db $odb
set block [ord::get_db_block]

# Walk chain 3 back from its scan output to the first spare flop, keeping the scan input that it feeds
set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
set load NULL
while 1 {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "skip-spare-flop: chain $chain has no spare flop"
    exit 1
  }
  set inst [$driver getInst]
  if {[string match spare_*_flop [$inst getName]]} {
    break
  }
  switch -glob [[$inst getMaster] getName] {
    SDF* { set pin SI }
    DLL* { set pin D }
    BUF* - HB* { set pin A }
    default {
      puts "skip-spare-flop: [$inst getName] is not a scan cell"
      exit 1
    }
  }
  set load [$inst findITerm $pin]
  set net [$load getNet]
}
if {$load eq "NULL"} {
  puts "skip-spare-flop: [$inst getName] drives scan_out\[$chain\] directly"
  exit 1
}

# Feed that scan input from the spare flop's own scan input, so that the chain passes the flop by
$load disconnect
$load connect [[$inst findITerm SI] getNet]
puts "skip-spare-flop: chain $chain now passes [$inst getName] by at [[$load getInst] getName]/[[$load getMTerm] getName]"

# Write the database anew, so that a link to the original is replaced and not written through
file delete $output
write_db $output
puts "skip-spare-flop: wrote $output"
