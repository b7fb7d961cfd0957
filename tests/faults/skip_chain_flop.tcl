# Scan flop left out of chain 3

set odb $::env(FAULT_ODB)
set output [expr {[info exists ::env(FAULT_OUTPUT)] ? $::env(FAULT_OUTPUT) : $odb}]
set chain 3
puts "skip-chain-flop: reading $odb"
read_db $odb
set block [ord::get_db_block]

# Find the last scan flop of chain 3 and the cell that its scan output feeds
set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
set load NULL
while 1 {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "skip-chain-flop: chain $chain has no scan flop"
    exit 1
  }
  set inst [$driver getInst]
  switch -glob [[$inst getMaster] getName] {
    SDF* { break }
    BUF* - HB* { set load [$inst findITerm A] }
    default {
      puts "skip-chain-flop: [$inst getName] is not a scan cell"
      exit 1
    }
  }
  set net [[$inst findITerm A] getNet]
}
if {$load eq "NULL"} {
  puts "skip-chain-flop: no buffer between [$inst getName] and scan_out\[$chain\]"
  exit 1
}

# Feed that cell from the flop's own scan input, so that the chain passes the flop by
$load disconnect
$load connect [[$inst findITerm SI] getNet]
puts "skip-chain-flop: chain $chain now passes [$inst getName] by"

# Write the database anew, so that a link to the original is replaced and not written through
file delete $output
write_db $output
puts "skip-chain-flop: wrote $output"
