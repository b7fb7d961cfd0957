// Four-state reset check of tiber_kem
`timescale 1ps / 10fs

module four_state_tb;

  // Reset lengths and check window, in cycles of each reset's own clock
  integer core_reset_cycles = 2;
  integer axi_reset_cycles = 2;
  integer check_cycles = 64;

  logic         core_clk;
  logic         axi_clk;
  logic         core_rst_n;
  logic         axi_rst_n;
  logic [127:0] ld_tdata;
  logic [2:0]   ld_tdest;
  logic         ld_tlast;
  logic         ld_tvalid;
  logic         ld_tready;
  logic [63:0]  idx_tdata;
  logic [1:0]   idx_tdest;
  logic         idx_tlast;
  logic         idx_tvalid;
  logic         idx_tready;
  logic [127:0] res_tdata;
  logic         res_tuser;
  logic         res_tlast;
  logic         res_tvalid;
  logic         res_tready;
  logic [7:0]   axil_awaddr;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [7:0]   axil_araddr;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready;
  logic         axil_irq;
  logic [255:0] ft_in_data;
  logic [7:0]   ft_in_tag;
  logic         ft_in_valid;
  logic [255:0] ft_out_data;
  logic [7:0]   ft_out_tag;
  logic         ft_out_valid;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  tiber_kem dut (.*);

  // Clocks: core_clk at 888.9 ps, axi_clk at half rate with its rising edges on every other
  // rising edge of core_clk
  initial begin
    core_clk = 1'b0;
    #444.45;
    forever begin
      core_clk = 1'b1;
      #444.45;
      core_clk = 1'b0;
      #444.45;
    end
  end

  initial begin
    axi_clk = 1'b0;
    #444.45;
    forever begin
      axi_clk = 1'b1;
      #888.9;
      axi_clk = 1'b0;
      #888.9;
    end
  end

  // Count rising edges
  integer core_edge = 0;
  integer axi_edge = 0;
  always @(posedge core_clk)
    core_edge <= core_edge + 1;
  always @(posedge axi_clk)
    axi_edge <= axi_edge + 1;

  // Output checks, one per control output
  localparam int OUTPUTS = 14;
  string  output_name [OUTPUTS];
  integer unknown_count [OUTPUTS];
  integer first_bad_edge [OUTPUTS];
  integer checked_count [OUTPUTS];
  logic   core_check = 1'b0;
  logic   axi_check = 1'b0;
  logic   feedthrough_check = 1'b0;

  initial begin
    output_name = '{"ld_tready", "idx_tready", "res_tvalid", "res_tuser", "res_tlast", "res_tdata",
                    "axil_awready", "axil_wready", "axil_bvalid", "axil_arready", "axil_rvalid",
                    "ft_out_valid", "scan_out", "axil_irq"};
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_count[i] = 0;
      first_bad_edge[i] = -1;
      checked_count[i] = 0;
    end
  end

  task automatic judge(input int index, input logic enabled, input logic bad);
    if (enabled) begin
      checked_count[index]++;
      if (bad) begin
        if (unknown_count[index] == 0)
          first_bad_edge[index] = core_edge;
        unknown_count[index]++;
      end
    end
  endtask

  // Sample in the middle of each core cycle, clear of both clock edges
  always @(negedge core_clk) begin
    judge(0, core_check, $isunknown(ld_tready));
    judge(1, core_check, $isunknown(idx_tready));
    judge(2, core_check, $isunknown(res_tvalid));
    judge(3, core_check, $isunknown(res_tuser));
    judge(4, core_check, $isunknown(res_tlast));
    judge(5, core_check, $isunknown(res_tdata) || (res_tvalid === 1'b0 && res_tdata !== 128'd0));
    judge(6, axi_check, $isunknown(axil_awready));
    judge(7, axi_check, $isunknown(axil_wready));
    judge(8, axi_check, $isunknown(axil_bvalid));
    judge(9, axi_check, $isunknown(axil_arready));
    judge(10, axi_check, $isunknown(axil_rvalid));
    judge(11, feedthrough_check, $isunknown(ft_out_valid));
    judge(12, core_check, $isunknown(scan_out));
    judge(13, axi_check, $isunknown(axil_irq));
  end

  // Count the outputs that are unknown now
  function automatic int count_unknown();
    logic [OUTPUTS-1:0] unknown;
    unknown = {$isunknown(ld_tready), $isunknown(idx_tready), $isunknown(res_tvalid), $isunknown(res_tuser),
               $isunknown(res_tlast), $isunknown(res_tdata), $isunknown(axil_awready), $isunknown(axil_wready),
               $isunknown(axil_bvalid), $isunknown(axil_arready), $isunknown(axil_rvalid),
               $isunknown(ft_out_valid), $isunknown(scan_out), $isunknown(axil_irq)};
    return $countones(unknown);
  endfunction

  // Put every input in the unknown state
  task automatic drive_unknown();
    {core_rst_n, axi_rst_n} = 'x;
    {ld_tdata, ld_tdest, ld_tlast, ld_tvalid} = 'x;
    {idx_tdata, idx_tdest, idx_tlast, idx_tvalid} = 'x;
    res_tready = 'x;
    {axil_awaddr, axil_awvalid, axil_wdata, axil_wstrb, axil_wvalid, axil_bready} = 'x;
    {axil_araddr, axil_arvalid, axil_rready} = 'x;
    {ft_in_data, ft_in_tag, ft_in_valid} = 'x;
    {scan_en, scan_in} = 'x;
  endtask

  // Idle the handshakes and leave every data input unknown
  task automatic drive_idle();
    ld_tvalid = 1'b0;
    idx_tvalid = 1'b0;
    res_tready = 1'b1;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b1;
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    ft_in_valid = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
  endtask

  integer core_entry_edge;
  integer axi_entry_edge;
  integer passed = 0;
  integer failed = 0;

  // Write INT_ENABLE with the given bits and every other data bit unknown, and check the response
  task automatic write_int_enable(input logic [2:0] bits);
    logic address_done;
    logic data_done;
    logic answered;
    address_done = 1'b0;
    data_done = 1'b0;
    answered = 1'b0;
    @(negedge core_clk);
    axil_awaddr = 8'h14;
    axil_wdata = {29'bx, bits};
    axil_wstrb = 4'b0001;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;

    // Hold each channel until its ready is seen at an axi_clk edge
    for (int i = 0; i < 16 && !(address_done && data_done); i++) begin
      @(posedge axi_clk);
      if (axil_awvalid && axil_awready === 1'b1)
        address_done = 1'b1;
      if (axil_wvalid && axil_wready === 1'b1)
        data_done = 1'b1;
      @(negedge core_clk);
      if (address_done)
        axil_awvalid = 1'b0;
      if (data_done)
        axil_wvalid = 1'b0;
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;

    // Take the response, bready being held at 1
    for (int i = 0; i < 16 && address_done && data_done && !answered; i++) begin
      @(posedge axi_clk);
      if (axil_bvalid === 1'b1) begin
        answered = 1'b1;
        if (axil_bresp === 2'b00) begin
          $display("PASS %-13s write of %03b answered OKAY", "INT_ENABLE", bits);
          passed++;
        end else begin
          $display("FAIL %-13s write of %03b answered %b", "INT_ENABLE", bits, axil_bresp);
          failed++;
        end
      end
    end
    if (!answered) begin
      $display("FAIL %-13s write of %03b not answered", "INT_ENABLE", bits);
      failed++;
    end
  endtask

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("axi_reset_cycles=%d", axi_reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    $display("four-state: core reset %0d core_clk cycles, axi reset %0d axi_clk cycles, %0d cycles checked",
             core_reset_cycles, axi_reset_cycles, check_cycles);

    // Run the clocks with every input unknown
    drive_unknown();
    repeat (6) @(negedge core_clk);

    // Assert both resets together, just ahead of a shared rising edge
    while (axi_clk !== 1'b0)
      @(negedge core_clk);
    $display("four-state: %0d of %0d outputs unknown before reset", count_unknown(), OUTPUTS);
    $display("four-state: both resets asserted after core edge %0d", core_edge);
    drive_idle();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_entry_edge = core_edge + 1;
    axi_entry_edge = axi_edge + 1;
    fork
      begin
        repeat (core_reset_cycles) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        $display("four-state: core_rst_n released after core edge %0d", core_edge);
      end
      begin
        repeat (axi_reset_cycles) @(posedge axi_clk);
        @(negedge core_clk);
        axi_rst_n = 1'b1;
        $display("four-state: axi_rst_n released after axi edge %0d", axi_edge);
      end
      begin
        // Begin the checks two edges after each reset is first sampled low, where the
        // specification has the flip-flops cleared. The feedthrough is flushed by two
        // cycles of ft_in_valid at 0, which start with the resets.
        wait (core_edge == core_entry_edge + 2);
        @(negedge core_clk);
        core_check = 1'b1;
        feedthrough_check = 1'b1;
        $display("four-state: checking core outputs from core edge %0d", core_edge);
      end
      begin
        wait (axi_edge == axi_entry_edge + 2);
        @(negedge core_clk);
        axi_check = 1'b1;
        $display("four-state: checking AXI4-Lite outputs from axi edge %0d", axi_edge);
      end
    join
    repeat (check_cycles) @(negedge core_clk);

    // Enable DONE, ERROR and WAIT_INDEX, so that axil_irq depends on all three, and check again
    $display("four-state: enabling every interrupt source after core edge %0d", core_edge);
    write_int_enable(3'b111);
    repeat (check_cycles) @(negedge core_clk);
    @(posedge core_clk);

    // Report each output
    for (int i = 0; i < OUTPUTS; i++) begin
      if (checked_count[i] == 0) begin
        $display("FAIL %-13s never checked", output_name[i]);
        failed++;
      end else if (unknown_count[i] != 0) begin
        $display("FAIL %-13s bad in %0d of %0d samples, first after core edge %0d", output_name[i],
                 unknown_count[i], checked_count[i], first_bad_edge[i]);
        failed++;
      end else begin
        $display("PASS %-13s known in %0d samples", output_name[i], checked_count[i]);
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
