# Open input on an unused spare cell

set odb $::env(FAULT_ODB)
set output [expr {[info exists ::env(FAULT_OUTPUT)] ? $::env(FAULT_OUTPUT) : $odb}]
set name spare_05_nand2
set pin A
puts "open-spare-input: reading $odb"
read_db $odb
set block [ord::get_db_block]
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  puts "open-spare-input: no cell $name in $odb"
  exit 1
}

# Take the input off its tie net. The spare cells are held against changes, so the hold is lifted first.
set input [$inst findITerm $pin]
if {[$input getNet] eq "NULL"} {
  puts "open-spare-input: $name/$pin is open already"
  exit 1
}
$inst setDoNotTouch 0
[$input getNet] setDoNotTouch 0
$input disconnect
puts "open-spare-input: opened $name/$pin"

# Write the database anew, so that a link to the original is replaced and not written through
file delete $output
write_db $output
puts "open-spare-input: wrote $output"
