# Port order along each edge of tiber_kem

# Load port on the north edge, over the north channel
set load_pins [concat [bus ld_tdata 128] [bus ld_tdest 3] ld_tlast ld_tvalid ld_tready]
set pitch 0.288
place_pin_row north M5 [expr {$centre_x - ([llength $load_pins] - 1) * $pitch / 2}] $pitch $load_pins

# Feedthrough entry on the west edge and exit on the east edge, bit for bit at the height of the north row
set feed_in_pins [concat [bus ft_in_data 256] [bus ft_in_tag 8] ft_in_valid]
set feed_out_pins [concat [bus ft_out_data 256] [bus ft_out_tag 8] ft_out_valid]
set pitch 0.256
set start [expr {$north_y + $macro_height / 2 - ([llength $feed_in_pins] - 1) * $pitch / 2}]
place_pin_row west M6 $start $pitch $feed_in_pins
place_pin_row east M6 $start $pitch $feed_out_pins

# Index and result ports on the east edge, level with the middle band
set east_pins [concat \
  [bus idx_tdata 64] [bus idx_tdest 2] idx_tlast idx_tvalid idx_tready \
  res_tready res_tvalid res_tlast res_tuser [bus res_tdata 128]]
set pitch 0.192
set band_centre [expr {$north_y - $band / 2}]
place_pin_row east M4 [expr {$band_centre - ([llength $east_pins] - 1) * $pitch / 2}] $pitch $east_pins

# Control port, clocks, resets and scan on the south edge, core_clk at the south channel
set south_west_pins [concat \
  [bus scan_in 16] scan_en axi_rst_n \
  [bus axil_awaddr 8] axil_awvalid axil_awready \
  [bus axil_wdata 32] [bus axil_wstrb 4] axil_wvalid axil_wready \
  [bus axil_bresp 2] axil_bvalid axil_bready \
  [bus axil_araddr 8] axil_arvalid axil_arready \
  [bus axil_rdata 32] [bus axil_rresp 2] axil_rvalid axil_rready \
  axi_clk]
set south_east_pins [concat core_clk core_rst_n [bus scan_out 16] axil_irq]
set pitch 0.288
place_pin_row south M5 [expr {$centre_x - [llength $south_west_pins] * $pitch}] $pitch $south_west_pins
place_pin_row south M5 $centre_x $pitch $south_east_pins
