# Global routing and unrouting of the ECO's changed nets

source flow/kit.tcl
set out $::env(ECO_OUT)
read_db $out/place.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set reports $out/reports

# Take the fillers out for the routers, which hold every instance in memory. The final stage
# puts them back by name and place.
set file [open $out/route_fillers.txt w]
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    puts $file "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    odb::dbInst_destroy $inst
    incr fillers
  }
}
close $file
puts "route: $fillers fillers taken out, listed in $out/route_fillers.txt"

# Collect the nets to reroute: those that the patch marked and every signal net of a new cell
set nets {}
foreach net [$block getNets] {
  if {[odb::dbBoolProperty_find $net eco_reroute] ne "NULL"} {
    dict set nets [$net getName] $net
  }
}
set marked [dict size $nets]
foreach inst [$block getInsts] {
  if {[odb::dbBoolProperty_find $inst eco_new] eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
puts "route: [dict size $nets] nets to reroute, $marked of them marked by the patch"

# Unroute the changed nets; every other wire stays as routed and is an obstacle to the global route
set unrouted 0
set file [open $reports/route_nets.txt w]
puts $file "# Written by eco/route.tcl: nets unrouted for detailed routing"
dict for {name net} $nets {
  puts $file $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
close $file
puts "route: $unrouted routed nets unrouted, [expr {[dict size $nets] - $unrouted}] new nets"

# Route the unrouted nets globally with the settings of the flow's global route; the routed nets
# keep their wires and guides. The incremental global route of this OpenROAD build routes nothing
# in a session that did not route globally first: on this database it left the 120 new nets
# without guides and the changed ones with their old guides, and the detailed router then spent
# 36 GB and more than ten minutes on guides before its first pass.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set congestion $reports/route_congestion.rpt
file delete $congestion
global_route -congestion_iterations 50 -congestion_report_file $congestion -allow_congestion -verbose
if {[file exists $congestion] && [file size $congestion]} {
  error "route: overflow in the global route, see $congestion"
}
puts "route: no overflow in the global route"
set missing {}
dict for {name net} $nets {
  if {![llength [$net getGuides]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "route: [llength $missing] changed nets without guides ([join [lrange $missing 0 4] {, }])"
}

write_db $out/route_unrouted.odb
puts "route: wrote $out/route_unrouted.odb for the detailed router"
