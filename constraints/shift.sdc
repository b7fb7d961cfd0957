# Scan shift mode of tiber_kem (ps, fF)

source /opt/signoff/sdc.tcl

# Shift clocks, 100 MHz in phase on both clock ports
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Scan enable is high for the whole of shift mode, which selects SI at every scan flop.
set_case_analysis 1 [get_ports scan_en]

# Ports on the core clock
set outside [at_mean_arrival core_clk]
set core_in [get_ports {ld_tdata[*] ld_tdest[*] ld_tlast ld_tvalid idx_tdata[*] idx_tdest[*] idx_tlast idx_tvalid
  res_tready ft_in_* core_rst_n scan_en scan_in[*]}]
set core_out [get_ports {ld_tready idx_tready res_tdata[*] res_tuser res_tlast res_tvalid ft_out_* scan_out[*]}]
set_input_delay {*}$outside -max 3000 $core_in
set_input_delay {*}$outside -min 0 $core_in
set_output_delay {*}$outside -max 3000 $core_out
set_output_delay {*}$outside -min 0 $core_out

# Ports on the AXI clock
set axi_outside [at_mean_arrival axi_clk]
set axi_in [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready
  axil_araddr[*] axil_arvalid axil_rready axi_rst_n}]
set axi_out [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*]
  axil_rresp[*] axil_rvalid axil_irq}]
set_input_delay {*}$axi_outside -max 3000 $axi_in
set_input_delay {*}$axi_outside -min 0 $axi_in
set_output_delay {*}$axi_outside -max 3000 $axi_out
set_output_delay {*}$axi_outside -min 0 $axi_out
