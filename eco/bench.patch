diff -ru a/tb/tiber_kem_tb.sv b/tb/tiber_kem_tb.sv
--- a/tb/tiber_kem_tb.sv
+++ b/tb/tiber_kem_tb.sv
@@ -37,6 +37,7 @@
   localparam logic [7:0] REG_ERROR = 8'h08;
   localparam logic [7:0] REG_CYCLES = 8'h0C;
   localparam logic [7:0] REG_PARAMS = 8'h10;
+  localparam logic [7:0] REG_INT_ENABLE = 8'h14;
   localparam logic [31:0] STATUS_FIELDS = 32'h0000_1F1F;
   localparam logic [31:0] CMD_START = 32'h1;
   localparam logic [31:0] CMD_CLEAR_DONE = 32'h2;
@@ -108,6 +109,7 @@
   logic [1:0] axil_rresp;
   logic axil_rvalid;
   logic axil_rready = 1'b0;
+  logic axil_irq;
   logic [255:0] ft_in_data = '0;
   logic [7:0] ft_in_tag = '0;
   logic ft_in_valid = 1'b0;
@@ -155,6 +157,7 @@
     .axil_rresp(axil_rresp),
     .axil_rvalid(axil_rvalid),
     .axil_rready(axil_rready),
+    .axil_irq(axil_irq),
     .ft_in_data(ft_in_data),
     .ft_in_tag(ft_in_tag),
     .ft_in_valid(ft_in_valid),
@@ -705,6 +708,7 @@
     core_reset_2 = core_reset_1;
     core_reset_1 = core_rst_n;
     core_reset_samples++;
+    irq_monitor(edge_number);
   endtask
 
   // AXI response bookkeeping
@@ -2195,6 +2199,158 @@
     wait (!traffic_busy);
   endtask
 
+  // Interrupt model
+
+  // The bench follows INT_ENABLE through the write responses at the port, exactly, and takes
+  // DONE and ERROR from its own model. That model moves at the port events, a few cycles from
+  // the registers, and learns a CONTROL write's clear only after its response, so axil_irq is
+  // compared where each enabled source has held still for IRQ_SETTLE core cycles.
+  localparam int IRQ_SETTLE = 24;
+
+  // Interrupt latencies, in axi_clk cycles
+  localparam int IRQ_SET = 0;
+  localparam int IRQ_CLEAR = 1;
+  localparam int IRQ_ENABLE = 2;
+  localparam int IRQ_UNMEASURED = -100;
+
+  logic [1:0] model_int_enable = '0;
+  bit irq_checks_on = 1'b0;
+  bit irq_model_paused = 1'b0;
+  logic irq_axi_reset_1 = 1'b1;
+  logic irq_axi_reset_2 = 1'b1;
+  logic irq_axi_reset_3 = 1'b1;
+  int irq_axi_samples = 0;
+  logic irq_core_reset_last = 1'b1;
+  bit irq_done_source = 1'b0;
+  bit irq_error_source = 1'b0;
+  longint irq_done_steady_edge = 0;
+  longint irq_error_steady_edge = 0;
+  bit irq_expected = 1'b0;
+  bit irq_expected_known = 1'b0;
+  logic irq_level = 1'b0;
+  int irq_compared = 0;
+
+  // Write in flight at the port
+  logic [7:0] irq_write_address = '0;
+  logic [31:0] irq_write_data = '0;
+  logic [3:0] irq_write_strobe = '0;
+  bit irq_response_waiting = 1'b0;
+
+  // Events since the last mark, at the edges where the bench sees them
+  logic irq_mark_level = 1'b0;
+  int irq_changes = 0;
+  longint irq_change_edge = -1;
+  longint irq_last_change_edge = -1;
+  longint irq_response_edge = -1;
+  longint irq_address_edge = -1;
+  longint irq_data_edge = -1;
+  longint axi_reset_low_edge = -1;
+  longint core_reset_low_edge = -1;
+  int irq_figure [3] = '{IRQ_UNMEASURED, IRQ_UNMEASURED, IRQ_UNMEASURED};
+
+  // Follow the interrupt at every core_clk edge, after the core model
+  function automatic void irq_monitor(longint edge_number);
+    bit sources_move;
+    bit irq_in_reset;
+    bit cleared_here;
+
+    // Note the first edge of each reset pulse
+    if (core_rst_n === 1'b0 && irq_core_reset_last !== 1'b0) begin
+      core_reset_low_edge = edge_number;
+    end
+    irq_core_reset_last = core_rst_n;
+
+    // Hold off the comparison while a source moves in the model
+    sources_move = control_busy || (write_busy && write_address[7:2] == REG_CONTROL[7:2]) || irq_model_paused ||
+                   core_rst_n !== 1'b1 || core_reset_1 !== 1'b1 || core_reset_2 !== 1'b1 || core_reset_3 !== 1'b1;
+    if (sources_move || model_done != irq_done_source) begin
+      irq_done_steady_edge = edge_number + IRQ_SETTLE;
+    end
+    if (sources_move || (model_error != '0) != irq_error_source) begin
+      irq_error_steady_edge = edge_number + IRQ_SETTLE;
+    end
+    irq_done_source = model_done;
+    irq_error_source = (model_error != '0);
+    if (edge_number % 2 != 0) begin
+      return;
+    end
+
+    // axil_irq was cleared at the last axi_clk edge when axi_rst_n was sampled low three edges
+    // ago, and the register file's logic is cleared at this edge when it was two edges ago
+    if (axi_rst_n === 1'b0 && irq_axi_reset_1 !== 1'b0) begin
+      axi_reset_low_edge = edge_number;
+    end
+    irq_in_reset = (irq_axi_samples >= 3) && (irq_axi_reset_3 === 1'b0);
+    cleared_here = (irq_axi_samples >= 2) && (irq_axi_reset_2 === 1'b0);
+    if (irq_in_reset) begin
+      irq_checks_on = 1'b1;
+    end
+
+    // Compare with what the model gave at the last axi_clk edge
+    if (irq_checks_on) begin
+      if ($isunknown(axil_irq)) begin
+        fail("axil_irq is unknown");
+      end else if (irq_in_reset && axil_irq !== 1'b0) begin
+        fail("axil_irq high while the register-file reset is in effect");
+      end else if (!irq_in_reset && irq_expected_known && axil_irq !== irq_expected) begin
+        fail($sformatf("axil_irq is %b, expected %b (INT_ENABLE %02b, DONE %0d, ERROR %04b)", axil_irq, irq_expected,
+                       model_int_enable, model_done, model_error));
+      end
+      if (irq_in_reset || irq_expected_known) begin
+        irq_compared++;
+      end
+      if (axil_irq !== irq_level) begin
+        irq_changes++;
+        if (irq_change_edge < 0) begin
+          irq_change_edge = edge_number;
+        end
+        irq_last_change_edge = edge_number;
+      end
+    end
+    irq_level = axil_irq;
+
+    // Follow INT_ENABLE. A write takes effect at the edge that raises its response.
+    if (irq_in_reset) begin
+      model_int_enable = '0;
+    end
+    if (cleared_here) begin
+      irq_response_waiting = 1'b0;
+    end else if (irq_axi_samples >= 2) begin
+      if (axil_awvalid && axil_awready === 1'b1) begin
+        irq_write_address = axil_awaddr;
+        irq_address_edge = edge_number;
+      end
+      if (axil_wvalid && axil_wready === 1'b1) begin
+        irq_write_data = axil_wdata;
+        irq_write_strobe = axil_wstrb;
+        irq_data_edge = edge_number;
+      end
+      if (axil_bvalid === 1'b1 && !irq_response_waiting) begin
+        if (irq_response_edge < 0) begin
+          irq_response_edge = edge_number;
+        end
+        if (irq_write_address[7:2] == REG_INT_ENABLE[7:2] && irq_write_strobe[0] && axil_bresp === OKAY) begin
+          model_int_enable = irq_write_data[1:0];
+        end
+      end
+      irq_response_waiting = (axil_bvalid === 1'b1) && !axil_bready;
+    end
+
+    // Predict the next edge from the sources and INT_ENABLE as they stand now
+    if (cleared_here) begin
+      irq_expected = 1'b0;
+      irq_expected_known = 1'b1;
+    end else begin
+      irq_expected = (irq_done_source && model_int_enable[0]) || (irq_error_source && model_int_enable[1]);
+      irq_expected_known = (!model_int_enable[0] || edge_number >= irq_done_steady_edge) &&
+                           (!model_int_enable[1] || edge_number >= irq_error_steady_edge);
+    end
+    irq_axi_reset_3 = irq_axi_reset_2;
+    irq_axi_reset_2 = irq_axi_reset_1;
+    irq_axi_reset_1 = axi_rst_n;
+    irq_axi_samples++;
+  endfunction
+
   // Tests
 
   // Check PARAMS
@@ -2231,6 +2387,7 @@
   task automatic test_errors();
     string cases [6];
     cases = '{"symbol_3", "symbol_40", "errors_15", "errors_16", "errors_16_odd", "errors_16_root"};
+    enable_interrupt(2'b01);
     foreach (cases[c]) begin
       run_case(cases[c]);
     end
@@ -2239,6 +2396,7 @@
   task automatic test_tamper();
     string cases [5];
     cases = '{"tamper_u", "tamper_u_last", "tamper_v", "tamper_v_last", "zero_ciphertext"};
+    enable_interrupt(2'b01);
     foreach (cases[c]) begin
       run_case(cases[c]);
     end
@@ -2247,6 +2405,7 @@
   task automatic test_padding();
     string cases [5];
     cases = '{"padding", "slot_bit15", "repeat_index", "rm_noise", "rm_ties"};
+    enable_interrupt(2'b01);
     foreach (cases[c]) begin
       run_case(cases[c]);
     end
@@ -2254,6 +2413,7 @@
 
   task automatic test_range();
     string cases [3];
+    enable_interrupt(2'b10);
     run_case("y_max");
     run_case("r_max");
 
@@ -2291,6 +2451,7 @@
   task automatic test_framing();
     logic [127:0] bad_y [];
     load_beat_t beat;
+    enable_interrupt(2'b10);
 
     // Reference decapsulation, with index beats sent outside WAIT
     read_case("y_range");
@@ -2485,6 +2646,7 @@
     logic [127:0] range_y [];
     load_beat_t beat;
     logic [31:0] status;
+    enable_interrupt(2'b10);
     read_case("y_range");
     range_y = case_y;
     read_case("tamper_u");
@@ -2924,6 +3086,7 @@
     longint low_edge;
     logic [31:0] status;
     int beats_before;
+    enable_interrupt(2'b11);
 
     // Core reset alone during the decoding phase
     read_case("honest_1");
@@ -3120,7 +3283,8 @@
     if (data !== '0) begin
       fail($sformatf("CONTROL reads %08h", data));
     end
-    for (int address = 8'h14; address < 256; address += 4) begin
+    check_int_enable(REG_INT_ENABLE, 32'h0, "after reset");
+    for (int address = 8'h18; address < 256; address += 4) begin
       read_register(8'(address), data);
       if (data !== '0) begin
         fail($sformatf("unmapped %02h reads %08h", address, data));
@@ -3144,6 +3308,7 @@
     if (status !== data) begin
       fail($sformatf("CYCLES changed from %0d to %0d by a write", data, status));
     end
+    check_int_enable(REG_INT_ENABLE, 32'h3, "after writes of all ones");
     check_status("after writes to other registers");
 
     // CONTROL with wstrb[0] clear is ignored
@@ -3172,7 +3337,7 @@
 
     // Address bits 1:0 are ignored
     progress("unaligned reads");
-    for (int address = 1; address < 8'h14; address++) begin
+    for (int address = 1; address < 8'h18; address++) begin
       if (address % 4 == 0) begin
         continue;
       end
@@ -3286,6 +3451,607 @@
     check_status("after same-cycle accesses");
   endtask
 
+  // Interrupt
+
+  function automatic logic irq_from_model(logic [1:0] enable);
+    return (model_done && enable[0]) || (model_error != '0 && enable[1]);
+  endfunction
+
+  function automatic void irq_mark();
+    irq_mark_level = irq_level;
+    irq_changes = 0;
+    irq_change_edge = -1;
+    irq_last_change_edge = -1;
+    irq_response_edge = -1;
+    irq_address_edge = -1;
+    irq_data_edge = -1;
+  endfunction
+
+  // Record one latency against the specification's figure
+  function automatic void note_latency(int figure, string what, longint measured);
+    int stated;
+    stated = (figure == IRQ_CLEAR) ? 0 : 1;
+    progress($sformatf("%s: axil_irq followed in %0d axi_clk cycles", what, measured));
+    if (measured != longint'(stated)) begin
+      fail($sformatf("%s: axil_irq followed in %0d axi_clk cycles, expected %0d", what, measured, stated));
+    end
+    if (irq_figure[figure] == IRQ_UNMEASURED || irq_figure[figure] == stated) begin
+      irq_figure[figure] = int'(measured);
+    end
+  endfunction
+
+  function automatic void expect_irq_still(string what);
+    if (irq_changes != 0) begin
+      fail($sformatf("%s: axil_irq changed %0d times from %b, first at edge %0d, expected to hold", what, irq_changes,
+                     irq_mark_level, irq_change_edge));
+    end
+  endfunction
+
+  function automatic bit expect_irq_change(string what, logic level);
+    if (irq_changes != 1 || irq_level !== level) begin
+      fail($sformatf("%s: axil_irq changed %0d times from %b and is %b, expected one change to %b", what, irq_changes,
+                     irq_mark_level, irq_level, level));
+      return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // Count the rise after a source set at the given core_clk edge from the axi_clk edge at or before
+  // it. The bench sees a register's new value at the axi_clk edge after the one that loads it.
+  function automatic void note_rise(string what, longint set_edge);
+    longint axi_edge;
+    axi_edge = set_edge - (set_edge % 2);
+    note_latency(IRQ_SET, what, (irq_change_edge - 2 - axi_edge) / 2);
+  endfunction
+
+  task automatic write_int_enable_body(input logic [7:0] address, input logic [31:0] bits, input logic [3:0] strobe,
+                                       input string what);
+    logic [1:0] response;
+    bit dropped;
+    axi_write(address, bits, strobe, response, dropped);
+    if (dropped || response !== OKAY) begin
+      fail($sformatf("%s: INT_ENABLE write answered %b (dropped %0d)", what, response, dropped));
+    end
+  endtask
+
+  task automatic check_int_enable_body(input logic [7:0] address, input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    read_register(address, data);
+    if (data !== expected) begin
+      fail($sformatf("%s: INT_ENABLE at %02h reads %08h, expected %08h", what, address, data, expected));
+    end
+  endtask
+
+  // Offer one load beat with an illegal tdest at the given edge, which sets LOAD_FRAME
+  task automatic send_beat_at(input longint edge_number);
+    while (kem_tb_pkg::core_edge < edge_number) begin
+      @(negedge core_clk);
+    end
+    ld_tvalid = 1'b1;
+    ld_tdata = random_wide();
+    ld_tdest = 3'd5;
+    ld_tlast = 1'b1;
+    @(posedge core_clk);
+    if (ld_tready !== 1'b1 || kem_tb_pkg::core_edge != edge_number) begin
+      fail($sformatf("bench error: load beat not taken at edge %0d", edge_number));
+    end
+    @(negedge core_clk);
+    ld_tvalid = 1'b0;
+  endtask
+
+  // Let the waiting match beat be taken at the given edge
+  task automatic take_match_at(input longint edge_number);
+    while (kem_tb_pkg::core_edge < edge_number) begin
+      @(negedge core_clk);
+    end
+    result_ready_mode = 0;
+    res_tready = 1'b1;
+  endtask
+
+  // Steps of the interrupt test. A load beat or match beat is placed at an edge of the given parity.
+  localparam int STEP_ENABLE = 0;
+  localparam int STEP_CONTROL = 1;
+  localparam int STEP_FRAME = 2;
+  localparam int STEP_MATCH = 3;
+
+  task automatic irq_step_body(input int kind, input logic [31:0] bits, input int parity, input string what);
+    logic level;
+    longint edge_number;
+    wait_cycles(4);
+    edge_number = kem_tb_pkg::core_edge + 4;
+    if (edge_number % 2 != longint'(parity)) begin
+      edge_number++;
+    end
+    irq_mark();
+    case (kind)
+      STEP_ENABLE: begin
+        write_int_enable(REG_INT_ENABLE, bits, 4'b0001, what);
+      end
+      STEP_CONTROL: begin
+        write_control(bits, 4'b0001, OKAY, what);
+      end
+      STEP_FRAME: begin
+        send_beat_at(edge_number);
+      end
+      default: begin
+        take_match_at(edge_number);
+      end
+    endcase
+    wait_cycles(12);
+
+    // LOAD_FRAME is set at the second edge after the beat, DONE at the edge after the match beat
+    level = irq_from_model(model_int_enable);
+    if (kind == STEP_MATCH && match_accept_edge != edge_number) begin
+      fail($sformatf("bench error: match beat taken at edge %0d, expected %0d", match_accept_edge, edge_number));
+    end else if (level == irq_mark_level) begin
+      expect_irq_still(what);
+    end else if (expect_irq_change(what, level)) begin
+      case (kind)
+        STEP_ENABLE: note_latency(IRQ_ENABLE, what, (irq_change_edge - irq_response_edge) / 2);
+        STEP_CONTROL: note_latency(IRQ_CLEAR, what, (irq_change_edge - irq_response_edge) / 2);
+        STEP_FRAME: note_rise(what, edge_number + 2);
+        default: note_rise(what, edge_number + 1);
+      endcase
+    end
+  endtask
+
+  // Start a decapsulation and run it until the match beat waits for res_tready
+  task automatic irq_run_to_match_body(input string what);
+    int waited;
+    irq_control_step(CMD_START, {what, ": START"});
+    wait_for_wait_phase();
+    plan_case_indices();
+    result_ready_mode = 2;
+    send_index_plan(4);
+    waited = 0;
+    while (res_tvalid !== 1'b1 && waited < MATCH_TIMEOUT) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    if (res_tvalid !== 1'b1) begin
+      fail($sformatf("%s: no match beat", what));
+    end
+    wait_cycles(4);
+  endtask
+
+  // Service processes of the interrupt test
+  bit int_enable_write_busy = 1'b0;
+  logic [7:0] int_enable_address = '0;
+  logic [31:0] int_enable_bits = '0;
+  logic [3:0] int_enable_strobe = '0;
+  string int_enable_what = "";
+
+  always begin
+    wait (int_enable_write_busy);
+    write_int_enable_body(int_enable_address, int_enable_bits, int_enable_strobe, int_enable_what);
+    int_enable_write_busy = 1'b0;
+  end
+
+  task automatic write_int_enable(input logic [7:0] address, input logic [31:0] bits, input logic [3:0] strobe,
+                                  input string what);
+    if (int_enable_write_busy) begin
+      fail("bench error: INT_ENABLE writer already in use");
+    end
+    int_enable_address = address;
+    int_enable_bits = bits;
+    int_enable_strobe = strobe;
+    int_enable_what = what;
+    int_enable_write_busy = 1'b1;
+    wait (!int_enable_write_busy);
+  endtask
+
+  bit int_enable_check_busy = 1'b0;
+  logic [7:0] int_enable_check_address = '0;
+  logic [31:0] int_enable_expected = '0;
+  string int_enable_check_what = "";
+
+  always begin
+    wait (int_enable_check_busy);
+    check_int_enable_body(int_enable_check_address, int_enable_expected, int_enable_check_what);
+    int_enable_check_busy = 1'b0;
+  end
+
+  task automatic check_int_enable(input logic [7:0] address, input logic [31:0] expected, input string what);
+    if (int_enable_check_busy) begin
+      fail("bench error: INT_ENABLE check already in use");
+    end
+    int_enable_check_address = address;
+    int_enable_expected = expected;
+    int_enable_check_what = what;
+    int_enable_check_busy = 1'b1;
+    wait (!int_enable_check_busy);
+  endtask
+
+  bit irq_step_busy = 1'b0;
+  int irq_step_kind = 0;
+  logic [31:0] irq_step_bits = '0;
+  int irq_step_parity = 0;
+  string irq_step_what = "";
+
+  always begin
+    wait (irq_step_busy);
+    irq_step_body(irq_step_kind, irq_step_bits, irq_step_parity, irq_step_what);
+    irq_step_busy = 1'b0;
+  end
+
+  task automatic irq_step(input int kind, input logic [31:0] bits, input int parity, input string what);
+    if (irq_step_busy) begin
+      fail("bench error: interrupt step already in use");
+    end
+    irq_step_kind = kind;
+    irq_step_bits = bits;
+    irq_step_parity = parity;
+    irq_step_what = what;
+    irq_step_busy = 1'b1;
+    wait (!irq_step_busy);
+  endtask
+
+  task automatic irq_enable_step(input logic [1:0] bits, input string what);
+    irq_step(STEP_ENABLE, 32'(bits), 0, what);
+  endtask
+
+  task automatic irq_control_step(input logic [31:0] bits, input string what);
+    irq_step(STEP_CONTROL, bits, 0, what);
+  endtask
+
+  task automatic irq_frame_error(input int parity, input string what);
+    irq_step(STEP_FRAME, '0, parity, what);
+  endtask
+
+  task automatic irq_take_match(input int parity, input string what);
+    irq_step(STEP_MATCH, '0, parity, what);
+  endtask
+
+  // Enable the interrupt for the whole run, so that the model checks it against DONE and ERROR
+  task automatic enable_interrupt(input logic [1:0] bits);
+    progress($sformatf("INT_ENABLE set to %02b", bits));
+    write_int_enable(REG_INT_ENABLE, 32'(bits), 4'b0001, "INT_ENABLE for the run");
+  endtask
+
+  bit irq_run_busy = 1'b0;
+  string irq_run_what = "";
+
+  always begin
+    wait (irq_run_busy);
+    irq_run_to_match_body(irq_run_what);
+    irq_run_busy = 1'b0;
+  end
+
+  task automatic irq_run_to_match(input string what);
+    irq_run_what = what;
+    irq_run_busy = 1'b1;
+    wait (!irq_run_busy);
+  endtask
+
+  // Register fields, strobe and address bits, with no source set
+  task automatic irq_register_fields();
+    progress("INT_ENABLE fields, wstrb[0] and address bits");
+    write_int_enable(REG_INT_ENABLE, 32'hFFFF_FFFF, 4'hF, "all ones");
+    check_int_enable(REG_INT_ENABLE, 32'h3, "bits 31:2 after a write of all ones");
+    for (int low = 1; low < 4; low++) begin
+      check_int_enable(REG_INT_ENABLE + 8'(low), 32'h3, "read with address bits 1:0 set");
+    end
+    write_int_enable(REG_INT_ENABLE, 32'h0, 4'b1110, "wstrb[0] at 0");
+    check_int_enable(REG_INT_ENABLE, 32'h3, "after a write with wstrb[0] at 0");
+    write_int_enable(REG_INT_ENABLE + 8'h2, 32'hFFFF_FFFE, 4'b0001, "write with address bits 1:0 set");
+    check_int_enable(REG_INT_ENABLE, 32'h2, "after a write with address bits 1:0 set");
+    write_int_enable(REG_INT_ENABLE, 32'h0, 4'b0001, "clear");
+    check_int_enable(REG_INT_ENABLE, 32'h0, "after a write of 0");
+  endtask
+
+  // Read INT_ENABLE beside a write to it, in each of several cycles, with DONE at 1 so that
+  // axil_irq follows bit 0
+  task automatic irq_read_beside_write();
+    logic [1:0] values [8];
+    logic [31:0] data;
+    logic [1:0] response;
+    logic [1:0] read_response;
+    bit dropped;
+    bit read_dropped;
+    int old_seen;
+    int new_seen;
+    values = '{2'b01, 2'b10, 2'b10, 2'b01, 2'b00, 2'b11, 2'b11, 2'b00};
+    old_seen = 0;
+    new_seen = 0;
+    progress("INT_ENABLE read beside a write to it");
+    for (int pair = 0; pair < 4; pair++) begin
+      for (int offset = 0; offset < 10; offset++) begin
+        write_int_enable(REG_INT_ENABLE, 32'(values[2 * pair]), 4'b0001, "old value");
+        fork
+          axi_write(REG_INT_ENABLE, 32'hFFFF_FFFC | 32'(values[2 * pair + 1]), 4'b0001, response, dropped);
+          begin
+            wait_cycles(offset);
+            axi_read(REG_INT_ENABLE, data, read_response, read_dropped);
+          end
+        join
+        if (dropped || read_dropped || response !== OKAY || read_response !== OKAY) begin
+          fail($sformatf("INT_ENABLE write and read %0d cycles apart answered %b and %b", offset, response, read_response));
+        end else if (data === 32'(values[2 * pair])) begin
+          old_seen++;
+        end else if (data === 32'(values[2 * pair + 1])) begin
+          new_seen++;
+        end else begin
+          fail($sformatf("INT_ENABLE read %0d cycles after a write of %02b over %02b gives %08h", offset,
+                         values[2 * pair + 1], values[2 * pair], data));
+        end
+      end
+    end
+    progress($sformatf("%0d reads gave the old value and %0d the new one", old_seen, new_seen));
+    if (old_seen == 0 || new_seen == 0) begin
+      fail("bench error: the reads never fell on both sides of the write");
+    end
+    write_int_enable(REG_INT_ENABLE, 32'h1, 4'b0001, "INT_ENABLE.DONE");
+  endtask
+
+  // CLEAR_DONE against the match beat, with DONE set from five core cycles before the edge that
+  // raises the response to one cycle after it. The response rule puts the clear at one of the two
+  // cycles before that edge, so DONE set in the last of them, or later, must survive.
+  task automatic irq_clear_race();
+    logic [31:0] status;
+    logic [1:0] response;
+    bit dropped;
+    longint path;
+    longint taken_edge;
+    longint response_update;
+    longint done_edge;
+    longint rise_update;
+    bit expected_done;
+    string what;
+    path = -1;
+    for (int step = -5; step <= 1; step++) begin
+      what = $sformatf("CLEAR_DONE with DONE set %0d core cycles from the response", step);
+      irq_run_to_match(what);
+
+      // Time a CLEAR_DONE write from its transfer to its response, with DONE at 0
+      if (path < 0) begin
+        irq_mark();
+        write_control(CMD_CLEAR_DONE, 4'b0001, OKAY, "CLEAR_DONE with DONE at 0");
+        path = irq_response_edge - ((irq_address_edge > irq_data_edge) ? irq_address_edge : irq_data_edge);
+        progress($sformatf("CLEAR_DONE answered %0d core cycles after its transfer", path));
+        wait_cycles(8);
+      end
+
+      // Take the match beat so that DONE is set step cycles from the response edge
+      irq_model_paused = 1'b1;
+      irq_mark();
+      fork
+        axi_write(REG_CONTROL, CMD_CLEAR_DONE, 4'b0001, response, dropped);
+        begin
+          wait (irq_address_edge >= 0 && irq_data_edge >= 0);
+          taken_edge = (irq_address_edge > irq_data_edge) ? irq_address_edge : irq_data_edge;
+          take_match_at(taken_edge + path - 3 + step);
+        end
+      join
+      wait_cycles(12);
+      read_register(REG_STATUS, status);
+      response_update = irq_response_edge - 2;
+      done_edge = match_accept_edge + 1;
+      if (dropped || response !== OKAY) begin
+        fail($sformatf("%s: answered %b", what, response));
+      end
+      if (irq_response_edge - taken_edge != path || done_edge - response_update != step) begin
+        fail($sformatf("bench error: %s: response at %0d, transfer at %0d, DONE set at %0d", what, irq_response_edge,
+                       taken_edge, done_edge));
+      end
+
+      // DONE set two cycles before the response edge meets the clear in its own cycle or after it
+      expected_done = (step == -2) ? status[1] : (step >= -1);
+      progress($sformatf("%s: DONE %b, MATCH %b, axil_irq changed %0d times", what, status[1], status[2], irq_changes));
+      if (status[1] !== expected_done) begin
+        fail($sformatf("%s: DONE is %b, expected %b", what, status[1], expected_done));
+      end
+      if (status[2] !== (status[1] & case_expect[1][0])) begin
+        fail($sformatf("%s: MATCH is %b with DONE %b", what, status[2], status[1]));
+      end
+
+      // axil_irq rises at the first axi_clk edge after DONE, and falls with the response if the
+      // clear came after DONE
+      rise_update = done_edge + 1 + (done_edge + 1) % 2;
+      if (status[1]) begin
+        if (irq_changes != 1 || irq_change_edge != rise_update + 2) begin
+          fail($sformatf("%s: axil_irq changed %0d times, first at edge %0d, expected one rise at %0d", what, irq_changes,
+                         irq_change_edge, rise_update + 2));
+        end
+      end else if (rise_update <= response_update - 2) begin
+        if (irq_changes != 2 || irq_change_edge != rise_update + 2 || irq_last_change_edge != irq_response_edge) begin
+          fail($sformatf("%s: axil_irq changed %0d times, at edges %0d and %0d, expected a rise at %0d and a fall at %0d",
+                         what, irq_changes, irq_change_edge, irq_last_change_edge, rise_update + 2, irq_response_edge));
+        end else begin
+          note_latency(IRQ_CLEAR, what, (irq_last_change_edge - irq_response_edge) / 2);
+        end
+      end else begin
+        expect_irq_still(what);
+      end
+      model_done = status[1];
+      model_match = status[2];
+      irq_model_paused = 1'b0;
+    end
+  endtask
+
+  // Reset the register file alone with axil_irq high, then offer an INT_ENABLE write before the
+  // ports open after a second reset
+  task automatic irq_register_reset();
+    logic [31:0] status;
+    progress("register-file reset alone, with DONE and axil_irq at 1");
+    wait_cycles(4);
+    irq_mark();
+    axi_reset(AXI_RESET_CYCLES);
+    wait_cycles(12);
+    if (expect_irq_change("register-file reset", 1'b0) && irq_change_edge != axi_reset_low_edge + 6) begin
+      fail($sformatf("register-file reset from edge %0d: axil_irq seen low from edge %0d, expected %0d", axi_reset_low_edge,
+                     irq_change_edge, axi_reset_low_edge + 6));
+    end
+    irq_mark();
+    wait_cycles(40);
+    check_int_enable(REG_INT_ENABLE, 32'h0, "after a register-file reset");
+    read_register(REG_STATUS, status);
+    if (status[1] !== 1'b1) begin
+      fail("DONE lost in a register-file reset");
+    end
+    check_status("DONE kept through a register-file reset");
+    expect_irq_still("register-file reset, until INT_ENABLE is written");
+
+    progress("INT_ENABLE written in the first cycle after a register-file reset");
+    irq_mark();
+    axi_reset(AXI_RESET_CYCLES);
+    write_int_enable(REG_INT_ENABLE, 32'h1, 4'b0001, "first write after a register-file reset");
+    wait_cycles(12);
+    if (expect_irq_change("INT_ENABLE.DONE set after a register-file reset", 1'b1)) begin
+      note_latency(IRQ_ENABLE, "INT_ENABLE.DONE set after a register-file reset", (irq_change_edge - irq_response_edge) / 2);
+    end
+  endtask
+
+  // Reset the register file in each cycle of an INT_ENABLE write. Either way INT_ENABLE is 0 after it.
+  task automatic irq_reset_meets_write();
+    logic [1:0] response;
+    bit dropped;
+    int answered;
+    answered = 0;
+    progress("register-file reset in each cycle of an INT_ENABLE write");
+    for (int delay = 0; delay < 16; delay += 2) begin
+      fork
+        axi_write(REG_INT_ENABLE, 32'h3, 4'b0001, response, dropped);
+        begin
+          wait_cycles(delay);
+          axi_reset(AXI_RESET_CYCLES);
+        end
+      join
+      if (!dropped) begin
+        answered++;
+        if (response !== OKAY) begin
+          fail($sformatf("INT_ENABLE write %0d cycles before a register-file reset answered %b", delay, response));
+        end
+      end
+      wait_cycles(12);
+      if (axil_irq !== 1'b0) begin
+        fail($sformatf("axil_irq high after a register-file reset %0d cycles into an INT_ENABLE write", delay));
+      end
+      check_int_enable(REG_INT_ENABLE, 32'h0, $sformatf("register-file reset %0d cycles into a write", delay));
+    end
+    progress($sformatf("%0d of 8 INT_ENABLE writes answered before the reset", answered));
+    if (answered == 0 || answered == 8) begin
+      fail("bench error: the reset never split an INT_ENABLE write");
+    end
+  endtask
+
+  // Reset the core alone from an edge of the given parity; axil_irq falls at the first axi_clk edge
+  // after the edge that clears DONE and ERROR
+  task automatic irq_core_reset(input int parity, input string what);
+    logic [1:0] enable;
+    longint fall_update;
+    enable = model_int_enable;
+    wait_cycles(4);
+    while (kem_tb_pkg::core_edge % 2 == longint'(parity)) begin
+      @(negedge core_clk);
+    end
+    irq_mark();
+    core_reset(CORE_RESET_CYCLES);
+    wait_cycles(12);
+    fall_update = core_reset_low_edge + 3 + (core_reset_low_edge + 3) % 2;
+    if (core_reset_low_edge % 2 != longint'(parity)) begin
+      fail($sformatf("bench error: %s: core reset from edge %0d", what, core_reset_low_edge));
+    end
+    if (expect_irq_change(what, 1'b0) && irq_change_edge != fall_update + 2) begin
+      fail($sformatf("%s: core reset from edge %0d, axil_irq seen low from edge %0d, expected %0d", what, core_reset_low_edge,
+                     irq_change_edge, fall_update + 2));
+    end
+    check_int_enable(REG_INT_ENABLE, 32'(enable), {what, ": INT_ENABLE kept"});
+    check_status({what, ": DONE and ERROR cleared"});
+  endtask
+
+  task automatic test_irq();
+    longint first_edge;
+    read_case("honest_0");
+    progress("axil_irq and INT_ENABLE after reset");
+    if (axil_irq !== 1'b0) begin
+      fail($sformatf("axil_irq is %b after reset", axil_irq));
+    end
+    check_int_enable(REG_INT_ENABLE, 32'h0, "after reset");
+    irq_register_fields();
+    load_key();
+    load_ciphertext(first_edge);
+
+    // DONE raises axil_irq, with the match beat taken at an even edge
+    irq_enable_step(2'b01, "INT_ENABLE.DONE set with DONE at 0");
+    irq_run_to_match("decapsulation 1");
+    irq_take_match(0, "DONE set after a match beat at an even edge");
+    check_status("DONE with INT_ENABLE.DONE");
+    irq_read_beside_write();
+
+    // Enable bits against DONE
+    irq_enable_step(2'b00, "INT_ENABLE cleared with DONE at 1");
+    irq_enable_step(2'b10, "INT_ENABLE.ERROR alone with DONE at 1");
+    irq_enable_step(2'b01, "INT_ENABLE.DONE set with DONE already 1");
+    irq_control_step(CMD_CLEAR_DONE, "CLEAR_DONE of the only source");
+
+    // LOAD_FRAME from a beat at an even and an odd edge
+    irq_enable_step(2'b10, "INT_ENABLE.ERROR with ERROR at 0");
+    irq_frame_error(0, "LOAD_FRAME after a load beat at an even edge");
+    irq_control_step(CMD_CLEAR_ERROR, "CLEAR_ERROR of the only source");
+    irq_frame_error(1, "LOAD_FRAME after a load beat at an odd edge");
+    irq_enable_step(2'b01, "INT_ENABLE.DONE alone with ERROR at 1");
+    irq_enable_step(2'b10, "INT_ENABLE.ERROR set with ERROR already 1");
+    irq_enable_step(2'b01, "INT_ENABLE.DONE alone again");
+
+    // DONE with the match beat taken at an odd edge, ERROR set but not enabled
+    irq_run_to_match("decapsulation 2");
+    irq_take_match(1, "DONE set after a match beat at an odd edge");
+    check_status("DONE and LOAD_FRAME");
+
+    // DONE and ERROR both enabled, cleared one after the other, in both orders
+    irq_enable_step(2'b11, "both enable bits with DONE and ERROR at 1");
+    irq_control_step(CMD_CLEAR_DONE, "CLEAR_DONE while ERROR holds axil_irq");
+    irq_control_step(CMD_CLEAR_ERROR, "CLEAR_ERROR of the last source");
+    irq_frame_error(0, "LOAD_FRAME with both enable bits");
+    irq_run_to_match("decapsulation 3");
+    irq_take_match(0, "DONE set while ERROR holds axil_irq");
+    irq_control_step(CMD_CLEAR_ERROR, "CLEAR_ERROR while DONE holds axil_irq");
+    irq_frame_error(1, "LOAD_FRAME with DONE already 1");
+    irq_control_step(CMD_CLEAR_DONE | CMD_CLEAR_ERROR, "CLEAR_DONE and CLEAR_ERROR in one write");
+    check_status("DONE and ERROR cleared together");
+
+    // CLEAR_DONE meets the match beat, and START clears DONE after each DONE that survives
+    irq_enable_step(2'b01, "INT_ENABLE.DONE alone");
+    irq_clear_race();
+    check_status("after the CLEAR_DONE sweep");
+
+    // Register-file reset alone
+    irq_register_reset();
+    irq_reset_meets_write();
+
+    // Core reset alone, from both phases of axi_clk
+    irq_enable_step(2'b11, "both enable bits with DONE at 1");
+    irq_frame_error(1, "LOAD_FRAME with DONE already 1");
+    irq_core_reset(1, "core reset from an odd edge");
+    irq_frame_error(1, "LOAD_FRAME after a core reset");
+    irq_core_reset(0, "core reset from an even edge");
+
+    // INT_ENABLE takes writes while the core is in reset
+    progress("INT_ENABLE written during a long core reset");
+    fork
+      core_reset(60);
+      begin
+        wait_cycles(10);
+        write_int_enable(REG_INT_ENABLE, 32'h2, 4'b0001, "write during a core reset");
+        check_int_enable(REG_INT_ENABLE, 32'h2, "written during a core reset");
+        write_control(CMD_CLEAR_ERROR, 4'b0001, SLVERR, "CLEAR_ERROR during a core reset");
+      end
+    join
+    wait_cycles(8);
+    check_int_enable(REG_INT_ENABLE, 32'h2, "after the long core reset");
+    irq_frame_error(0, "LOAD_FRAME after the long core reset");
+    irq_control_step(CMD_CLEAR_ERROR, "CLEAR_ERROR after the long core reset");
+
+    // Figures
+    if (irq_figure[IRQ_SET] == IRQ_UNMEASURED || irq_figure[IRQ_CLEAR] == IRQ_UNMEASURED || irq_figure[IRQ_ENABLE] == IRQ_UNMEASURED) begin
+      fail("an interrupt latency was not measured");
+    end else begin
+      $display("FIGURE irq_set_cycles %0d", irq_figure[IRQ_SET]);
+      $display("FIGURE irq_clear_cycles %0d", irq_figure[IRQ_CLEAR]);
+      $display("FIGURE irq_enable_cycles %0d", irq_figure[IRQ_ENABLE]);
+    end
+  endtask
+
   // Main
 
   initial begin
@@ -3309,9 +4075,14 @@
       "resets": test_resets();
       "phases": test_phases();
       "csr": test_csr();
+      "irq": test_irq();
       default: fail($sformatf("unknown test %s", test));
     endcase
     wait_cycles(20);
+    progress($sformatf("axil_irq compared with the model at %0d axi_clk edges", irq_compared));
+    if (irq_compared == 0) begin
+      fail("axil_irq was never compared with the model");
+    end
     if (failures == 0) begin
       $display("[%s] edge %0d: all checks passed", test_name, kem_tb_pkg::core_edge);
       $display("BENCH PASS");
