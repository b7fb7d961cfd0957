include = "signoff/tiber_kem.limits.toml"
design = "eco/1_2/design.json"

[files]
synth = "build/eco_1_2/flow/synth.v"
odb = "build/eco_1_2/flow/final.odb"
gds = "build/eco_1_2/flow/final.gds"

# corrected macro models that also record each access for the bench
[[macro]]
name = "fakeram_256x128"
model = ["build/eco_1_2/src/tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco_1_2/src/tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/shift.sdc"]

# hand-off views of release 1.2, rebuilt from its final database by make eco12-views
[[rebuilt]]
committed = "views/release_1_2/tiber_kem_1_2.lef"
built = "build/eco_1_2/views/tiber_kem.lef"

[[rebuilt]]
committed = "views/release_1_2/tiber_kem_1_2_SS.lib"
built = "build/eco_1_2/views/tiber_kem_SS.lib"

[[rebuilt]]
committed = "views/release_1_2/tiber_kem_1_2_TT.lib"
built = "build/eco_1_2/views/tiber_kem_TT.lib"

[[rebuilt]]
committed = "views/release_1_2/tiber_kem_1_2_FF.lib"
built = "build/eco_1_2/views/tiber_kem_FF.lib"

# scan chains are stitched into the placed database, so only the layout has them
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by location after placement, and release 1.1 stitched its new flops into chain 3"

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
reason = "address bits 1:0 are ignored; the writable registers CONTROL and INT_ENABLE both have their fields in wdata[2:0] and take wstrb[0] alone"

# response codes that never occur
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]", "axil_rresp[1]"]
reason = "writes answer OKAY or SLVERR, so bresp[0] is always 0, and every read answers OKAY"

# Release 1.1's routed database is the start of a metal-only change: every cell stays the same cell in
# the same place, fill included, and the layers from V4 up keep every wire, via and fill shape.
[frozen]
start = "build/eco/flow/final.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "outline", "pins", "pin_order"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = [
  # the spare flop that becomes INT_ENABLE bit 2, a new sink of an axi_clk leaf. It keeps its spare
  # name: the equivalence checks match it to the RTL's register by its function, and renaming it
  # would take it out of base_layers and placement as a removed and an added cell.
  "spare_02_flop",
]
reason = "release 1.2 turns the spare flop spare_02_flop into INT_ENABLE bit 2 and joins its clock pin to an axi_clk leaf, so the clock tree gains one sink; the used spare gates stay under every kept item"

# the interrupt's latencies, in axi_clk cycles, as the specification states them. The last two,
# from WAIT_INDEX, are those of release 1.2.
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

# Bad inputs for release 1.2's own checks. Each build step writes a bad copy of an output in the copy of
# the project that sign-off makes; the check targets build nothing, so they judge it.
[[fault]]
name = "eco12_floorplan_short_chain"
build = "FAULT_ODB=build/eco_1_2/flow/final.odb openroad -no_init -no_splash -threads 2 -exit tests/faults/skip_spare_flop.tcl"
command = "make eco12-floorplan-check"
says = "chain 3: 913 flops, not 914"
needs = ["build/eco_1_2/flow/final.odb", "build/eco_1_2/flow/used_cells.txt", "build/flow/reports/scan_chains.txt"]
release = true

[[fault]]
name = "eco12_floorplan_spare_moved"
build = "FAULT_ODB=build/eco_1_2/flow/final.odb openroad -no_init -no_splash -threads 2 -exit tests/faults/move_spare_cell.tcl"
command = "make eco12-floorplan-check"
says = "spare_05_inv at 199.530 19.440, not 199.476 19.440"
needs = ["build/eco_1_2/flow/final.odb", "build/eco_1_2/flow/used_cells.txt", "build/flow/reports/scan_chains.txt"]
release = true

[[fault]]
name = "eco12_floorplan_spare_input_open"
build = "FAULT_ODB=build/eco_1_2/flow/final.odb openroad -no_init -no_splash -threads 2 -exit tests/faults/open_spare_input.tcl"
command = "make eco12-floorplan-check"
says = "1 open or on a net without a driver (spare_05_nand2/A)"
needs = ["build/eco_1_2/flow/final.odb", "build/eco_1_2/flow/used_cells.txt", "build/flow/reports/scan_chains.txt"]
release = true
