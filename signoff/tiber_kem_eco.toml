include = "signoff/tiber_kem.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco/flow/synth.v"
odb = "build/eco/flow/final.odb"
gds = "build/eco/flow/final.gds"

# corrected macro models that also record each access for the bench
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/shift.sdc"]

# hand-off views of release 1.1, rebuilt from the ECO's final database by make eco-views
[[rebuilt]]
committed = "views/release_1_1/tiber_kem_1_1.lef"
built = "build/eco/views/tiber_kem.lef"

[[rebuilt]]
committed = "views/release_1_1/tiber_kem_1_1_SS.lib"
built = "build/eco/views/tiber_kem_SS.lib"

[[rebuilt]]
committed = "views/release_1_1/tiber_kem_1_1_TT.lib"
built = "build/eco/views/tiber_kem_TT.lib"

[[rebuilt]]
committed = "views/release_1_1/tiber_kem_1_1_FF.lib"
built = "build/eco/views/tiber_kem_FF.lib"

# scan chains are stitched into the placed database, so only the layout has them
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by location after placement, and the ECO stitches its new flops into chain 3"

# lockup latch where chain 3 passes from core_clk to axi_clk flops
[[allow]]
what = "latch"
names = ["scan_lockup_3"]
reason = "a negative-level latch holds the last core_clk bit of chain 3 for the axi_clk flops that follow it in shift"

# register file inputs that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_wdata[3]", "axil_wdata[4]",
  "axil_wdata[5]", "axil_wdata[6]", "axil_wdata[7]", "axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]",
  "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]",
  "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]",
  "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]",
  "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "address bits 1:0 are ignored; the writable registers CONTROL and INT_ENABLE have their fields in wdata[2:0] and wdata[1:0], and both take wstrb[0] alone"

# response codes that never occur
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]", "axil_rresp[1]"]
reason = "writes answer OKAY or SLVERR, so bresp[0] is always 0, and every read answers OKAY"

# Release 1.0's routed database is the start. Placement, clock tree, outline and pins stay as they
# were, except for what the patch adds or removes.
[frozen]
start = "build/flow/final.odb"
keep = ["placement", "clock_tree", "outline", "pins", "pin_order"]
except = [
  # the new output's pin, east of the last south pin, and its register on axi_clk
  "axil_irq*",
  # the two INT_ENABLE flops, new sinks of an axi_clk leaf
  "u_csr.int_enable*",
  # spare flops, with the clock pin on a tie cell
  "spare_*",
  # old next-state logic of axil_rdata[1:0] and the repair buffers in front of it, removed
  # because it drives nothing once those registers read the new read multiplexer
  "_092259_", "_092260_", "_092261_", "_092262_", "_092263_", "_092264_", "_092265_", "_092266_", "_092267_",
  "_092268_", "wire13746", "place13435",
]
reason = "release 1.1 adds the output axil_irq with its pin and register, the INT_ENABLE flops and the tied spare flops, and removes the start cells of the old read multiplexer for axil_rdata[1:0], which drive nothing after the patch"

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

# Bad inputs for the ECO's own checks. Each build step writes a bad copy of an ECO output in the
# copy of the project that sign-off makes; the ECO's check targets build nothing, so they judge it.
[[fault]]
name = "eco_floorplan_short_chain"
build = "FAULT_ODB=build/eco/flow/final.odb openroad -no_init -no_splash -threads 2 -exit tests/faults/skip_chain_flop.tcl"
command = "make eco-floorplan-check"
says = "chain 3: 912 flops, not 913"
needs = ["build/eco/flow/final.odb", "build/flow/reports/scan_chains.txt"]
release = true

[[fault]]
name = "eco_floorplan_spare_enabled"
build = "FAULT_ODB=build/eco/flow/final.odb openroad -no_init -no_splash -threads 2 -exit tests/faults/enable_spare_flop.tcl"
command = "make eco-floorplan-check"
says = "FAIL spare_flops"
needs = ["build/eco/flow/final.odb", "build/flow/reports/scan_chains.txt"]
release = true

# The views check compares the built models with flat timing, so its fault needs both. The -o
# options keep make from building the views again from the database.
[[fault]]
name = "eco_views_check_early_output"
build = "python3 tests/faults/views_early_output.py build/eco/views/tiber_kem_FF.lib"
command = "make -o build/eco/views/tiber_kem_SS.lib -o build/eco/views/tiber_kem_TT.lib -o build/eco/views/tiber_kem_FF.lib -o build/eco/views/check/flat_SS.tsv -o build/eco/views/check/flat_TT.tsv -o build/eco/views/check/flat_FF.tsv views-check VIEWS_FROM=build/eco/flow VIEWS_OUT=build/eco/views VIEWS_FUNC_SDC=eco/func.sdc"
says = "FAIL views-check FF"
needs = ["build/eco/views/tiber_kem_SS.lib", "build/eco/views/tiber_kem_TT.lib", "build/eco/views/tiber_kem_FF.lib",
  "build/eco/views/check/flat_SS.tsv", "build/eco/views/check/flat_TT.tsv", "build/eco/views/check/flat_FF.tsv"]
release = true
