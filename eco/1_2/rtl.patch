--- a/rtl/kem_csr.sv
+++ b/rtl/kem_csr.sv
@@ -77,7 +77,7 @@
   logic [2:0]   write_bits;
   logic         write_control;
   logic         write_int_enable;
-  logic [1:0]   int_enable;
+  logic [2:0]   int_enable;
   logic         respond;
   logic [1:0]   respond_code;
   logic [31:0]  read_value;
@@ -225,19 +225,19 @@
   // Take INT_ENABLE writes with their response
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      int_enable <= 2'd0;
+      int_enable <= 3'd0;
     end else if ((write_state == W_COLLECT) && respond && write_int_enable) begin
-      int_enable <= write_bits[1:0];
+      int_enable <= write_bits[2:0];
     end
   end
 
   // Raise the interrupt
-  // DONE and ERROR are core_clk registers, sampled here as a synchronous path like the STATUS reads.
+  // DONE, ERROR and WAIT_INDEX are core_clk registers, sampled here as a synchronous path like the STATUS reads.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       axil_irq <= 1'b0;
     end else begin
-      axil_irq <= (done & int_enable[0]) | ((|error) & int_enable[1]);
+      axil_irq <= (done & int_enable[0]) | ((|error) & int_enable[1]) | (wait_index & int_enable[2]);
     end
   end
 
@@ -268,7 +268,7 @@
       REG_ERROR:   read_value = {28'd0, error};
       REG_CYCLES:  read_value = cycles;
       REG_PARAMS:  read_value = {N_BITS, 8'd0, 8'(LANES)};
-      REG_INT_ENABLE: read_value = {30'd0, int_enable};
+      REG_INT_ENABLE: read_value = {29'd0, int_enable};
       default:     read_value = 32'd0;
     endcase
   end
