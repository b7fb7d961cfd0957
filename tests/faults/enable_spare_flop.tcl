# Spare flop enabled from scan_en

set odb $::env(FAULT_ODB)
set output [expr {[info exists ::env(FAULT_OUTPUT)] ? $::env(FAULT_OUTPUT) : $odb}]
puts "enable-spare-flop: reading $odb"
read_db $odb
set block [ord::get_db_block]

# Move the scan enable of the first spare flop from its tie cell to the scan_en port's net
set flops {}
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    lappend flops [$inst getName]
  }
}
set flops [lsort $flops]
if {![llength $flops]} {
  puts "enable-spare-flop: no spare flop in $odb"
  exit 1
}
set flop [$block findInst [lindex $flops 0]]
set enable [$flop findITerm SE]
$enable disconnect
$enable connect [[$block findBTerm scan_en] getNet]
puts "enable-spare-flop: SE of [$flop getName] on scan_en"

# Write the database anew, so that a link to the original is replaced and not written through
file delete $output
write_db $output
puts "enable-spare-flop: wrote $output"
