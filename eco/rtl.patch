--- a/rtl/kem_csr.sv
+++ b/rtl/kem_csr.sv
@@ -22,6 +22,7 @@
   output logic [1:0]  axil_rresp,
   output logic        axil_rvalid,
   input  logic        axil_rready,
+  output logic        axil_irq,
   input  logic        core_in_reset,
   input  logic        busy,
   input  logic        done,
@@ -45,6 +46,7 @@
   localparam logic [5:0]  REG_ERROR   = 6'h02;
   localparam logic [5:0]  REG_CYCLES  = 6'h03;
   localparam logic [5:0]  REG_PARAMS  = 6'h04;
+  localparam logic [5:0]  REG_INT_ENABLE = 6'h05;
   localparam logic [15:0] N_BITS      = 16'd17669;
 
   typedef enum logic [1:0] {
@@ -74,6 +76,8 @@
   logic         write_strobe;
   logic [2:0]   write_bits;
   logic         write_control;
+  logic         write_int_enable;
+  logic [1:0]   int_enable;
   logic         respond;
   logic [1:0]   respond_code;
   logic [31:0]  read_value;
@@ -149,7 +153,8 @@
     end
   end
 
-  assign write_control = (write_reg == REG_CONTROL) & write_strobe;
+  assign write_control    = (write_reg == REG_CONTROL) & write_strobe;
+  assign write_int_enable = (write_reg == REG_INT_ENABLE) & write_strobe;
 
   // Pass CONTROL writes to the core
   always_comb begin
@@ -217,6 +222,25 @@
     end
   end
 
+  // Take INT_ENABLE writes with their response
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      int_enable <= 2'd0;
+    end else if ((write_state == W_COLLECT) && respond && write_int_enable) begin
+      int_enable <= write_bits[1:0];
+    end
+  end
+
+  // Raise the interrupt
+  // DONE and ERROR are core_clk registers, sampled here as a synchronous path like the STATUS reads.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      axil_irq <= 1'b0;
+    end else begin
+      axil_irq <= (done & int_enable[0]) | ((|error) & int_enable[1]);
+    end
+  end
+
   // Answer the write
   // bready feeds the valid register directly so that one response is never sent twice.
   always_ff @(posedge clk) begin
@@ -244,6 +268,7 @@
       REG_ERROR:   read_value = {28'd0, error};
       REG_CYCLES:  read_value = cycles;
       REG_PARAMS:  read_value = {N_BITS, 8'd0, 8'(LANES)};
+      REG_INT_ENABLE: read_value = {30'd0, int_enable};
       default:     read_value = 32'd0;
     endcase
   end
--- a/rtl/tiber_kem.sv
+++ b/rtl/tiber_kem.sv
@@ -38,6 +38,7 @@
   output logic [1:0]   axil_rresp,
   output logic         axil_rvalid,
   input  logic         axil_rready,
+  output logic         axil_irq,
   input  logic [255:0] ft_in_data,
   input  logic [7:0]   ft_in_tag,
   input  logic         ft_in_valid,
@@ -331,6 +332,7 @@
     .axil_rresp      (axil_rresp),
     .axil_rvalid     (axil_rvalid),
     .axil_rready     (axil_rready),
+    .axil_irq        (axil_irq),
     .core_in_reset   (~rst_ctrl_n),
     .busy            (busy),
     .done            (done),
