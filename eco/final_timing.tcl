# Timing of a routed database in one mode on its extracted wires

set corners {slow fast typical}
source flow/kit.tcl
set out $::env(ECO_OUT)
set mode $::env(ECO_MODE)
set tag $::env(ECO_TAG)
read_db $::env(ECO_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set reports $out/reports
source flow/report.tcl
source eco/timing.tcl

# Read the SDC between two reads of the parasitics, as the final stage of the flow does, since
# the port loads are timed wrongly until the SPEF is read after it
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_mode_sdc $mode
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

puts "final_timing: $tag on $::env(ECO_DB)"
report_stage $tag
if {[llength [get_ports -quiet axil_irq]]} {
  report_patch_paths $tag
}
