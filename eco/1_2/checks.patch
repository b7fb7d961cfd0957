diff -ru a/checks/four_state_tb.sv b/checks/four_state_tb.sv
--- a/checks/four_state_tb.sv
+++ b/checks/four_state_tb.sv
@@ -181,6 +181,57 @@
   integer passed = 0;
   integer failed = 0;
 
+  // Write INT_ENABLE with the given bits and every other data bit unknown, and check the response
+  task automatic write_int_enable(input logic [2:0] bits);
+    logic address_done;
+    logic data_done;
+    logic answered;
+    address_done = 1'b0;
+    data_done = 1'b0;
+    answered = 1'b0;
+    @(negedge core_clk);
+    axil_awaddr = 8'h14;
+    axil_wdata = {29'bx, bits};
+    axil_wstrb = 4'b0001;
+    axil_awvalid = 1'b1;
+    axil_wvalid = 1'b1;
+
+    // Hold each channel until its ready is seen at an axi_clk edge
+    for (int i = 0; i < 16 && !(address_done && data_done); i++) begin
+      @(posedge axi_clk);
+      if (axil_awvalid && axil_awready === 1'b1)
+        address_done = 1'b1;
+      if (axil_wvalid && axil_wready === 1'b1)
+        data_done = 1'b1;
+      @(negedge core_clk);
+      if (address_done)
+        axil_awvalid = 1'b0;
+      if (data_done)
+        axil_wvalid = 1'b0;
+    end
+    axil_awvalid = 1'b0;
+    axil_wvalid = 1'b0;
+
+    // Take the response, bready being held at 1
+    for (int i = 0; i < 16 && address_done && data_done && !answered; i++) begin
+      @(posedge axi_clk);
+      if (axil_bvalid === 1'b1) begin
+        answered = 1'b1;
+        if (axil_bresp === 2'b00) begin
+          $display("PASS %-13s write of %03b answered OKAY", "INT_ENABLE", bits);
+          passed++;
+        end else begin
+          $display("FAIL %-13s write of %03b answered %b", "INT_ENABLE", bits, axil_bresp);
+          failed++;
+        end
+      end
+    end
+    if (!answered) begin
+      $display("FAIL %-13s write of %03b not answered", "INT_ENABLE", bits);
+      failed++;
+    end
+  endtask
+
   initial begin
     void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
     void'($value$plusargs("axi_reset_cycles=%d", axi_reset_cycles));
@@ -233,6 +284,11 @@
       end
     join
     repeat (check_cycles) @(negedge core_clk);
+
+    // Enable DONE, ERROR and WAIT_INDEX, so that axil_irq depends on all three, and check again
+    $display("four-state: enabling every interrupt source after core edge %0d", core_edge);
+    write_int_enable(3'b111);
+    repeat (check_cycles) @(negedge core_clk);
     @(posedge core_clk);
 
     // Report each output
diff -ru a/checks/netlist_bench.sh b/checks/netlist_bench.sh
--- a/checks/netlist_bench.sh
+++ b/checks/netlist_bench.sh
@@ -147,6 +147,12 @@
         check_exact "$label" irq_clear_cycles "$(figure irq_clear_cycles "$log")" 0
         check_exact "$label" irq_enable_cycles "$(figure irq_enable_cycles "$log")" 1
         ;;
+      irq_wait)
+        # Check the WAIT_INDEX latencies: the rise after the m' beat and the fall after the last
+        # index vector
+        check_exact "$label" irq_wait_set_cycles "$(figure irq_wait_set_cycles "$log")" 1
+        check_exact "$label" irq_wait_clear_cycles "$(figure irq_wait_clear_cycles "$log")" 1
+        ;;
     esac
   done
 done
