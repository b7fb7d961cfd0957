include = "signoff/tiber_kem.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# corrected macro models that also record each access for the bench
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# hand-off views, rebuilt from the final database by make views
[[rebuilt]]
committed = "views/tiber_kem.lef"
built = "build/views/tiber_kem.lef"

[[rebuilt]]
committed = "views/tiber_kem_*.lib"
built = "build/views/tiber_kem_*.lib"

# scan chains are stitched into the placed database, so only the layout has them
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by location after placement"

# lockup latch where chain 4 passes from core_clk to axi_clk flops
[[allow]]
what = "latch"
names = ["scan_lockup_4"]
reason = "a negative-level latch holds the last core_clk bit of chain 4 for the axi_clk flops that follow it in shift"

# register file inputs that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_wdata[3]", "axil_wdata[4]",
  "axil_wdata[5]", "axil_wdata[6]", "axil_wdata[7]", "axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]",
  "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]",
  "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]",
  "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]",
  "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "address bits 1:0 are ignored; the writable registers CONTROL and INT_ENABLE both have their fields in wdata[2:0] and take wstrb[0] alone"

# response codes that never occur
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]", "axil_rresp[1]"]
reason = "writes answer OKAY or SLVERR, so bresp[0] is always 0, and every read answers OKAY"

# the interrupt's latencies, in axi_clk cycles, as the specification states them
[[goal]]
figure = "bench_irq_set_cycles"
min = 1
max = 1

[[goal]]
figure = "bench_irq_clear_cycles"
min = 0
max = 0

[[goal]]
figure = "bench_irq_enable_cycles"
min = 1
max = 1

[[goal]]
figure = "bench_irq_wait_set_cycles"
min = 1
max = 1

[[goal]]
figure = "bench_irq_wait_clear_cycles"
min = 1
max = 1

# Bad inputs for the project's own checks. Each build step overwrites a database or netlist in the
# copy of the project that sign-off makes, and make -o keeps make from rebuilding that file there.
[[fault]]
name = "four_state_ld_tready"
patch = "tests/faults/ld_tready_no_reset.patch"
command = "make four-state"
says = "FAIL ld_tready"

[[fault]]
name = "scan_shift_open_chain"
build = "FAULT_ODB=build/flow/scan.odb openroad -no_init -no_splash -threads 2 -exit tests/faults/break_scan_chain.tcl"
command = "make -o build/flow/scan.odb scan-shift"
says = "FAIL chain  5"
needs = ["build/flow/scan.odb", "build/flow/reports/scan_chain_order.txt"]

[[fault]]
name = "vt_share_slvt"
build = "FAULT_ODB=build/flow/place.odb openroad -no_init -no_splash -threads 2 -exit tests/faults/swap_to_slvt.tcl"
command = "make -o build/flow/place.odb vt-share"
says = "FAIL vt-share: SLVT"
needs = ["build/flow/place.odb"]

[[fault]]
name = "floorplan_pin_edge"
build = "FAULT_ODB=build/flow/scan.odb openroad -no_init -no_splash -threads 2 -exit tests/faults/move_load_pin.tcl"
command = "make -o build/flow/scan.odb floorplan-check"
says = "ld_tdata[0]: not on the north edge"
needs = ["build/flow/scan.odb"]

# The fault judges the clock check's parasitics item alone (CLOCK_ITEMS), at the fast corner,
# because run r08 misses the skew bar at every corner and a command that fails without the fault
# catches nothing. Use make clock-check once the skew is met.
[[fault]]
name = "clock_check_partial_spef"
build = "tests/faults/drop_clock_parasitics.sh build/flow/final.spef"
command = "CLOCK_ITEMS=parasitics CLOCK_CORNER=fast FLOW_OUT=build/flow PLATFORM_DIR=$FLOW_HOME/platforms/asap7 openroad -no_init -no_splash -threads 4 -exit checks/clock_check.tcl"
says = "FAIL parasitics fast"
needs = ["build/flow/final.odb", "build/flow/final.spef"]
release = true

[[fault]]
name = "netlist_bench_feedthrough_stage"
build = "python3 tests/faults/extra_feedthrough_stage.py build/flow/final.v"
command = "make -o build/flow/final.v netlist-bench"
says = "feedthrough output differs from the input two cycles earlier"
needs = ["build/flow/final.v"]
release = true

# The bus-plan check holds the table to the routed database, so both faults need it
[[fault]]
name = "bus_plan_wrong_layer"
build = "python3 tests/faults/bus_plan_wrong_layer.py doc/bus_plan.rst"
command = "make bus-plan-check"
says = "FAIL layers Feedthrough"
needs = ["build/flow/final.odb", "build/flow/final.spef"]
release = true

[[fault]]
name = "bus_plan_missing_station"
build = "openroad -no_init -no_splash -exit tests/faults/bus_plan_missing_station.tcl"
command = "make bus-plan-check"
says = "FAIL stations Lane A3"
needs = ["build/flow/final.odb", "build/flow/final.spef"]
release = true

# The views check compares the built models with flat timing, so its fault needs both
[[fault]]
name = "views_check_early_output"
build = "python3 tests/faults/views_early_output.py build/views/tiber_kem_FF.lib"
command = "make -o build/views/tiber_kem_SS.lib -o build/views/tiber_kem_TT.lib -o build/views/tiber_kem_FF.lib -o build/views/check/flat_SS.tsv -o build/views/check/flat_TT.tsv -o build/views/check/flat_FF.tsv views-check"
says = "FAIL views-check FF"
needs = ["build/views/tiber_kem_SS.lib", "build/views/tiber_kem_TT.lib", "build/views/tiber_kem_FF.lib",
  "build/views/check/flat_SS.tsv", "build/views/check/flat_TT.tsv", "build/views/check/flat_FF.tsv"]
release = true
