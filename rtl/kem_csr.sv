// Control and status registers
module kem_csr #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic [7:0]  axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [7:0]  axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic        axil_irq,
  input  logic        core_in_reset,
  input  logic        busy,
  input  logic        done,
  input  logic        match,
  input  logic        wait_index,
  input  logic [4:0]  vector_valid,
  input  logic [3:0]  error,
  input  logic [31:0] cycles,
  output logic        cmd_req,
  output logic        cmd_start,
  output logic        cmd_clear_done,
  output logic        cmd_clear_error,
  input  logic        cmd_ack,
  input  logic        cmd_ok
);

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [5:0]  REG_CONTROL = 6'h00;
  localparam logic [5:0]  REG_STATUS  = 6'h01;
  localparam logic [5:0]  REG_ERROR   = 6'h02;
  localparam logic [5:0]  REG_CYCLES  = 6'h03;
  localparam logic [5:0]  REG_PARAMS  = 6'h04;
  localparam logic [5:0]  REG_INT_ENABLE = 6'h05;
  localparam logic [15:0] N_BITS      = 16'd17669;

  typedef enum logic [1:0] {
    W_COLLECT,
    W_REQUEST,
    W_RESPOND
  } write_state_t;

  logic [5:0]   awaddr_in;
  logic         awvalid_in;
  logic [2:0]   wdata_in;
  logic         wstrb_in;
  logic         wvalid_in;
  logic [5:0]   araddr_in;
  logic         arvalid_in;
  logic         aw_offered;
  logic         w_offered;
  logic         ar_offered;
  logic         aw_taken;
  logic         w_taken;
  logic         ar_taken;

  write_state_t write_state;
  logic         aw_held;
  logic         w_held;
  logic [5:0]   write_reg;
  logic         write_strobe;
  logic [2:0]   write_bits;
  logic         write_control;
  logic         write_int_enable;
  logic [2:0]   int_enable;
  logic         respond;
  logic [1:0]   respond_code;
  logic [31:0]  read_value;

  // Register the inputs at the pins
  // Only the bits that the register map decodes are kept.
  always_ff @(posedge clk) begin
    awaddr_in <= axil_awaddr[7:2];
    wdata_in  <= axil_wdata[2:0];
    wstrb_in  <= axil_wstrb[0];
    araddr_in <= axil_araddr[7:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid_in <= 1'b0;
      wvalid_in  <= 1'b0;
      arvalid_in <= 1'b0;
      aw_offered <= 1'b0;
      w_offered  <= 1'b0;
      ar_offered <= 1'b0;
    end else begin
      awvalid_in <= axil_awvalid;
      wvalid_in  <= axil_wvalid;
      arvalid_in <= axil_arvalid;
      aw_offered <= axil_awready;
      w_offered  <= axil_wready;
      ar_offered <= axil_arready;
    end
  end

  // Detect a transfer one cycle late
  // Ready is raised for single cycles only, so the late view never lets a second address in.
  assign aw_taken = awvalid_in & aw_offered;
  assign w_taken  = wvalid_in & w_offered;
  assign ar_taken = arvalid_in & ar_offered;

  // Offer the address and data channels
  // The handshake registers take the entry stage of the reset, one cycle ahead of the logic behind them.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      axil_awready <= 1'b0;
      axil_wready  <= 1'b0;
    end else begin
      axil_awready <= (write_state == W_COLLECT) & ~aw_held & ~aw_taken & ~axil_awready;
      axil_wready  <= (write_state == W_COLLECT) & ~w_held & ~w_taken & ~axil_wready;
    end
  end

  // Collect the write address and data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held      <= 1'b0;
      w_held       <= 1'b0;
    end else begin
      if (write_state == W_RESPOND && !axil_bvalid) begin
        aw_held <= 1'b0;
        w_held  <= 1'b0;
      end else begin
        aw_held <= aw_held | aw_taken;
        w_held  <= w_held | w_taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_taken) begin
      write_reg <= awaddr_in;
    end
    if (w_taken) begin
      write_strobe <= wstrb_in;
      write_bits   <= wdata_in;
    end
  end

  assign write_control    = (write_reg == REG_CONTROL) & write_strobe;
  assign write_int_enable = (write_reg == REG_INT_ENABLE) & write_strobe;

  // Pass CONTROL writes to the core
  always_comb begin
    respond      = 1'b0;
    respond_code = RESP_OKAY;
    case (write_state)
      W_COLLECT: begin
        if (aw_held && w_held) begin
          if (write_control && core_in_reset) begin
            respond      = 1'b1;
            respond_code = RESP_SLVERR;
          end else if (!write_control || (write_bits == 3'd0)) begin
            respond = 1'b1;
          end
        end
      end
      W_REQUEST: begin
        // Take a decision before a core reset, which can arrive in the same cycle as the acknowledge
        if (cmd_req && cmd_ack) begin
          respond      = 1'b1;
          respond_code = cmd_ok ? RESP_OKAY : RESP_SLVERR;
        end else if (core_in_reset) begin
          respond      = 1'b1;
          respond_code = RESP_SLVERR;
        end
      end
      default: begin
        respond = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state     <= W_COLLECT;
      cmd_req         <= 1'b0;
      cmd_start       <= 1'b0;
      cmd_clear_done  <= 1'b0;
      cmd_clear_error <= 1'b0;
    end else begin
      case (write_state)
        W_COLLECT: begin
          if (respond) begin
            write_state <= W_RESPOND;
          end else if (aw_held && w_held) begin
            write_state <= W_REQUEST;
          end
        end
        W_REQUEST: begin
          if (respond) begin
            write_state <= W_RESPOND;
            cmd_req     <= 1'b0;
          end else if (!cmd_req && !cmd_ack) begin
            cmd_req         <= 1'b1;
            cmd_start       <= write_bits[0];
            cmd_clear_done  <= write_bits[1];
            cmd_clear_error <= write_bits[2];
          end
        end
        default: begin
          if (!axil_bvalid) begin
            write_state <= W_COLLECT;
          end
        end
      endcase
    end
  end

  // Take INT_ENABLE writes with their response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      int_enable <= 3'd0;
    end else if ((write_state == W_COLLECT) && respond && write_int_enable) begin
      int_enable <= write_bits[2:0];
    end
  end

  // Raise the interrupt
  // DONE, ERROR and WAIT_INDEX are core_clk registers, sampled here as a synchronous path like the STATUS reads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axil_irq <= 1'b0;
    end else begin
      axil_irq <= (done & int_enable[0]) | ((|error) & int_enable[1]) | (wait_index & int_enable[2]);
    end
  end

  // Answer the write
  // bready feeds the valid register directly so that one response is never sent twice.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      axil_bvalid <= 1'b0;
    end else if (respond) begin
      axil_bvalid <= 1'b1;
    end else begin
      axil_bvalid <= axil_bvalid & ~axil_bready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axil_bresp <= RESP_OKAY;
    end else if (respond) begin
      axil_bresp <= respond_code;
    end
  end

  // Select the read value
  always_comb begin
    case (araddr_in)
      REG_STATUS:  read_value = {19'd0, vector_valid, 3'd0, wait_index, core_in_reset, match, done, busy};
      REG_ERROR:   read_value = {28'd0, error};
      REG_CYCLES:  read_value = cycles;
      REG_PARAMS:  read_value = {N_BITS, 8'd0, 8'(LANES)};
      REG_INT_ENABLE: read_value = {29'd0, int_enable};
      default:     read_value = 32'd0;
    endcase
  end

  // Answer the read
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      axil_arready <= 1'b0;
      axil_rvalid  <= 1'b0;
    end else begin
      axil_arready <= ~axil_rvalid & ~ar_taken & ~axil_arready;
      axil_rvalid  <= ar_taken | (axil_rvalid & ~axil_rready);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axil_rdata <= 32'd0;
    end else if (ar_taken) begin
      axil_rdata <= read_value;
    end
  end

  assign axil_rresp = RESP_OKAY;

endmodule
