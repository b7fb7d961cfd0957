# Functional mode of tiber_kem (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 888.9 [get_ports core_clk]

# AXI clock, core clock divided by two with coinciding rising edges
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]

# Uncertainty of both clocks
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

# Hold scan enable low, because functional operation never shifts the chains.
set_case_analysis 0 [get_ports scan_en]

# Load port
set outside [at_mean_arrival core_clk]
set load_in [get_ports {ld_tdata[*] ld_tdest[*] ld_tlast ld_tvalid}]
set_input_delay {*}$outside -max 450 $load_in
set_input_delay {*}$outside -min 0 $load_in
set_output_delay {*}$outside -max 450 [get_ports ld_tready]
set_output_delay {*}$outside -min 0 [get_ports ld_tready]

# Index port
set index_in [get_ports {idx_tdata[*] idx_tdest[*] idx_tlast idx_tvalid}]
set_input_delay {*}$outside -max 355 $index_in
set_input_delay {*}$outside -min 0 $index_in
set_output_delay {*}$outside -max 355 [get_ports idx_tready]
set_output_delay {*}$outside -min 0 [get_ports idx_tready]

# Result port
set result_out [get_ports {res_tdata[*] res_tuser res_tlast res_tvalid}]
set_output_delay {*}$outside -max 355 $result_out
set_output_delay {*}$outside -min 0 $result_out
set_input_delay {*}$outside -max 355 [get_ports res_tready]
set_input_delay {*}$outside -min 0 [get_ports res_tready]

# Feedthrough
set feed_in [get_ports {ft_in_data[*] ft_in_tag[*] ft_in_valid}]
set feed_out [get_ports {ft_out_data[*] ft_out_tag[*] ft_out_valid}]
set_input_delay {*}$outside -max 440 $feed_in
set_input_delay {*}$outside -min 0 $feed_in
set_output_delay {*}$outside -max 440 $feed_out
set_output_delay {*}$outside -min 0 $feed_out

# Core reset and scan pins
set core_pins [get_ports {core_rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 450 $core_pins
set_input_delay {*}$outside -min 0 $core_pins
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# AXI4-Lite port
set axi_outside [at_mean_arrival axi_clk]
set axi_in [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready
  axil_araddr[*] axil_arvalid axil_rready}]
set axi_out [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*]
  axil_rresp[*] axil_rvalid axil_irq}]
set_input_delay {*}$axi_outside -max 800 $axi_in
set_input_delay {*}$axi_outside -min 0 $axi_in
set_output_delay {*}$axi_outside -max 800 $axi_out
set_output_delay {*}$axi_outside -min 0 $axi_out

# AXI reset
set_input_delay {*}$axi_outside -max 450 [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0 [get_ports axi_rst_n]
