# Instances of a database with their cells and places

read_db $::env(ECO_DB)
set file [open $::env(ECO_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $file "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
}
close $file
puts "cells: wrote $::env(ECO_LIST)"
