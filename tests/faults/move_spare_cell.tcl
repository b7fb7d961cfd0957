# Spare cell moved by one site

set odb $::env(FAULT_ODB)
set output [expr {[info exists ::env(FAULT_OUTPUT)] ? $::env(FAULT_OUTPUT) : $odb}]
set name spare_05_inv
puts "move-spare-cell: reading $odb"
read_db $odb
set block [ord::get_db_block]
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  puts "move-spare-cell: no cell $name in $odb"
  exit 1
}

# Shift the cell east by the width of one placement site
set site [[[$inst getMaster] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $site}] $y
lassign [$inst getLocation] moved_x moved_y
if {$moved_x == $x} {
  puts "move-spare-cell: $name did not move"
  exit 1
}
puts "move-spare-cell: moved $name from $x to $moved_x database units east"

# Write the database anew, so that a link to the original is replaced and not written through
file delete $output
write_db $output
puts "move-spare-cell: wrote $output"
