# Net and instance names of tiber_kem

# Rename each net that shares its name with an instance, as the buffering commands can leave
# them (insert_buffer gave the core_clk trunk buffer and its net one name in run r08). Verilog
# holds both in one name space, and OpenSTA reads a SPEF node of such a net as a pin of the
# instance: in r08 it dropped the trunk net's resistors with STA-1652 in the post-route repair,
# which then timed every register of core_clk about 35 ps early.
proc rename_shadowed_nets {stage} {
  set block [ord::get_db_block]
  set instances {}
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] 1
  }
  set renamed 0
  foreach net [$block getNets] {
    if {[dict exists $instances [$net getName]]} {
      puts "$stage: net [$net getName] renamed [$net getName]_net, as an instance has its name"
      $net rename [$net getName]_net
      incr renamed
    }
  }
  puts "$stage: renamed $renamed nets that shared a name with an instance"
}

# Stop if a net shares its name with an instance
proc require_distinct_names {stage} {
  set block [ord::get_db_block]
  set instances {}
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] 1
  }
  set shared {}
  foreach net [$block getNets] {
    if {[dict exists $instances [$net getName]]} {
      lappend shared [$net getName]
    }
  }
  if {[llength $shared]} {
    error "$stage: [llength $shared] nets share a name with an instance ([join [lrange $shared 0 3] {, }]); their SPEF nodes would be read as pins"
  }
  puts "$stage: every net name differs from every instance name"
}
