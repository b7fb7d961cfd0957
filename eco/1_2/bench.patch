diff -ru a/tb/tiber_kem_tb.sv b/tb/tiber_kem_tb.sv
--- a/tb/tiber_kem_tb.sv
+++ b/tb/tiber_kem_tb.sv
@@ -2202,18 +2202,20 @@
   // Interrupt model
 
   // The bench follows INT_ENABLE through the write responses at the port, exactly, and takes
-  // DONE and ERROR from its own model. That model moves at the port events, a few cycles from
-  // the registers, and learns a CONTROL write's clear only after its response, so axil_irq is
-  // compared where each enabled source has held still for IRQ_SETTLE core cycles.
+  // DONE, ERROR and WAIT_INDEX from its own model. That model moves at the port events, a few
+  // cycles from the registers, and learns a CONTROL write's clear only after its response, so
+  // axil_irq is compared where each enabled source has held still for IRQ_SETTLE core cycles.
   localparam int IRQ_SETTLE = 24;
 
   // Interrupt latencies, in axi_clk cycles
   localparam int IRQ_SET = 0;
   localparam int IRQ_CLEAR = 1;
   localparam int IRQ_ENABLE = 2;
+  localparam int IRQ_WAIT_SET = 3;
+  localparam int IRQ_WAIT_CLEAR = 4;
   localparam int IRQ_UNMEASURED = -100;
 
-  logic [1:0] model_int_enable = '0;
+  logic [2:0] model_int_enable = '0;
   bit irq_checks_on = 1'b0;
   bit irq_model_paused = 1'b0;
   logic irq_axi_reset_1 = 1'b1;
@@ -2225,6 +2227,8 @@
   bit irq_error_source = 1'b0;
   longint irq_done_steady_edge = 0;
   longint irq_error_steady_edge = 0;
+  bit irq_wait_source = 1'b0;
+  longint irq_wait_steady_edge = 0;
   bit irq_expected = 1'b0;
   bit irq_expected_known = 1'b0;
   logic irq_level = 1'b0;
@@ -2241,12 +2245,13 @@
   int irq_changes = 0;
   longint irq_change_edge = -1;
   longint irq_last_change_edge = -1;
+  longint irq_change_edges [$];
   longint irq_response_edge = -1;
   longint irq_address_edge = -1;
   longint irq_data_edge = -1;
   longint axi_reset_low_edge = -1;
   longint core_reset_low_edge = -1;
-  int irq_figure [3] = '{IRQ_UNMEASURED, IRQ_UNMEASURED, IRQ_UNMEASURED};
+  int irq_figure [5] = '{IRQ_UNMEASURED, IRQ_UNMEASURED, IRQ_UNMEASURED, IRQ_UNMEASURED, IRQ_UNMEASURED};
 
   // Follow the interrupt at every core_clk edge, after the core model
   function automatic void irq_monitor(longint edge_number);
@@ -2269,8 +2274,12 @@
     if (sources_move || (model_error != '0) != irq_error_source) begin
       irq_error_steady_edge = edge_number + IRQ_SETTLE;
     end
+    if (sources_move || (model_phase == PHASE_WAIT) != irq_wait_source) begin
+      irq_wait_steady_edge = edge_number + IRQ_SETTLE;
+    end
     irq_done_source = model_done;
     irq_error_source = (model_error != '0);
+    irq_wait_source = (model_phase == PHASE_WAIT);
     if (edge_number % 2 != 0) begin
       return;
     end
@@ -2293,8 +2302,8 @@
       end else if (irq_in_reset && axil_irq !== 1'b0) begin
         fail("axil_irq high while the register-file reset is in effect");
       end else if (!irq_in_reset && irq_expected_known && axil_irq !== irq_expected) begin
-        fail($sformatf("axil_irq is %b, expected %b (INT_ENABLE %02b, DONE %0d, ERROR %04b)", axil_irq, irq_expected,
-                       model_int_enable, model_done, model_error));
+        fail($sformatf("axil_irq is %b, expected %b (INT_ENABLE %03b, DONE %0d, ERROR %04b, WAIT_INDEX %0d)", axil_irq,
+                       irq_expected, model_int_enable, model_done, model_error, irq_wait_source));
       end
       if (irq_in_reset || irq_expected_known) begin
         irq_compared++;
@@ -2305,6 +2314,7 @@
           irq_change_edge = edge_number;
         end
         irq_last_change_edge = edge_number;
+        irq_change_edges.push_back(edge_number);
       end
     end
     irq_level = axil_irq;
@@ -2330,7 +2340,7 @@
           irq_response_edge = edge_number;
         end
         if (irq_write_address[7:2] == REG_INT_ENABLE[7:2] && irq_write_strobe[0] && axil_bresp === OKAY) begin
-          model_int_enable = irq_write_data[1:0];
+          model_int_enable = irq_write_data[2:0];
         end
       end
       irq_response_waiting = (axil_bvalid === 1'b1) && !axil_bready;
@@ -2341,9 +2351,11 @@
       irq_expected = 1'b0;
       irq_expected_known = 1'b1;
     end else begin
-      irq_expected = (irq_done_source && model_int_enable[0]) || (irq_error_source && model_int_enable[1]);
+      irq_expected = (irq_done_source && model_int_enable[0]) || (irq_error_source && model_int_enable[1]) ||
+                     (irq_wait_source && model_int_enable[2]);
       irq_expected_known = (!model_int_enable[0] || edge_number >= irq_done_steady_edge) &&
-                           (!model_int_enable[1] || edge_number >= irq_error_steady_edge);
+                           (!model_int_enable[1] || edge_number >= irq_error_steady_edge) &&
+                           (!model_int_enable[2] || edge_number >= irq_wait_steady_edge);
     end
     irq_axi_reset_3 = irq_axi_reset_2;
     irq_axi_reset_2 = irq_axi_reset_1;
@@ -3308,7 +3320,7 @@
     if (status !== data) begin
       fail($sformatf("CYCLES changed from %0d to %0d by a write", data, status));
     end
-    check_int_enable(REG_INT_ENABLE, 32'h3, "after writes of all ones");
+    check_int_enable(REG_INT_ENABLE, 32'h7, "after writes of all ones");
     check_status("after writes to other registers");
 
     // CONTROL with wstrb[0] clear is ignored
@@ -3453,8 +3465,8 @@
 
   // Interrupt
 
-  function automatic logic irq_from_model(logic [1:0] enable);
-    return (model_done && enable[0]) || (model_error != '0 && enable[1]);
+  function automatic logic irq_from_model(logic [2:0] enable);
+    return (model_done && enable[0]) || (model_error != '0 && enable[1]) || (model_phase == PHASE_WAIT && enable[2]);
   endfunction
 
   function automatic void irq_mark();
@@ -3462,6 +3474,7 @@
     irq_changes = 0;
     irq_change_edge = -1;
     irq_last_change_edge = -1;
+    irq_change_edges.delete();
     irq_response_edge = -1;
     irq_address_edge = -1;
     irq_data_edge = -1;
@@ -3686,7 +3699,7 @@
     wait (!irq_step_busy);
   endtask
 
-  task automatic irq_enable_step(input logic [1:0] bits, input string what);
+  task automatic irq_enable_step(input logic [2:0] bits, input string what);
     irq_step(STEP_ENABLE, 32'(bits), 0, what);
   endtask
 
@@ -3727,13 +3740,13 @@
   task automatic irq_register_fields();
     progress("INT_ENABLE fields, wstrb[0] and address bits");
     write_int_enable(REG_INT_ENABLE, 32'hFFFF_FFFF, 4'hF, "all ones");
-    check_int_enable(REG_INT_ENABLE, 32'h3, "bits 31:2 after a write of all ones");
+    check_int_enable(REG_INT_ENABLE, 32'h7, "bits 31:3 after a write of all ones");
     for (int low = 1; low < 4; low++) begin
-      check_int_enable(REG_INT_ENABLE + 8'(low), 32'h3, "read with address bits 1:0 set");
+      check_int_enable(REG_INT_ENABLE + 8'(low), 32'h7, "read with address bits 1:0 set");
     end
     write_int_enable(REG_INT_ENABLE, 32'h0, 4'b1110, "wstrb[0] at 0");
-    check_int_enable(REG_INT_ENABLE, 32'h3, "after a write with wstrb[0] at 0");
-    write_int_enable(REG_INT_ENABLE + 8'h2, 32'hFFFF_FFFE, 4'b0001, "write with address bits 1:0 set");
+    check_int_enable(REG_INT_ENABLE, 32'h7, "after a write with wstrb[0] at 0");
+    write_int_enable(REG_INT_ENABLE + 8'h2, 32'hFFFF_FFFA, 4'b0001, "write with address bits 1:0 set");
     check_int_enable(REG_INT_ENABLE, 32'h2, "after a write with address bits 1:0 set");
     write_int_enable(REG_INT_ENABLE, 32'h0, 4'b0001, "clear");
     check_int_enable(REG_INT_ENABLE, 32'h0, "after a write of 0");
@@ -3758,7 +3771,7 @@
       for (int offset = 0; offset < 10; offset++) begin
         write_int_enable(REG_INT_ENABLE, 32'(values[2 * pair]), 4'b0001, "old value");
         fork
-          axi_write(REG_INT_ENABLE, 32'hFFFF_FFFC | 32'(values[2 * pair + 1]), 4'b0001, response, dropped);
+          axi_write(REG_INT_ENABLE, 32'hFFFF_FFF8 | 32'(values[2 * pair + 1]), 4'b0001, response, dropped);
           begin
             wait_cycles(offset);
             axi_read(REG_INT_ENABLE, data, read_response, read_dropped);
@@ -3935,9 +3948,9 @@
   endtask
 
   // Reset the core alone from an edge of the given parity; axil_irq falls at the first axi_clk edge
-  // after the edge that clears DONE and ERROR
+  // after the edge that clears DONE, ERROR and WAIT_INDEX
   task automatic irq_core_reset(input int parity, input string what);
-    logic [1:0] enable;
+    logic [2:0] enable;
     longint fall_update;
     enable = model_int_enable;
     wait_cycles(4);
@@ -4052,6 +4065,359 @@
     end
   endtask
 
+  // WAIT_INDEX interrupt
+
+  // First axi_clk edge after a core_clk edge
+  function automatic longint next_axi_edge(longint edge_number);
+    return edge_number + 2 - (edge_number % 2);
+  endfunction
+
+  // Record a change that a source moving at source_edge caused, seen by the bench at seen_edge
+  function automatic void note_source(int figure, string what, longint source_edge, longint seen_edge);
+    note_latency(figure, what, (seen_edge - 2 - (source_edge - (source_edge % 2))) / 2);
+  endfunction
+
+  // Compare the changes of axil_irq since the last mark with the edges where the bench must see them
+  function automatic bit expect_irq_edges(string what, longint expected [$]);
+    string seen;
+    bit same;
+    seen = "";
+    foreach (irq_change_edges[i]) begin
+      seen = {seen, $sformatf(" %0d", irq_change_edges[i])};
+    end
+    same = (irq_change_edges.size() == expected.size());
+    foreach (expected[i]) begin
+      if (same && irq_change_edges[i] != expected[i]) begin
+        same = 1'b0;
+      end
+    end
+    if (!same) begin
+      fail($sformatf("%s: axil_irq changed from %b at edges%s, expected %0d changes from edge %0d", what, irq_mark_level,
+                     seen, expected.size(), (expected.size() > 0) ? expected[0] : -1));
+    end
+    return same;
+  endfunction
+
+  // Print the verdict of one case
+  function automatic void case_verdict(string what, int failures_before);
+    if (failures == failures_before) begin
+      progress($sformatf("%s: checks passed", what));
+    end else begin
+      progress($sformatf("%s: %0d checks failed", what, failures - failures_before));
+    end
+  endfunction
+
+  // Wait until the match beat of the running decapsulation has been taken
+  task automatic wait_for_idle_phase(input string what);
+    int waited;
+    waited = 0;
+    while (model_phase != PHASE_IDLE && waited < MESSAGE_TIMEOUT + MATCH_TIMEOUT) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    if (model_phase != PHASE_IDLE) begin
+      fail($sformatf("%s: no match beat", what));
+    end else if (match_data[0] !== case_expect[1][0]) begin
+      fail($sformatf("%s: match is %0d, expected %0d", what, match_data[0], case_expect[1][0]));
+    end
+  endtask
+
+  // Start a decapsulation and wait until the m' beat has been taken
+  task automatic start_to_wait(input string what);
+    result_ready_mode = 0;
+    write_control(CMD_START, 4'b0001, OKAY, {what, ": START"});
+    wait_for_wait_phase();
+    wait_cycles(12);
+  endtask
+
+  // Offer the last beat of e at the given edge, which ends WAIT at the edge after it
+  task automatic send_last_index_at(input longint edge_number);
+    while (kem_tb_pkg::core_edge < edge_number) begin
+      @(negedge core_clk);
+    end
+    idx_tvalid = 1'b1;
+    idx_tdata = case_e[R_BEATS - 1];
+    idx_tdest = 2'd2;
+    idx_tlast = 1'b1;
+    @(posedge core_clk);
+    if (idx_tready !== 1'b1 || kem_tb_pkg::core_edge != edge_number) begin
+      fail($sformatf("bench error: last index beat not taken at edge %0d", edge_number));
+    end
+    @(negedge core_clk);
+    idx_tvalid = 1'b0;
+  endtask
+
+  // Bit 2 of INT_ENABLE and the bits above it
+  task automatic irq_wait_fields();
+    string what;
+    int failures_before;
+    what = "INT_ENABLE.WAIT_INDEX read back";
+    failures_before = failures;
+    progress(what);
+    check_int_enable(REG_INT_ENABLE, 32'h0, "after reset");
+    write_int_enable(REG_INT_ENABLE, 32'hFFFF_FFFF, 4'hF, "all ones");
+    check_int_enable(REG_INT_ENABLE, 32'h7, "bits 31:3 after a write of all ones");
+    for (int low = 1; low < 4; low++) begin
+      check_int_enable(REG_INT_ENABLE + 8'(low), 32'h7, "read with address bits 1:0 set");
+    end
+    write_int_enable(REG_INT_ENABLE, 32'hFFFF_FFFB, 4'b0001, "bit 2 cleared");
+    check_int_enable(REG_INT_ENABLE, 32'h3, "after a write with bit 2 at 0");
+    write_int_enable(REG_INT_ENABLE, 32'h4, 4'b0001, "bit 2 alone");
+    check_int_enable(REG_INT_ENABLE, 32'h4, "after a write of bit 2 alone");
+    write_int_enable(REG_INT_ENABLE, 32'h0, 4'b1110, "wstrb[0] at 0");
+    check_int_enable(REG_INT_ENABLE, 32'h4, "after a write with wstrb[0] at 0");
+    write_int_enable(REG_INT_ENABLE, 32'hFFFF_FFF8, 4'b0001, "bits 31:3 alone");
+    check_int_enable(REG_INT_ENABLE, 32'h0, "after a write of bits 31:3 alone");
+    case_verdict(what, failures_before);
+  endtask
+
+  // DONE and WAIT_INDEX enabled over a whole decapsulation: axil_irq rises for WAIT, falls with
+  // the last index vector and rises again for DONE
+  task automatic irq_wait_whole_run();
+    longint expected [$];
+    longint wait_set_edge;
+    longint wait_clear_edge;
+    longint done_edge;
+    string what;
+    int failures_before;
+    what = "DONE and WAIT_INDEX enabled over a decapsulation";
+    failures_before = failures;
+    progress(what);
+    irq_enable_step(3'b101, "INT_ENABLE.DONE and WAIT_INDEX with no source set");
+    irq_mark();
+    start_to_wait(what);
+    plan_case_indices();
+    send_index_plan(4);
+    wait_for_idle_phase(what);
+    wait_cycles(12);
+
+    // WAIT_INDEX is set at the edge after the m' beat and cleared at the edge after the last index beat
+    wait_set_edge = message_accept_edge + 1;
+    wait_clear_edge = wait_end_edge + 1;
+    done_edge = match_accept_edge + 1;
+    expected.push_back(next_axi_edge(wait_set_edge) + 2);
+    expected.push_back(next_axi_edge(wait_clear_edge) + 2);
+    expected.push_back(next_axi_edge(done_edge) + 2);
+    if (expect_irq_edges(what, expected)) begin
+      note_source(IRQ_WAIT_SET, {what, ": WAIT_INDEX set"}, wait_set_edge, irq_change_edges[0]);
+      note_source(IRQ_WAIT_CLEAR, {what, ": WAIT_INDEX cleared"}, wait_clear_edge, irq_change_edges[1]);
+      note_source(IRQ_SET, {what, ": DONE set"}, done_edge, irq_change_edges[2]);
+    end
+    check_status({what, ": DONE"});
+    irq_control_step(CMD_CLEAR_DONE, "CLEAR_DONE after the decapsulation");
+    case_verdict(what, failures_before);
+  endtask
+
+  // Bit 2 written while WAIT_INDEX is already 1
+  task automatic irq_wait_enable_in_wait();
+    longint expected [$];
+    string what;
+    int failures_before;
+    what = "INT_ENABLE.WAIT_INDEX written in WAIT";
+    failures_before = failures;
+    progress(what);
+    irq_enable_step(3'b001, "INT_ENABLE.DONE alone before START");
+    irq_mark();
+    start_to_wait(what);
+    expect_irq_still({what, ": WAIT with bit 2 at 0"});
+    irq_enable_step(3'b101, "INT_ENABLE.WAIT_INDEX set with WAIT_INDEX already 1");
+    irq_enable_step(3'b001, "INT_ENABLE.WAIT_INDEX cleared in WAIT");
+    irq_enable_step(3'b110, "INT_ENABLE.WAIT_INDEX and ERROR set in WAIT");
+    check_int_enable(REG_INT_ENABLE, 32'h6, {what, ": read back in WAIT"});
+    check_status({what, ": WAIT_INDEX"});
+
+    // The last index vector clears the only enabled source
+    irq_mark();
+    plan_case_indices();
+    send_index_plan(4);
+    wait_for_idle_phase(what);
+    wait_cycles(12);
+    expected.delete();
+    expected.push_back(next_axi_edge(wait_end_edge + 1) + 2);
+    if (expect_irq_edges({what, ": last index vector"}, expected)) begin
+      note_source(IRQ_WAIT_CLEAR, {what, ": WAIT_INDEX cleared"}, wait_end_edge + 1, irq_change_edges[0]);
+    end
+    irq_control_step(CMD_CLEAR_DONE, "CLEAR_DONE with DONE not enabled");
+    case_verdict(what, failures_before);
+  endtask
+
+  // An INT_ENABLE write that clears bit 2 against the last index beat. WAIT_INDEX falls from two
+  // core cycles before the edge that raises the response to three after it, and axil_irq falls
+  // once, at the first axi_clk edge after the earlier of the two.
+  task automatic irq_wait_race();
+    logic [1:0] response;
+    bit dropped;
+    longint path;
+    longint taken_edge;
+    longint target;
+    longint response_update;
+    longint wait_fall;
+    longint first_cause;
+    longint expected [$];
+    string what;
+    int failures_before;
+    failures_before = failures;
+    progress("WAIT_INDEX cleared against an INT_ENABLE write that clears bit 2");
+
+    // Time an INT_ENABLE write from its transfer to its response, with no source set
+    irq_mark();
+    write_int_enable(REG_INT_ENABLE, 32'h4, 4'b0001, "INT_ENABLE.WAIT_INDEX with no source set");
+    path = irq_response_edge - ((irq_address_edge > irq_data_edge) ? irq_address_edge : irq_data_edge);
+    progress($sformatf("INT_ENABLE answered %0d core cycles after its transfer", path));
+    wait_cycles(8);
+
+    for (int step = -2; step <= 3; step++) begin
+      what = $sformatf("INT_ENABLE write clearing bit 2 with WAIT_INDEX cleared %0d core cycles from the response", step);
+      write_int_enable(REG_INT_ENABLE, 32'h4, 4'b0001, "INT_ENABLE.WAIT_INDEX before START");
+      start_to_wait(what);
+      if (axil_irq !== 1'b1) begin
+        fail($sformatf("%s: axil_irq is %b in WAIT", what, axil_irq));
+      end
+
+      // Send all but the last beat of e
+      index_plan.delete();
+      plan_index(0, case_r1, 0, R_BEATS, R_BEATS - 1);
+      plan_index(1, case_r2, 0, R_BEATS, R_BEATS - 1);
+      plan_index(2, case_e, 0, R_BEATS - 1, -1);
+      send_index_plan(4);
+
+      // Place the last beat so that WAIT_INDEX falls step cycles from the response edge
+      irq_mark();
+      fork
+        axi_write(REG_INT_ENABLE, 32'h0, 4'b0001, response, dropped);
+        begin
+          wait (irq_address_edge >= 0 && irq_data_edge >= 0);
+          taken_edge = (irq_address_edge > irq_data_edge) ? irq_address_edge : irq_data_edge;
+          target = taken_edge + path - 3 + step;
+          if (target <= kem_tb_pkg::core_edge) begin
+            fail($sformatf("bench error: %s: edge %0d already passed", what, target));
+          end
+          send_last_index_at(target);
+        end
+      join
+      wait_cycles(12);
+      response_update = irq_response_edge - 2;
+      wait_fall = wait_end_edge + 1;
+      if (dropped || response !== OKAY) begin
+        fail($sformatf("%s: answered %b", what, response));
+      end
+      if (wait_fall - response_update != longint'(step)) begin
+        fail($sformatf("bench error: %s: response at %0d, WAIT_INDEX cleared at %0d", what, irq_response_edge, wait_fall));
+      end
+
+      // Whichever comes first drops axil_irq, and the other one changes nothing
+      first_cause = (wait_fall < response_update) ? wait_fall : response_update;
+      expected.delete();
+      expected.push_back(next_axi_edge(first_cause) + 2);
+      if (expect_irq_edges(what, expected)) begin
+        if (wait_fall <= response_update) begin
+          note_source(IRQ_WAIT_CLEAR, what, wait_fall, irq_change_edges[0]);
+        end else begin
+          note_latency(IRQ_ENABLE, what, (irq_change_edges[0] - irq_response_edge) / 2);
+        end
+      end
+      wait_for_idle_phase(what);
+    end
+    check_int_enable(REG_INT_ENABLE, 32'h0, "after the sweep");
+    check_status("after the sweep");
+    case_verdict("WAIT_INDEX cleared against an INT_ENABLE write that clears bit 2", failures_before);
+  endtask
+
+  // Reset the register file alone in WAIT. INT_ENABLE and axil_irq are cleared, and the engine goes
+  // on waiting for the index vectors.
+  task automatic irq_wait_register_reset();
+    longint expected [$];
+    string what;
+    int failures_before;
+    what = "register-file reset alone in WAIT";
+    failures_before = failures;
+    progress(what);
+    write_int_enable(REG_INT_ENABLE, 32'h4, 4'b0001, "INT_ENABLE.WAIT_INDEX before START");
+    irq_mark();
+    start_to_wait(what);
+    expected.push_back(next_axi_edge(message_accept_edge + 1) + 2);
+    if (expect_irq_edges({what, ": WAIT_INDEX set"}, expected)) begin
+      note_source(IRQ_WAIT_SET, {what, ": WAIT_INDEX set"}, message_accept_edge + 1, irq_change_edges[0]);
+    end
+
+    // Reset in the middle of r1
+    index_plan.delete();
+    plan_index(0, case_r1, 0, 10, -1);
+    send_index_plan(4);
+    irq_mark();
+    axi_reset(AXI_RESET_CYCLES);
+    wait_cycles(12);
+    if (expect_irq_change(what, 1'b0) && irq_change_edge != axi_reset_low_edge + 6) begin
+      fail($sformatf("%s: reset from edge %0d, axil_irq seen low from edge %0d, expected %0d", what, axi_reset_low_edge,
+                     irq_change_edge, axi_reset_low_edge + 6));
+    end
+    irq_mark();
+    wait_cycles(40);
+    check_int_enable(REG_INT_ENABLE, 32'h0, {what, ": INT_ENABLE cleared"});
+    check_status({what, ": engine still in WAIT"});
+    expect_irq_still({what, ": until INT_ENABLE is written"});
+
+    // Enable WAIT_INDEX again, then finish the decapsulation
+    irq_enable_step(3'b100, "INT_ENABLE.WAIT_INDEX set again after the reset");
+    irq_mark();
+    index_plan.delete();
+    plan_index(0, case_r1, 10, R_BEATS - 10, R_BEATS - 1);
+    plan_index(1, case_r2, 0, R_BEATS, R_BEATS - 1);
+    plan_index(2, case_e, 0, R_BEATS, R_BEATS - 1);
+    send_index_plan(4);
+    wait_for_idle_phase(what);
+    wait_cycles(12);
+    expected.delete();
+    expected.push_back(next_axi_edge(wait_end_edge + 1) + 2);
+    void'(expect_irq_edges({what, ": last index vector after the reset"}, expected));
+    check_status({what, ": decapsulation finished"});
+    case_verdict(what, failures_before);
+  endtask
+
+  // Reset the core alone in WAIT from an edge of the given parity, then load every vector again
+  task automatic irq_wait_core_reset(input int parity);
+    longint first_edge;
+    string what;
+    int failures_before;
+    what = (parity == 0) ? "core reset in WAIT from an even edge" : "core reset in WAIT from an odd edge";
+    failures_before = failures;
+    progress(what);
+    write_int_enable(REG_INT_ENABLE, 32'h6, 4'b0001, "INT_ENABLE.ERROR and WAIT_INDEX before START");
+    start_to_wait(what);
+    if (axil_irq !== 1'b1) begin
+      fail($sformatf("%s: axil_irq is %b in WAIT", what, axil_irq));
+    end
+    index_plan.delete();
+    plan_index(0, case_r1, 0, 10, -1);
+    send_index_plan(4);
+    irq_core_reset(parity, what);
+    load_key();
+    load_ciphertext(first_edge);
+    case_verdict(what, failures_before);
+  endtask
+
+  task automatic test_irq_wait();
+    longint first_edge;
+    read_case("honest_0");
+    irq_wait_fields();
+    load_key();
+    load_ciphertext(first_edge);
+    irq_wait_whole_run();
+    irq_wait_enable_in_wait();
+    irq_wait_race();
+    irq_wait_register_reset();
+    irq_wait_core_reset(1);
+    irq_wait_core_reset(0);
+
+    // Figures
+    if (irq_figure[IRQ_WAIT_SET] == IRQ_UNMEASURED || irq_figure[IRQ_WAIT_CLEAR] == IRQ_UNMEASURED) begin
+      fail("a WAIT_INDEX latency was not measured");
+    end else begin
+      $display("FIGURE irq_wait_set_cycles %0d", irq_figure[IRQ_WAIT_SET]);
+      $display("FIGURE irq_wait_clear_cycles %0d", irq_figure[IRQ_WAIT_CLEAR]);
+    end
+  endtask
+
   // Main
 
   initial begin
@@ -4076,6 +4442,7 @@
       "phases": test_phases();
       "csr": test_csr();
       "irq": test_irq();
+      "irq_wait": test_irq_wait();
       default: fail($sformatf("unknown test %s", test));
     endcase
     wait_cycles(20);
