// Top-level testbench of tiber_kem
module tiber_kem_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Vector sizes
  localparam int WORDS = 139;
  localparam int V_WORDS = 138;
  localparam int MAX_INDEX = 17668;
  localparam int Y_BEATS = 9;
  localparam int R_BEATS = 19;
  localparam int Y_WEIGHT = 66;
  localparam int R_WEIGHT = 75;
  localparam int R_SLOTS = 76;
  localparam int DEFAULT_LANES = 4;

  // Pass timing contract
  localparam int PASS_READS = 140;
  localparam int PASS_PERIOD = 148;
  localparam int SOURCE_OFFSET = 2;
  localparam int WRITE_OFFSET = 8;
  localparam int PATH_CYCLES = 7;

  // Port timing around a decapsulation, in core cycles. ld_tready is low for
  // the two edges after the match beat is taken and for two edges while a
  // START write is decided.
  localparam int READY_RETURN = 3;
  localparam int START_HOLD = 2;

  // Minimum reset lengths, in core_clk and axi_clk cycles
  localparam int CORE_RESET_CYCLES = 2;
  localparam int AXI_RESET_CYCLES = 2;

  // Register map
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_ERROR = 8'h08;
  localparam logic [7:0] REG_CYCLES = 8'h0C;
  localparam logic [7:0] REG_PARAMS = 8'h10;
  localparam logic [7:0] REG_INT_ENABLE = 8'h14;
  localparam logic [31:0] STATUS_FIELDS = 32'h0000_1F1F;
  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] CMD_CLEAR_DONE = 32'h2;
  localparam logic [31:0] CMD_CLEAR_ERROR = 32'h4;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [3:0] ERR_LOAD_FRAME = 4'b0001;
  localparam logic [3:0] ERR_LOAD_RANGE = 4'b0010;
  localparam logic [3:0] ERR_INDEX_FRAME = 4'b0100;
  localparam logic [3:0] ERR_INDEX_RANGE = 4'b1000;

  // Load destinations
  localparam int DEST_H = 0;
  localparam int DEST_S = 1;
  localparam int DEST_Y = 2;
  localparam int DEST_U = 3;
  localparam int DEST_V = 4;

  // Macro kinds
  localparam int KIND_LANE_H = 0;
  localparam int KIND_LANE_U = 1;
  localparam int KIND_LANE_S = 2;
  localparam int KIND_ACC_A = 3;
  localparam int KIND_ACC_B = 4;
  localparam int KIND_V = 5;
  localparam int KIND_IDX = 6;
  localparam int MAX_INSTANCES = 64;

  // Limits of waits, in core cycles
  localparam int MESSAGE_TIMEOUT = 8000;
  localparam int MATCH_TIMEOUT = 8000;
  localparam int SETTLE_CYCLES = 16;
  localparam longint WATCHDOG_CYCLES = 200000;

  // Ports
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic [127:0] ld_tdata = '0;
  logic [2:0] ld_tdest = '0;
  logic ld_tlast = 1'b0;
  logic ld_tvalid = 1'b0;
  logic ld_tready;
  logic [63:0] idx_tdata = '0;
  logic [1:0] idx_tdest = '0;
  logic idx_tlast = 1'b0;
  logic idx_tvalid = 1'b0;
  logic idx_tready;
  logic [127:0] res_tdata;
  logic res_tuser;
  logic res_tlast;
  logic res_tvalid;
  logic res_tready = 1'b0;
  logic [7:0] axil_awaddr = '0;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [7:0] axil_araddr = '0;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic axil_irq;
  logic [255:0] ft_in_data = '0;
  logic [7:0] ft_in_tag = '0;
  logic ft_in_valid = 1'b0;
  logic [255:0] ft_out_data;
  logic [7:0] ft_out_tag;
  logic ft_out_valid;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tiber_kem dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .ld_tdata(ld_tdata),
    .ld_tdest(ld_tdest),
    .ld_tlast(ld_tlast),
    .ld_tvalid(ld_tvalid),
    .ld_tready(ld_tready),
    .idx_tdata(idx_tdata),
    .idx_tdest(idx_tdest),
    .idx_tlast(idx_tlast),
    .idx_tvalid(idx_tvalid),
    .idx_tready(idx_tready),
    .res_tdata(res_tdata),
    .res_tuser(res_tuser),
    .res_tlast(res_tlast),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_irq(axil_irq),
    .ft_in_data(ft_in_data),
    .ft_in_tag(ft_in_tag),
    .ft_in_valid(ft_in_valid),
    .ft_out_data(ft_out_data),
    .ft_out_tag(ft_out_tag),
    .ft_out_valid(ft_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "";
  int failures = 0;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
  real period_ns = 0.8889;

  // Clocks. The edge number advances ahead of the falling edge, so that it
  // names the coming rising edge wherever the bench or a macro reads it.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
    end
    #(period_ns / 2.0);
    forever begin
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      kem_tb_pkg::core_edge++;
      core_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // Report a failed check. A check that fails in many cycles is printed
  // three times and then only counted, so the run can go on.
  int failure_kinds [string];

  function automatic string failure_kind(string message);
    string kind;
    kind = "";
    for (int i = 0; i < message.len(); i++) begin
      if (message[i] < "0" || message[i] > "9") begin
        kind = {kind, string'(message[i])};
      end
    end
    return kind;
  endfunction

  function automatic void fail(string message);
    string kind;
    kind = failure_kind(message);
    failures++;
    if (!failure_kinds.exists(kind)) begin
      failure_kinds[kind] = 0;
    end
    failure_kinds[kind]++;
    if (failure_kinds[kind] <= 3) begin
      $display("BENCH FAIL [%s] edge %0d: %s", test_name, kem_tb_pkg::core_edge, message);
    end
    if (failures >= 2000) begin
      $display("[%s] too many failures, stopping", test_name);
      $display("BENCH FAIL [%s]: %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  function automatic void progress(string message);
    $display("[%s] edge %0d: %s", test_name, kem_tb_pkg::core_edge, message);
  endfunction

  // Draw bench randomness from its own generator
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic logic [127:0] random_wide();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Port trace for debugging, in a window of edges
  longint trace_from = -1;
  longint trace_to = -1;

  initial begin
    if (!$value$plusargs("trace_from=%d", trace_from)) begin
      trace_from = -1;
    end
    if (!$value$plusargs("trace_to=%d", trace_to)) begin
      trace_to = -1;
    end
  end

  always @(posedge core_clk) begin
    if (kem_tb_pkg::core_edge >= trace_from && kem_tb_pkg::core_edge <= trace_to) begin
      $display("TRACE %0d crst=%b arst=%b ld v%b r%b d%0d l%b idx v%b r%b d%0d l%b res v%b r%b u%b l%b aw v%b r%b w v%b r%b b v%b r%b %b ar v%b r%b r v%b r%b",
               kem_tb_pkg::core_edge, core_rst_n, axi_rst_n, ld_tvalid, ld_tready, ld_tdest, ld_tlast, idx_tvalid, idx_tready, idx_tdest,
               idx_tlast, res_tvalid, res_tready, res_tuser, res_tlast, axil_awvalid, axil_awready, axil_wvalid, axil_wready, axil_bvalid,
               axil_bready, axil_bresp, axil_arvalid, axil_arready, axil_rvalid, axil_rready);
    end
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (kem_tb_pkg::core_edge > WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
      $finish;
    end
  end

  // Bench model of the block's state

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_DECODE = 1;
  localparam int PHASE_WAIT = 2;
  localparam int PHASE_ENCODE = 3;

  logic [4:0] model_valid = '0;
  logic [3:0] model_error = '0;
  bit model_done = 1'b0;
  bit model_match = 1'b0;
  int model_phase = PHASE_IDLE;

  // Load port state
  bit load_active = 1'b0;
  int load_dest = 0;
  int load_count = 0;
  bit load_dropping = 1'b0;
  bit load_range_bad = 1'b0;
  longint last_y_beat_edge = -10;

  // Index port state
  bit [2:0] index_received = '0;
  bit [2:0] index_vector_bad = '0;
  bit index_active = 1'b0;
  int index_dest = 0;
  int index_count = 0;
  bit index_dropping = 1'b0;
  bit index_any_bad = 1'b0;
  logic [15:0] index_slots [0:2][0:R_SLOTS-1];
  int index_beats_in_wait = 0;
  int index_beats_refused = 0;

  // Decapsulation events
  longint message_valid_edge = -1;
  longint message_accept_edge = -1;
  logic [127:0] message_data = '0;
  longint wait_end_edge = -1;
  longint match_valid_edge = -1;
  longint match_accept_edge = -1;
  logic [127:0] match_data = '0;
  longint ready_expected_edge = -1;
  longint busy_rise_edge = -1;
  int result_beat_count = 0;

  function automatic int vector_beats(int dest);
    if (dest == DEST_Y) begin
      return Y_BEATS;
    end
    if (dest == DEST_V) begin
      return V_WORDS;
    end
    return WORDS;
  endfunction

  // Apply a core reset at the flops
  function automatic void model_core_reset();
    model_valid = '0;
    model_error = '0;
    model_done = 1'b0;
    model_match = 1'b0;
    model_phase = PHASE_IDLE;
    load_active = 1'b0;
    load_dropping = 1'b0;
    index_received = '0;
    index_vector_bad = '0;
    index_active = 1'b0;
    index_dropping = 1'b0;
    index_any_bad = 1'b0;
  endfunction

  // Follow one accepted load beat
  function automatic void model_load_beat(logic [127:0] data, logic [2:0] dest, logic last, longint edge_number);
    int expected;
    if (model_phase != PHASE_IDLE) begin
      fail($sformatf("load beat accepted during a decapsulation (tdest %0d)", dest));
    end
    if (load_dropping) begin
      if (last) begin
        load_dropping = 1'b0;
      end
      return;
    end

    // Close the open vector as invalid when tdest changes
    if (load_active && int'(dest) != load_dest) begin
      model_error |= ERR_LOAD_FRAME;
      load_active = 1'b0;
    end
    if (!load_active) begin
      if (dest > 3'd4) begin
        model_error |= ERR_LOAD_FRAME;
        load_dropping = !last;
        return;
      end
      load_active = 1'b1;
      load_dest = int'(dest);
      load_count = 0;
      load_range_bad = 1'b0;
      model_valid[dest] = 1'b0;
    end

    // Pace y from its third beat, and flag positions out of range at once
    if (load_dest == DEST_Y) begin
      if (load_count >= 2 && edge_number - last_y_beat_edge < 2) begin
        fail($sformatf("y beat %0d accepted %0d cycle after beat %0d", load_count, edge_number - last_y_beat_edge, load_count - 1));
      end
      last_y_beat_edge = edge_number;
      for (int m = 0; m < 8; m++) begin
        if (load_count * 8 + m < Y_WEIGHT && int'(data[16*m +: 15]) > MAX_INDEX) begin
          load_range_bad = 1'b1;
          model_error |= ERR_LOAD_RANGE;
        end
      end
    end
    load_count++;
    expected = vector_beats(load_dest);
    if (last && load_count < expected) begin
      model_error |= ERR_LOAD_FRAME;
      load_active = 1'b0;
    end else if (load_count == expected) begin
      load_active = 1'b0;
      if (!last) begin
        model_error |= ERR_LOAD_FRAME;
        load_dropping = 1'b1;
      end else if (!load_range_bad) begin
        model_valid[load_dest] = 1'b1;
      end
    end
  endfunction

  // Mark the open index vector received and bad
  function automatic void index_vector_failed();
    model_error |= ERR_INDEX_FRAME;
    index_vector_bad[index_dest] = 1'b1;
    index_any_bad = 1'b1;
  endfunction

  // Follow one accepted index beat. A beat taken with the m' beat already
  // belongs to the new WAIT.
  function automatic void model_index_beat(logic [63:0] data, logic [1:0] dest, logic last, longint edge_number);
    if (model_phase != PHASE_WAIT || edge_number < message_accept_edge) begin
      return;
    end
    index_beats_in_wait++;
    if (index_dropping) begin
      if (last) begin
        index_dropping = 1'b0;
      end
      return;
    end

    // End the open vector as received and bad when tdest changes
    if (index_active && int'(dest) != index_dest) begin
      index_active = 1'b0;
      index_received[index_dest] = 1'b1;
      index_vector_failed();
      if (index_received == 3'b111) begin
        index_wait_done(edge_number);
        return;
      end
    end
    if (!index_active) begin
      if (dest == 2'd3) begin
        model_error |= ERR_INDEX_FRAME;
        index_any_bad = 1'b1;
        index_dropping = !last;
        return;
      end

      // Discard a beat of a vector already received, on its own
      if (index_received[dest]) begin
        model_error |= ERR_INDEX_FRAME;
        index_any_bad = 1'b1;
        index_beats_refused++;
        return;
      end
      index_active = 1'b1;
      index_dest = int'(dest);
      index_count = 0;
    end
    for (int m = 0; m < 4; m++) begin
      int slot;
      slot = index_count * 4 + m;
      index_slots[index_dest][slot] = data[16*m +: 16];
      if (slot < R_WEIGHT && int'(data[16*m +: 15]) > MAX_INDEX) begin
        model_error |= ERR_INDEX_RANGE;
        index_vector_bad[index_dest] = 1'b1;
        index_any_bad = 1'b1;
      end
    end
    index_count++;
    if (last || index_count == R_BEATS) begin
      index_active = 1'b0;
      index_received[index_dest] = 1'b1;
      if (last && index_count < R_BEATS) begin
        index_vector_failed();
      end
      if (!last) begin
        index_vector_failed();
        index_dropping = 1'b1;
      end
      if (index_received == 3'b111) begin
        index_wait_done(edge_number);
      end
    end
  endfunction

  function automatic void index_wait_done(longint edge_number);
    wait_end_edge = edge_number;
    model_phase = PHASE_ENCODE;
    index_dropping = 1'b0;
  endfunction

  // Follow one accepted result beat
  function automatic void model_result_beat(logic [127:0] data, logic user, logic last, longint offer_edge, longint edge_number);
    result_beat_count++;
    if (!user) begin
      if (model_phase != PHASE_DECODE) begin
        fail($sformatf("m' beat accepted outside decoding (phase %0d)", model_phase));
      end
      if (last) begin
        fail("m' beat carries res_tlast = 1");
      end
      message_valid_edge = offer_edge;
      message_accept_edge = edge_number;
      message_data = data;
      model_phase = PHASE_WAIT;
      index_received = '0;
      index_vector_bad = '0;
      index_active = 1'b0;
      index_dropping = 1'b0;
      index_any_bad = 1'b0;
      index_beats_in_wait = 0;
      index_beats_refused = 0;
      for (int d = 0; d < 3; d++) begin
        for (int s = 0; s < R_SLOTS; s++) begin
          index_slots[d][s] = '0;
        end
      end
    end else begin
      if (model_phase != PHASE_ENCODE) begin
        fail($sformatf("match beat accepted before all index vectors were received (phase %0d)", model_phase));
      end
      if (!last) begin
        fail("match beat carries res_tlast = 0");
      end
      if (data[127:1] != '0) begin
        fail($sformatf("match beat res_tdata[127:1] is not zero: %032h", data));
      end
      match_valid_edge = offer_edge;
      match_accept_edge = edge_number;
      match_data = data;
      model_phase = PHASE_IDLE;
      model_done = 1'b1;
      model_match = data[0];
      ready_expected_edge = edge_number + READY_RETURN;
    end
  endfunction

  // Monitors

  // Reset samples at the last core and axi edges, and how many are known
  logic core_reset_1 = 1'b1;
  logic core_reset_2 = 1'b1;
  logic core_reset_3 = 1'b1;
  int core_reset_samples = 0;
  bit core_checks_on = 1'b0;
  logic axi_reset_1 = 1'b1;
  logic axi_reset_2 = 1'b1;
  int axi_reset_samples = 0;
  bit axi_checks_on = 1'b0;
  longint axi_reset_epoch = 0;

  // Second edge after the last core reset is released, when the ports open
  longint core_release_edge = -1;

  // Result port state between edges
  bit result_was_valid = 1'b0;
  bit result_was_taken = 1'b0;
  longint result_offer_edge = -1;
  logic [127:0] result_last_data = '0;
  logic result_last_user = 1'b0;
  logic result_last_last = 1'b0;

  // Feedthrough history
  logic [264:0] feed_sample_1 = '0;
  logic [264:0] feed_sample_2 = '0;
  int feed_samples = 0;
  bit feed_driving = 1'b0;
  longint feed_marker_edge = -1;
  logic [255:0] feed_marker = '0;
  int feed_lag = -1;

  // Check the core_clk side at each rising edge
  always @(posedge core_clk) begin
    core_monitor();
  end

  // START writes in flight, and ld_tready while they are decided
  bit start_write_active = 1'b0;
  bit start_window_clean = 1'b1;
  longint start_fall_edge = -1;
  longint start_last_zero_edge = -1;
  int start_zero_edges = 0;

  task automatic core_monitor();
    longint edge_number;
    bit flops_in_reset;
    bit first_after_reset;
    logic [264:0] feed_now;
    edge_number = kem_tb_pkg::core_edge;

    // A reset sampled low at E holds the flops from E+2 to R+1, where R is
    // the first edge that samples it high again
    flops_in_reset = (core_reset_samples >= 2) && (core_reset_2 === 1'b0);
    first_after_reset = (core_reset_samples >= 3) && (core_reset_2 === 1'b1) && (core_reset_3 === 1'b0);
    if (flops_in_reset) begin
      core_checks_on = 1'b1;
    end
    if (first_after_reset) begin
      core_release_edge = edge_number;
    end

    // Check stream handshakes against the reset pipeline
    if (core_checks_on) begin
      if (flops_in_reset) begin
        if (ld_tready !== 1'b0) begin
          fail("ld_tready high while the core reset is in effect");
        end
        if (idx_tready !== 1'b0) begin
          fail("idx_tready high while the core reset is in effect");
        end
        if (res_tvalid !== 1'b0) begin
          fail("res_tvalid high while the core reset is in effect");
        end
      end else if (idx_tready !== 1'b1 && first_after_reset) begin
        fail("idx_tready low at the second edge after the core reset is released");
      end else if (idx_tready !== 1'b1) begin
        fail("idx_tready low outside reset");
      end
      if (first_after_reset && ld_tready !== 1'b1) begin
        fail("ld_tready low at the second edge after the core reset is released");
      end
      if (res_tvalid !== 1'b1 && (res_tdata !== '0 || res_tuser !== 1'b0 || res_tlast !== 1'b0)) begin
        fail("res_tdata, res_tuser or res_tlast not zero while res_tvalid is low");
      end
      if (!flops_in_reset && model_phase != PHASE_IDLE && ld_tready !== 1'b0) begin
        fail("ld_tready high during a decapsulation");
      end
      if (!flops_in_reset && match_accept_edge >= 0 && edge_number > match_accept_edge &&
          edge_number < match_accept_edge + READY_RETURN && ld_tready !== 1'b0) begin
        fail($sformatf("ld_tready high %0d cycle after the match beat was taken", edge_number - match_accept_edge));
      end
      if (edge_number == ready_expected_edge && !flops_in_reset && ld_tready !== 1'b1) begin
        fail($sformatf("ld_tready low %0d cycles after the match beat was taken", READY_RETURN));
      end
      if (result_was_valid && !result_was_taken && !flops_in_reset) begin
        if (res_tvalid !== 1'b1) begin
          fail("res_tvalid dropped before res_tready");
        end else if (res_tdata !== result_last_data || res_tuser !== result_last_user || res_tlast !== result_last_last) begin
          fail("result beat changed while waiting for res_tready");
        end
      end
    end

    // Note ld_tready while a START write is decided
    if (start_write_active) begin
      if (flops_in_reset || model_phase != PHASE_IDLE || edge_number - last_y_beat_edge <= 2) begin
        start_window_clean = 1'b0;
      end
      if (!flops_in_reset && ld_tready === 1'b0) begin
        if (start_fall_edge < 0) begin
          start_fall_edge = edge_number;
        end
        start_last_zero_edge = edge_number;
        start_zero_edges++;
      end
    end

    // Follow handshakes, the result port first, so that an index beat taken
    // with the m' beat counts in the new WAIT. Before the first reset has acted
    // the flops hold whatever they powered up with, and no handshake counts.
    if (flops_in_reset) begin
      if (core_checks_on) begin
        model_core_reset();
      end
      result_was_valid = 1'b0;
      result_was_taken = 1'b0;
    end else if (core_checks_on) begin
      if (ld_tvalid && ld_tready === 1'b1) begin
        model_load_beat(ld_tdata, ld_tdest, ld_tlast, edge_number);
      end
      if (res_tvalid === 1'b1 && (!result_was_valid || result_was_taken)) begin
        result_offer_edge = edge_number;
      end
      if (res_tvalid === 1'b1 && res_tready) begin
        model_result_beat(res_tdata, res_tuser, res_tlast, result_offer_edge, edge_number);
      end
      if (idx_tvalid && idx_tready === 1'b1) begin
        model_index_beat(idx_tdata, idx_tdest, idx_tlast, edge_number);
      end
      result_was_valid = (res_tvalid === 1'b1);
      result_was_taken = (res_tvalid === 1'b1) && res_tready;
    end
    result_last_data = res_tdata;
    result_last_user = res_tuser;
    result_last_last = res_tlast;

    // Check the feedthrough two edges back
    feed_now = {ft_in_valid, ft_in_tag, ft_in_data};
    if (feed_samples >= 2) begin
      if ({ft_out_valid, ft_out_tag, ft_out_data} !== feed_sample_2) begin
        fail("feedthrough output differs from the input two cycles earlier");
      end
    end
    if (feed_marker_edge >= 0 && feed_lag < 0 && edge_number > feed_marker_edge && ft_out_data === feed_marker) begin
      feed_lag = int'(edge_number - feed_marker_edge);
    end
    if (feed_driving && feed_marker_edge < 0 && edge_number >= 20) begin
      feed_marker_edge = edge_number;
      feed_marker = ft_in_data;
    end
    feed_sample_2 = feed_sample_1;
    feed_sample_1 = feed_now;
    if (feed_driving) begin
      feed_samples++;
    end

    core_reset_3 = core_reset_2;
    core_reset_2 = core_reset_1;
    core_reset_1 = core_rst_n;
    core_reset_samples++;
    irq_monitor(edge_number);
  endtask

  // AXI response bookkeeping
  int writes_addressed = 0;
  int writes_with_data = 0;
  int writes_answered = 0;
  int reads_addressed = 0;
  int reads_answered = 0;
  bit write_response_waiting = 1'b0;
  logic [1:0] write_response_held = '0;
  bit read_response_waiting = 1'b0;
  logic [31:0] read_data_held = '0;
  logic [1:0] read_response_held = '0;

  // Check the axi_clk side at each rising edge
  always @(posedge axi_clk) begin
    axi_monitor();
  end

  task automatic axi_monitor();
    bit flops_in_reset;
    flops_in_reset = (axi_reset_samples >= 2) && (axi_reset_2 === 1'b0);
    if (flops_in_reset) begin
      axi_checks_on = 1'b1;
    end
    // Drop the bench's own transactions at the first edge that samples the
    // reset low, as a master in the same reset would
    if (axi_rst_n === 1'b0 && axi_reset_1 !== 1'b0) begin
      axi_reset_epoch++;
    end
    if (axi_checks_on) begin
      if (flops_in_reset && (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0)) begin
        fail("an AXI ready is high while the AXI reset is in effect");
      end
      if (flops_in_reset && (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0)) begin
        fail("an AXI response is valid while the AXI reset is in effect");
      end
      if (write_response_waiting && !flops_in_reset) begin
        if (axil_bvalid !== 1'b1 || axil_bresp !== write_response_held) begin
          fail("write response changed before axil_bready");
        end
      end
      if (read_response_waiting && !flops_in_reset) begin
        if (axil_rvalid !== 1'b1 || axil_rresp !== read_response_held || axil_rdata !== read_data_held) begin
          fail("read response changed before axil_rready");
        end
      end
    end
    if (flops_in_reset) begin
      writes_addressed = 0;
      writes_with_data = 0;
      writes_answered = 0;
      reads_addressed = 0;
      reads_answered = 0;
      write_response_waiting = 1'b0;
      read_response_waiting = 1'b0;
    end else if (axi_checks_on) begin
      if (axil_awvalid && axil_awready === 1'b1) begin
        writes_addressed++;
      end
      if (axil_wvalid && axil_wready === 1'b1) begin
        writes_with_data++;
      end
      if (axil_arvalid && axil_arready === 1'b1) begin
        reads_addressed++;
      end
      if (axil_bvalid === 1'b1) begin
        if (writes_addressed <= writes_answered || writes_with_data <= writes_answered) begin
          fail("write response without a write");
        end
        if (axil_bready) begin
          writes_answered++;
        end
      end
      if (axil_rvalid === 1'b1) begin
        if (reads_addressed <= reads_answered) begin
          fail("read response without a read");
        end
        if (axil_rready) begin
          reads_answered++;
        end
      end
      write_response_waiting = (axil_bvalid === 1'b1) && !axil_bready;
      write_response_held = axil_bresp;
      read_response_waiting = (axil_rvalid === 1'b1) && !axil_rready;
      read_data_held = axil_rdata;
      read_response_held = axil_rresp;
    end
    axi_reset_2 = axi_reset_1;
    axi_reset_1 = axi_rst_n;
    axi_reset_samples++;
  endtask

  // Background drivers

  // Drive random feedthrough traffic in every cycle
  initial begin
    @(negedge core_clk);
    feed_driving = 1'b1;
    forever begin
      ft_in_data = {random_wide(), random_wide()};
      ft_in_tag = 8'(random_word());
      ft_in_valid = (random_below(4) != 0);
      @(negedge core_clk);
    end
  end

  // Drive res_tready: 0 always ready, 1 random, 2 held low
  int result_ready_mode = 0;

  initial begin
    forever begin
      @(negedge core_clk);
      case (result_ready_mode)
        0: res_tready = 1'b1;
        1: res_tready = (random_below(3) != 0);
        default: res_tready = 1'b0;
      endcase
    end
  end

  // Stream drivers

  typedef struct {
    logic [127:0] data;
    logic [2:0] dest;
    logic last;
  } load_beat_t;

  typedef struct {
    logic [63:0] data;
    logic [1:0] dest;
    logic last;
  } index_beat_t;

  load_beat_t load_plan[$];
  index_beat_t index_plan[$];
  int load_token = 0;
  int index_token = 0;
  longint load_first_edge = -1;
  longint load_last_edge = -1;
  longint index_first_edge = -1;
  longint index_last_edge = -1;

  // Send the load plan. While the engine is idle a beat may only wait where
  // y pacing or a START decision allows it.
  task automatic send_load_plan_body(input bit stalls_allowed, input int limit);
    int token;
    int waited;
    int allowed;
    int y_position;
    bit reported;
    bit start_seen;
    load_token++;
    token = load_token;
    load_first_edge = -1;
    y_position = 0;
    for (int b = 0; b < load_plan.size(); b++) begin
      @(negedge core_clk);
      ld_tvalid = 1'b1;
      ld_tdata = load_plan[b].data;
      ld_tdest = load_plan[b].dest;
      ld_tlast = load_plan[b].last;

      // Allow the y pacing and the wait of the first two beats after y
      if (b > 0 && load_plan[b].dest == 3'(DEST_Y) && load_plan[b - 1].dest == 3'(DEST_Y) && !load_plan[b - 1].last) begin
        y_position++;
      end else begin
        y_position = 0;
      end
      allowed = 0;
      if (b > 0 && (y_position > 0 || load_plan[b - 1].dest == 3'(DEST_Y))) begin
        allowed = 1;
      end
      if (b > 1 && load_plan[b - 2].dest == 3'(DEST_Y) && load_plan[b - 2].last) begin
        allowed = 1;
      end
      waited = 0;
      reported = 1'b0;
      start_seen = 1'b0;
      forever begin
        @(posedge core_clk);
        if (ld_tready === 1'b1) begin
          break;
        end
        waited++;
        if (start_write_active && !start_seen) begin
          allowed = allowed + START_HOLD;
          start_seen = 1'b1;
        end
        if (!stalls_allowed && b > 0 && waited > allowed && !reported) begin
          fail($sformatf("load beat %0d (tdest %0d) waited %0d cycles while the engine is idle", b, load_plan[b].dest, waited));
          reported = 1'b1;
        end
        if (waited > limit) begin
          fail($sformatf("load beat %0d (tdest %0d) not accepted after %0d cycles", b, load_plan[b].dest, limit));
          ld_tvalid = 1'b0;
          return;
        end
      end
      if (b == 0) begin
        load_first_edge = kem_tb_pkg::core_edge;
      end
      load_last_edge = kem_tb_pkg::core_edge;
    end
    fork
      begin
        @(negedge core_clk);
        if (load_token == token) begin
          ld_tvalid = 1'b0;
        end
      end
    join_none
  endtask

  // Send the index plan, one beat a cycle
  task automatic send_index_plan_body(input int limit);
    int token;
    int waited;
    index_token++;
    token = index_token;
    for (int b = 0; b < index_plan.size(); b++) begin
      @(negedge core_clk);
      idx_tvalid = 1'b1;
      idx_tdata = index_plan[b].data;
      idx_tdest = index_plan[b].dest;
      idx_tlast = index_plan[b].last;
      waited = 0;
      forever begin
        @(posedge core_clk);
        if (idx_tready === 1'b1) begin
          break;
        end
        waited++;
        if (waited > limit) begin
          fail($sformatf("index beat %0d not accepted after %0d cycles", b, limit));
          idx_tvalid = 1'b0;
          return;
        end
      end
      if (b == 0) begin
        index_first_edge = kem_tb_pkg::core_edge;
      end
      index_last_edge = kem_tb_pkg::core_edge;
    end
    fork
      begin
        @(negedge core_clk);
        if (index_token == token) begin
          idx_tvalid = 1'b0;
        end
      end
    join_none
  endtask

  function automatic void plan_load(int dest, ref logic [127:0] words [], input int first, input int count, input int last_at);
    load_beat_t beat;
    for (int k = first; k < first + count; k++) begin
      beat.data = words[k];
      beat.dest = 3'(dest);
      beat.last = (k == last_at);
      load_plan.push_back(beat);
    end
  endfunction

  function automatic void plan_index(int dest, ref logic [63:0] beats [], input int first, input int count, input int last_at);
    index_beat_t beat;
    for (int k = first; k < first + count; k++) begin
      beat.data = beats[k];
      beat.dest = 2'(dest);
      beat.last = (k == last_at);
      index_plan.push_back(beat);
    end
  endfunction

  // AXI4-Lite master

  bit axi_random_ready = 1'b0;

  function automatic logic ready_draw();
    return axi_random_ready ? (random_below(2) != 0) : 1'b1;
  endfunction

  // Write one register, with dropped set when an AXI reset loses the transaction
  task automatic axi_write_body(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] response, output bit dropped);
    longint epoch;
    bit address_done;
    bit data_done;
    int waited;
    epoch = axi_reset_epoch;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    dropped = 1'b0;
    response = 2'b11;
    @(negedge core_clk);
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_wvalid = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (axil_awvalid && axil_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (axil_wvalid && axil_wready === 1'b1) begin
        data_done = 1'b1;
      end
      @(negedge core_clk);
      if (address_done) begin
        axil_awvalid = 1'b0;
      end
      if (data_done) begin
        axil_wvalid = 1'b0;
      end
      if (axi_reset_epoch != epoch) begin
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        dropped = 1'b1;
        return;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("write to %02h not accepted", address));
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        return;
      end
    end
    waited = 0;
    forever begin
      axil_bready = ready_draw();
      @(posedge axi_clk);
      if (axil_bvalid === 1'b1 && axil_bready) begin
        response = axil_bresp;
        break;
      end
      @(negedge core_clk);
      if (axi_reset_epoch != epoch) begin
        axil_bready = 1'b0;
        dropped = 1'b1;
        return;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("no write response for %02h", address));
        axil_bready = 1'b0;
        return;
      end
    end
    @(negedge core_clk);
    axil_bready = 1'b0;
  endtask

  // Read one register
  task automatic axi_read_body(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                               output bit dropped);
    longint epoch;
    int waited;
    epoch = axi_reset_epoch;
    waited = 0;
    dropped = 1'b0;
    data = '0;
    response = 2'b11;
    @(negedge core_clk);
    axil_araddr = address;
    axil_arvalid = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (axil_arready === 1'b1) begin
        break;
      end
      @(negedge core_clk);
      if (axi_reset_epoch != epoch) begin
        axil_arvalid = 1'b0;
        dropped = 1'b1;
        return;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("read of %02h not accepted", address));
        axil_arvalid = 1'b0;
        return;
      end
    end
    @(negedge core_clk);
    axil_arvalid = 1'b0;
    waited = 0;
    forever begin
      axil_rready = ready_draw();
      @(posedge axi_clk);
      if (axil_rvalid === 1'b1 && axil_rready) begin
        data = axil_rdata;
        response = axil_rresp;
        break;
      end
      @(negedge core_clk);
      if (axi_reset_epoch != epoch) begin
        axil_rready = 1'b0;
        dropped = 1'b1;
        return;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("no read response for %02h", address));
        axil_rready = 1'b0;
        return;
      end
    end
    @(negedge core_clk);
    axil_rready = 1'b0;
  endtask

  // Read a register that must answer OKAY
  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit dropped;
    axi_read(address, data, response, dropped);
    if (dropped) begin
      fail($sformatf("read of %02h dropped", address));
    end else if (response !== OKAY) begin
      fail($sformatf("read of %02h answered %b", address, response));
    end
  endtask

  // Write CONTROL, check the response and follow its effect
  task automatic write_control_body(input logic [31:0] bits, input logic [3:0] strobe, input logic [1:0] expected,
                                    input string what);
    logic [1:0] response;
    bit dropped;
    bit start_write;
    longint issue_edge;
    start_write = bits[0] && strobe[0];
    issue_edge = kem_tb_pkg::core_edge;
    if (start_write) begin
      start_window_clean = (model_phase == PHASE_IDLE) && (core_release_edge < 0 || issue_edge - core_release_edge > 16);
      start_fall_edge = -1;
      start_last_zero_edge = -1;
      start_zero_edges = 0;
      start_write_active = 1'b1;
    end
    axi_write(REG_CONTROL, bits, strobe, response, dropped);
    start_write_active = 1'b0;
    if (dropped) begin
      fail($sformatf("%s: CONTROL write dropped", what));
      return;
    end
    if (response !== expected) begin
      fail($sformatf("%s: CONTROL write %08h answered %b, expected %b", what, bits, response, expected));
    end

    // A refused START holds ld_tready low for two cycles exactly
    if (start_write && response === SLVERR && start_window_clean && model_phase == PHASE_IDLE) begin
      if (start_zero_edges != START_HOLD || start_last_zero_edge - start_fall_edge != START_HOLD - 1) begin
        fail($sformatf("%s: ld_tready was low at %0d edges from edge %0d to %0d while the START write was decided, expected %0d in a row",
                       what, start_zero_edges, start_fall_edge, start_last_zero_edge, START_HOLD));
      end
    end
    if (response === OKAY && strobe[0]) begin
      if (bits[0]) begin
        model_phase = PHASE_DECODE;
        model_done = 1'b0;
        model_match = 1'b0;
        busy_rise_edge = start_fall_edge;
      end
      if (bits[1]) begin
        model_done = 1'b0;
        model_match = 1'b0;
      end
      if (bits[2]) begin
        model_error = '0;
      end
    end
  endtask

  // START is taken only when idle, with every vector valid and none loading
  function automatic logic [1:0] start_response();
    return (model_phase == PHASE_IDLE && model_valid == 5'h1F && !load_active && !load_dropping) ? OKAY : SLVERR;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Wait until the next rising edge is one of axi_clk's
  task automatic align_to_axi();
    @(negedge core_clk);
    while (kem_tb_pkg::core_edge % 2 != 0) begin
      @(negedge core_clk);
    end
  endtask

  // Wait for an axi_clk edge A with axil_awready high and return two falling
  // edges later, so that the next beat of a load plan is taken at A+3
  longint ready_phase_edge = -1;

  task automatic align_to_write_ready();
    int waited;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (axil_awready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 16) begin
        fail("axil_awready stays low while the register file is idle");
        break;
      end
    end
    ready_phase_edge = kem_tb_pkg::core_edge;
    @(negedge core_clk);
    @(negedge core_clk);
  endtask

  // Compare STATUS and ERROR with the bench model
  task automatic check_status_body(input string where);
    logic [31:0] status;
    logic [31:0] error;
    wait_cycles(SETTLE_CYCLES);
    read_register(REG_STATUS, status);
    read_register(REG_ERROR, error);
    if (status[0] !== (model_phase != PHASE_IDLE)) begin
      fail($sformatf("%s: STATUS.BUSY is %b", where, status[0]));
    end
    if (status[1] !== model_done) begin
      fail($sformatf("%s: STATUS.DONE is %b, expected %b", where, status[1], model_done));
    end
    if (status[2] !== model_match) begin
      fail($sformatf("%s: STATUS.MATCH is %b, expected %b", where, status[2], model_match));
    end
    if (status[3] !== 1'b0) begin
      fail($sformatf("%s: STATUS.CORE_RESET is set outside reset", where));
    end
    if (status[4] !== (model_phase == PHASE_WAIT)) begin
      fail($sformatf("%s: STATUS.WAIT_INDEX is %b", where, status[4]));
    end
    if (status[12:8] !== model_valid) begin
      fail($sformatf("%s: STATUS.VALID is %05b, expected %05b", where, status[12:8], model_valid));
    end
    if (error[3:0] !== model_error) begin
      fail($sformatf("%s: ERROR is %04b, expected %04b", where, error[3:0], model_error));
    end
    if ((status & ~STATUS_FIELDS) !== '0 || error[31:4] !== '0) begin
      fail($sformatf("%s: unlisted bits set, STATUS %08h, ERROR %08h", where, status, error));
    end
  endtask

  // Resets

  // Hold core_rst_n low for the given number of core edges, returning where
  // the first high sample is due
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Hold axi_rst_n low for the given number of axi edges
  task automatic axi_reset(input int cycles);
    align_to_axi();
    axi_rst_n = 1'b0;
    repeat (2 * cycles) @(negedge core_clk);
    axi_rst_n = 1'b1;
  endtask

  task automatic reset_both();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(12);
    align_to_axi();
    axi_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_cycles(8);
  endtask

  // Power-up with both resets at their minimum lengths and the core reset ending first. The
  // register file still holds its power-up values when the core leaves reset, and the sequencer
  // must not take them for a CONTROL write. Each run starts from all ones or from a seed whose
  // random start leaves a CONTROL request there (see the plusargs). Verilator draws each value
  // from the seed and the flip-flop's name, so renamed register-file flip-flops need new seeds.
  localparam longint POWER_UP_CORE_LOW = 1;
  localparam longint POWER_UP_AXI_LOW = 2;
  localparam int POWER_UP_WATCH = 40;

  task automatic power_up_body();
    longint core_release;
    longint axi_release;
    longint low_edge;
    int low_edges;
    int reads;
    bit watching;
    logic [31:0] status;
    logic [31:0] error;
    core_release = POWER_UP_CORE_LOW + CORE_RESET_CYCLES;
    axi_release = POWER_UP_AXI_LOW + 2 * AXI_RESET_CYCLES;
    if (kem_tb_pkg::core_edge > POWER_UP_CORE_LOW) begin
      fail($sformatf("bench error: power-up sequence started at edge %0d", kem_tb_pkg::core_edge));
    end
    progress($sformatf("power-up: core_rst_n low at edges %0d to %0d, axi_rst_n low at axi_clk edges %0d to %0d",
                       POWER_UP_CORE_LOW, core_release - 1, POWER_UP_AXI_LOW, axi_release - 2));
    low_edge = -1;
    low_edges = 0;
    reads = 0;
    watching = 1'b1;
    fork
      // Drive both resets
      begin
        while (kem_tb_pkg::core_edge <= axi_release) begin
          core_rst_n = !(kem_tb_pkg::core_edge >= POWER_UP_CORE_LOW && kem_tb_pkg::core_edge < core_release);
          axi_rst_n = !(kem_tb_pkg::core_edge >= POWER_UP_AXI_LOW && kem_tb_pkg::core_edge < axi_release);
          @(negedge core_clk);
        end
      end

      // Check ld_tready from the second edge after the core release
      begin
        while (kem_tb_pkg::core_edge < core_release + 2) begin
          @(negedge core_clk);
        end
        repeat (POWER_UP_WATCH) begin
          @(posedge core_clk);
          if (ld_tready !== 1'b1) begin
            if (low_edge < 0) begin
              low_edge = kem_tb_pkg::core_edge;
            end
            low_edges++;
          end
        end
        watching = 1'b0;
      end

      // Read STATUS and ERROR while no write is made
      begin
        while (kem_tb_pkg::core_edge < axi_release + 2) begin
          @(negedge core_clk);
        end
        while (watching) begin
          read_register(REG_STATUS, status);
          read_register(REG_ERROR, error);
          reads++;
          if (status !== '0 || error !== '0) begin
            fail($sformatf("power-up: STATUS %08h and ERROR %08h with no write made", status, error));
          end
        end
      end
    join
    progress($sformatf("power-up: ld_tready low at %0d of the %0d edges from edge %0d, STATUS and ERROR read %0d times",
                       low_edges, POWER_UP_WATCH, core_release + 2, reads));
    if (low_edges != 0) begin
      fail($sformatf("power-up: ld_tready low at %0d edges from edge %0d with no write made", low_edges, low_edge));
    end
    if (reads == 0) begin
      fail("bench error: STATUS was not read after power-up");
    end
  endtask

  bit power_up_busy = 1'b0;

  always begin
    wait (power_up_busy);
    power_up_body();
    power_up_busy = 1'b0;
  end

  task automatic power_up();
    power_up_busy = 1'b1;
    wait (!power_up_busy);
  endtask

  // Case files

  string case_name = "";
  logic [127:0] case_h [];
  logic [127:0] case_s [];
  logic [127:0] case_u [];
  logic [127:0] case_v [];
  logic [127:0] case_y [];
  logic [127:0] case_expect [];
  logic [63:0] case_r1 [];
  logic [63:0] case_r2 [];
  logic [63:0] case_e [];
  logic [127:0] key_h [];
  logic [127:0] key_s [];
  logic [127:0] key_y [];
  bit key_known = 1'b0;

  logic [127:0] read_words [0:WORDS-1];
  logic [63:0] read_beats [0:R_BEATS-1];

  // Read one hex file of 128-bit lines and check that it is complete
  task automatic read_wide(input string name, input string file, input int count, ref logic [127:0] target []);
    for (int k = 0; k < WORDS; k++) begin
      read_words[k] = '1;
    end
    $readmemh({"tests/cases/", name, "/", file}, read_words, 0, count - 1);
    target = new[count];
    for (int k = 0; k < count; k++) begin
      target[k] = read_words[k];
    end
    if (read_words[count - 1] === '1) begin
      fail($sformatf("case %s: %s is short", name, file));
    end
  endtask

  task automatic read_narrow(input string name, input string file, ref logic [63:0] target []);
    for (int k = 0; k < R_BEATS; k++) begin
      read_beats[k] = '1;
    end
    $readmemh({"tests/cases/", name, "/", file}, read_beats);
    target = new[R_BEATS];
    for (int k = 0; k < R_BEATS; k++) begin
      target[k] = read_beats[k];
    end
    if (read_beats[R_BEATS - 1] === '1) begin
      fail($sformatf("case %s: %s is short", name, file));
    end
  endtask

  task automatic read_case_body(input string name);
    case_name = name;
    read_wide(name, "h.hex", WORDS, case_h);
    read_wide(name, "s.hex", WORDS, case_s);
    read_wide(name, "u.hex", WORDS, case_u);
    read_wide(name, "v.hex", V_WORDS, case_v);
    read_wide(name, "y.hex", Y_BEATS, case_y);
    read_wide(name, "expect.hex", 2, case_expect);
    read_narrow(name, "r1.hex", case_r1);
    read_narrow(name, "r2.hex", case_r2);
    read_narrow(name, "e.hex", case_e);
    if (case_h[WORDS - 1][127:5] != '0 || case_s[WORDS - 1][127:5] != '0 || case_u[WORDS - 1][127:5] != '0) begin
      fail($sformatf("case %s: word 138 of h, s or u has bits above 4", name));
    end
  endtask

  function automatic bit key_matches();
    if (!key_known || model_valid[2:0] != 3'b111) begin
      return 1'b0;
    end
    for (int k = 0; k < WORDS; k++) begin
      if (case_h[k] !== key_h[k] || case_s[k] !== key_s[k]) begin
        return 1'b0;
      end
    end
    for (int k = 0; k < Y_BEATS; k++) begin
      if (case_y[k] !== key_y[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Load h, s and y of the current case
  // Send y first, because the beat after a y vector may wait a cycle and
  // would move the ciphertext that follows to the other axi_clk phase
  task automatic load_key();
    load_plan.delete();
    plan_load(DEST_Y, case_y, 0, Y_BEATS, Y_BEATS - 1);
    plan_load(DEST_H, case_h, 0, WORDS, WORDS - 1);
    plan_load(DEST_S, case_s, 0, WORDS, WORDS - 1);
    send_load_plan(1'b0, 100);
    key_h = new[WORDS];
    key_s = new[WORDS];
    key_y = new[Y_BEATS];
    for (int k = 0; k < WORDS; k++) begin
      key_h[k] = case_h[k];
      key_s[k] = case_s[k];
    end
    for (int k = 0; k < Y_BEATS; k++) begin
      key_y[k] = case_y[k];
    end
    key_known = 1'b1;
  endtask

  // Load u then v back to back. The register file raises axil_awready on
  // every other axi_clk edge while idle, so the first u beat is placed three
  // edges after an axi_clk edge with axil_awready high. The START write that
  // follows the last v beat then meets the same axi_clk phase and the same
  // ready phase every time, and the measured count does not move with them.
  task automatic load_ciphertext(output longint first_edge);
    load_plan.delete();
    plan_load(DEST_U, case_u, 0, WORDS, WORDS - 1);
    plan_load(DEST_V, case_v, 0, V_WORDS, V_WORDS - 1);
    align_to_write_ready();
    send_load_plan(1'b0, 100);
    first_edge = load_first_edge;
    if (load_last_edge - load_first_edge != WORDS + V_WORDS - 1) begin
      fail($sformatf("u and v took %0d cycles, expected %0d", load_last_edge - load_first_edge + 1, WORDS + V_WORDS));
    end
    if (first_edge != ready_phase_edge + 3) begin
      fail($sformatf("first u beat taken at edge %0d, %0d edges after axil_awready was high", first_edge, first_edge - ready_phase_edge));
    end
  endtask

  // Macro observation and the pass timing contract

  int instance_kind [MAX_INSTANCES];
  int lane_banks [3][$];
  int acc_banks [2][$];
  int v_bank = -1;
  int idx_bank = -1;
  int lanes = DEFAULT_LANES;
  int path_figure = -1;

  function automatic bit path_has(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Sort the macros by the bank they serve
  function automatic void classify_instances();
    int count;
    count = kem_tb_pkg::instance_paths.size();
    if (count > MAX_INSTANCES) begin
      fail("too many macro instances");
      return;
    end
    for (int i = 0; i < count; i++) begin
      string path;
      path = kem_tb_pkg::instance_paths[i];
      if (kem_tb_pkg::instance_widths[i] == 64) begin
        instance_kind[i] = KIND_IDX;
        if (idx_bank >= 0) begin
          fail("more than one 256x64 macro");
        end
        idx_bank = i;
      end else if (path_has(path, "u_bank_acc_a")) begin
        instance_kind[i] = KIND_ACC_A;
        acc_banks[0].push_back(i);
      end else if (path_has(path, "u_bank_acc_b")) begin
        instance_kind[i] = KIND_ACC_B;
        acc_banks[1].push_back(i);
      end else if (path_has(path, "u_bank_h")) begin
        instance_kind[i] = KIND_LANE_H;
        lane_banks[0].push_back(i);
      end else if (path_has(path, "u_bank_u")) begin
        instance_kind[i] = KIND_LANE_U;
        lane_banks[1].push_back(i);
      end else if (path_has(path, "u_bank_s")) begin
        instance_kind[i] = KIND_LANE_S;
        lane_banks[2].push_back(i);
      end else begin
        instance_kind[i] = KIND_V;
        if (v_bank >= 0) begin
          fail($sformatf("two macros outside the named banks: %s and %s", kem_tb_pkg::instance_paths[v_bank], path));
        end
        v_bank = i;
      end
    end
    if (count != 3 * lanes + 6) begin
      fail($sformatf("%0d macros, expected %0d", count, 3 * lanes + 6));
    end
    for (int kind = 0; kind < 3; kind++) begin
      if (lane_banks[kind].size() != lanes) begin
        fail($sformatf("%0d lane banks of kind %0d, expected %0d", lane_banks[kind].size(), kind, lanes));
      end
    end
    if (acc_banks[0].size() != 2 || acc_banks[1].size() != 2 || v_bank < 0 || idx_bank < 0) begin
      fail("accumulator pairs, v or idx macro missing");
    end
  endfunction

  kem_tb_pkg::access_t bank_events [MAX_INSTANCES][$];

  // Check every pass of one product against the timing contract
  function automatic void check_product(string name, int lane_kind, int pair, bit first_from_v, int passes,
                                        int weight, bit indices_known, logic [15:0] slots [], longint window_start,
                                        longint window_end);
    longint pass_start [];
    int start_count [WORDS];
    int runs;
    int source;
    int destination;
    int previous_destination;
    int failures_before;
    failures_before = failures;
    pass_start = new[passes];
    for (int w = 0; w < WORDS; w++) begin
      start_count[w] = 0;
    end

    // Lane banks: runs of 140 reads on consecutive edges
    for (int l = 0; l < lane_banks[lane_kind].size(); l++) begin
      int bank;
      longint run_edge;
      int run_length;
      int run_word;
      bank = lane_banks[lane_kind][l];
      runs = 0;
      run_length = 0;
      run_edge = -1;
      run_word = 0;
      for (int e = 0; e < bank_events[bank].size(); e++) begin
        kem_tb_pkg::access_t event_entry;
        event_entry = bank_events[bank][e];
        if (event_entry.edge_number < window_start || event_entry.edge_number > window_end) begin
          continue;
        end
        if (event_entry.write) begin
          fail($sformatf("%s: write to lane bank %s during the product", name, kem_tb_pkg::instance_paths[bank]));
          return;
        end
        if (run_length > 0 && event_entry.edge_number == run_edge + run_length) begin
          if (int'(event_entry.address) != (run_word + run_length) % WORDS) begin
            fail($sformatf("%s: lane bank %s read %0d of pass %0d is word %0d, expected %0d", name,
                           kem_tb_pkg::instance_paths[bank], run_length, runs - 1, event_entry.address,
                           (run_word + run_length) % WORDS));
            return;
          end
          run_length++;
        end else begin
          if (run_length > 0 && run_length != PASS_READS) begin
            fail($sformatf("%s: lane bank %s made %0d consecutive reads in pass %0d, expected %0d", name,
                           kem_tb_pkg::instance_paths[bank], run_length, runs - 1, PASS_READS));
            return;
          end
          if (runs >= passes) begin
            fail($sformatf("%s: lane bank %s makes more than %0d passes", name, kem_tb_pkg::instance_paths[bank], passes));
            return;
          end
          run_edge = event_entry.edge_number;
          run_word = int'(event_entry.address);
          run_length = 1;
          if (l == 0) begin
            pass_start[runs] = run_edge;
          end else if (pass_start[runs] != run_edge) begin
            fail($sformatf("%s: lane bank %s starts pass %0d at edge %0d, lane 0 at %0d", name,
                           kem_tb_pkg::instance_paths[bank], runs, run_edge, pass_start[runs]));
            return;
          end
          start_count[run_word]++;
          runs++;
        end
      end
      if (run_length != PASS_READS) begin
        fail($sformatf("%s: lane bank %s made %0d consecutive reads in its last pass, expected %0d", name,
                       kem_tb_pkg::instance_paths[bank], run_length, PASS_READS));
        return;
      end
      if (runs != passes) begin
        fail($sformatf("%s: lane bank %s made %0d passes, expected %0d", name, kem_tb_pkg::instance_paths[bank], runs, passes));
        return;
      end
    end
    for (int q = 1; q < passes; q++) begin
      if (pass_start[q] - pass_start[q - 1] != PASS_PERIOD) begin
        fail($sformatf("%s: pass %0d starts %0d cycles after pass %0d, expected %0d", name, q,
                       pass_start[q] - pass_start[q - 1], q - 1, PASS_PERIOD));
        return;
      end
    end

    // Lane start words against the index slots
    if (indices_known) begin
      int spare;
      spare = passes * lanes - weight;
      for (int s = 0; s < weight; s++) begin
        int index;
        int word;
        index = int'(slots[s][14:0]);
        if (index > MAX_INDEX) begin
          spare++;
          continue;
        end
        word = ((17669 - index) % 17669) >> 7;
        if (start_count[word] == 0) begin
          fail($sformatf("%s: no lane pass starts at word %0d for slot %0d (index %0d)", name, word, s, index));
          return;
        end
        start_count[word]--;
      end
    end

    // Source and destination accesses inside each pass
    previous_destination = -1;
    for (int q = 0; q < passes; q++) begin
      longint r0;
      int source_reads;
      int destination_writes;
      r0 = pass_start[q];
      source = (q == 0) ? (first_from_v ? v_bank : -1) : previous_destination;
      destination = -1;
      source_reads = 0;
      destination_writes = 0;
      for (int a = 0; a < 2; a++) begin
        int bank;
        bank = acc_banks[pair][a];
        for (int e = 0; e < bank_events[bank].size(); e++) begin
          kem_tb_pkg::access_t event_entry;
          event_entry = bank_events[bank][e];
          if (event_entry.edge_number < r0 || event_entry.edge_number >= r0 + PASS_PERIOD) begin
            continue;
          end
          if (event_entry.write) begin
            if (destination < 0) begin
              destination = bank;
            end
            if (bank != destination || bank == source) begin
              fail($sformatf("%s: pass %0d writes %s, which is not its destination", name, q, kem_tb_pkg::instance_paths[bank]));
              return;
            end
            if (event_entry.edge_number != r0 + WRITE_OFFSET + destination_writes ||
                int'(event_entry.address) != destination_writes) begin
              fail($sformatf("%s: pass %0d writes word %0d at R0+%0d, expected word %0d at R0+%0d", name, q,
                             event_entry.address, event_entry.edge_number - r0, destination_writes,
                             WRITE_OFFSET + destination_writes));
              return;
            end
            if (destination_writes == WORDS - 1 && event_entry.data[127:5] != '0) begin
              fail($sformatf("%s: pass %0d writes word 138 with bits above 4 set", name, q));
              return;
            end
            destination_writes++;
          end else begin
            if (bank != source) begin
              fail($sformatf("%s: pass %0d reads %s, which is not its source", name, q, kem_tb_pkg::instance_paths[bank]));
              return;
            end
          end
        end
      end
      if (source >= 0) begin
        for (int e = 0; e < bank_events[source].size(); e++) begin
          kem_tb_pkg::access_t event_entry;
          event_entry = bank_events[source][e];
          if (event_entry.edge_number < r0 || event_entry.edge_number >= r0 + PASS_PERIOD) begin
            continue;
          end
          if (event_entry.write) begin
            fail($sformatf("%s: pass %0d writes its source %s", name, q, kem_tb_pkg::instance_paths[source]));
            return;
          end
          if (event_entry.edge_number != r0 + SOURCE_OFFSET + source_reads || int'(event_entry.address) != source_reads) begin
            fail($sformatf("%s: pass %0d reads source word %0d at R0+%0d, expected word %0d at R0+%0d", name, q,
                           event_entry.address, event_entry.edge_number - r0, source_reads, SOURCE_OFFSET + source_reads));
            return;
          end
          source_reads++;
        end
        if (source_reads != WORDS) begin
          fail($sformatf("%s: pass %0d made %0d source reads, expected %0d", name, q, source_reads, WORDS));
          return;
        end
      end
      if ((q > 0 || !first_from_v) && v_bank >= 0) begin
        for (int e = 0; e < bank_events[v_bank].size(); e++) begin
          if (bank_events[v_bank][e].edge_number >= r0 && bank_events[v_bank][e].edge_number < r0 + PASS_PERIOD) begin
            fail($sformatf("%s: v bank accessed in pass %0d", name, q));
            return;
          end
        end
      end
      if (destination_writes != WORDS) begin
        fail($sformatf("%s: pass %0d wrote %0d words, expected %0d", name, q, destination_writes, WORDS));
        return;
      end
      previous_destination = destination;
    end

    // Read-to-write path, from the first pass
    begin
      longint lane_read;
      longint acc_write;
      lane_read = pass_start[0] + SOURCE_OFFSET;
      acc_write = pass_start[0] + WRITE_OFFSET;
      path_figure = int'(acc_write - lane_read + 1);
      if (path_figure != PATH_CYCLES) begin
        fail($sformatf("%s: lane read to accumulator write is %0d cycles", name, path_figure));
      end
    end
    if (failures == failures_before) begin
      progress($sformatf("%s: %0d passes from edge %0d, 148 apart, contract met", name, passes, pass_start[0]));
    end
  endfunction

  // Split the recorded accesses by macro and check both multiply phases
  function automatic void check_recorded_passes(longint decode_start, longint decode_end, longint encode_start,
                                                longint encode_end, bit r2_known);
    logic [15:0] y_slots [];
    logic [15:0] r2_slots [];
    for (int i = 0; i < MAX_INSTANCES; i++) begin
      bank_events[i].delete();
    end
    foreach (kem_tb_pkg::accesses[a]) begin
      bank_events[kem_tb_pkg::accesses[a].instance_id].push_back(kem_tb_pkg::accesses[a]);
    end
    y_slots = new[72];
    for (int s = 0; s < 72; s++) begin
      y_slots[s] = case_y[s / 8][16*(s % 8) +: 16];
    end
    r2_slots = new[R_SLOTS];
    for (int s = 0; s < R_SLOTS; s++) begin
      r2_slots[s] = index_slots[1][s];
    end
    check_product("u*y", 1, 0, 1'b1, (Y_WEIGHT + lanes - 1) / lanes, Y_WEIGHT, 1'b1, y_slots, decode_start, decode_end);
    check_product("h*r2", 0, 0, 1'b0, (R_WEIGHT + lanes - 1) / lanes, R_WEIGHT, r2_known, r2_slots, encode_start, encode_end);
    check_product("s*r2", 2, 1, 1'b0, (R_WEIGHT + lanes - 1) / lanes, R_WEIGHT, r2_known, r2_slots, encode_start, encode_end);
    for (int i = 0; i < MAX_INSTANCES; i++) begin
      bank_events[i].delete();
    end
  endfunction

  // Decapsulation

  // Reference figures of the run
  longint reference_cycles = -1;
  longint reference_register = -1;
  longint longest_cycles = -1;

  // Options of the next decapsulation
  bit option_hold_message = 1'b0;
  bit option_custom_indices = 1'b0;
  bit option_check_passes = 1'b1;
  bit option_random_result_ready = 1'b0;
  bit option_stream_during_decap = 1'b0;
  bit option_junk_before_wait = 1'b0;
  bit option_index_with_message = 1'b0;
  load_beat_t stream_plan[$];

  task automatic default_options();
    option_hold_message = 1'b0;
    option_custom_indices = 1'b0;
    option_check_passes = 1'b1;
    option_random_result_ready = 1'b0;
    option_stream_during_decap = 1'b0;
    option_junk_before_wait = 1'b0;
    option_index_with_message = 1'b0;
    index_plan.delete();
  endtask

  // Queue r1, r2 and e as the case gives them
  task automatic plan_case_indices();
    index_plan.delete();
    plan_index(0, case_r1, 0, R_BEATS, R_BEATS - 1);
    plan_index(1, case_r2, 0, R_BEATS, R_BEATS - 1);
    plan_index(2, case_e, 0, R_BEATS, R_BEATS - 1);
  endtask

  // Send index beats that must be discarded outside WAIT
  task automatic send_junk_indices();
    index_beat_t beat;
    index_beat_t saved [$];
    saved = index_plan;
    index_plan.delete();
    for (int b = 0; b < 5; b++) begin
      beat.data = {random_word(), random_word()} | 64'h8000_8000_8000_8000;
      beat.dest = 2'(b % 4);
      beat.last = (b == 2);
      index_plan.push_back(beat);
    end
    send_index_plan(4);
    index_plan = saved;
  endtask

  // Run one decapsulation of the current case with the key already loaded
  task automatic decapsulate_body(input string label);
    longint first_edge;
    longint start_edge;
    longint record_edge;
    longint waited;
    longint decap_cycles;
    longint normalized;
    longint message_stall;
    longint expected_register;
    longint last_v_edge;
    logic [31:0] status;
    logic [31:0] cycles_register;
    bit expected_match;
    bit r2_known;
    bit indices_sent;
    int failures_before;
    string verdict;
    failures_before = failures;
    indices_sent = 1'b0;
    progress($sformatf("%s: load u and v", label));
    load_ciphertext(first_edge);
    last_v_edge = load_last_edge;
    kem_tb_pkg::accesses.delete();
    kem_tb_pkg::recording = 1'b1;
    record_edge = kem_tb_pkg::core_edge;
    message_accept_edge = -1;
    match_accept_edge = -1;
    wait_end_edge = -1;
    if (option_hold_message || option_index_with_message) begin
      result_ready_mode = 2;
    end else if (option_random_result_ready) begin
      result_ready_mode = 1;
    end else begin
      result_ready_mode = 0;
    end
    if (start_response() != OKAY) begin
      fail($sformatf("bench error: %s: decapsulation asked for with VALID %05b", label, model_valid));
      kem_tb_pkg::recording = 1'b0;
      return;
    end
    write_control(CMD_START, 4'b0001, OKAY, {label, ": START"});
    start_edge = kem_tb_pkg::core_edge;
    if (model_phase != PHASE_DECODE) begin
      kem_tb_pkg::recording = 1'b0;
      return;
    end
    if (!option_custom_indices) begin
      plan_case_indices();
    end

    // Offer load beats that must wait for the end of the decapsulation
    if (option_stream_during_decap) begin
      fork
        begin
          load_plan = stream_plan;
          send_load_plan(1'b1, 20000);
        end
      join_none
    end
    if (option_junk_before_wait) begin
      send_junk_indices();
    end
    check_status({label, ": decoding"});
    waited = 0;
    while (message_accept_edge < 0 && waited < MESSAGE_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
      if (option_hold_message && res_tvalid === 1'b1) begin
        // Hold the m' beat and send beats that must still be discarded
        wait_cycles(4);
        if (option_junk_before_wait) begin
          send_junk_indices();
        end
        check_status({label, ": m' beat held"});
        result_ready_mode = option_random_result_ready ? 1 : 0;
        option_hold_message = 1'b0;
      end
      if (option_index_with_message && res_tvalid === 1'b1) begin
        // Offer the first index beat in the cycle the m' beat is taken
        wait_cycles(3);
        fork
          send_index_plan(4);
          begin
            @(negedge core_clk);
            result_ready_mode = 0;
            res_tready = 1'b1;
          end
        join
        indices_sent = 1'b1;
        if (index_first_edge != message_accept_edge) begin
          fail($sformatf("bench error: first index beat taken at edge %0d, m' at %0d", index_first_edge, message_accept_edge));
        end
        option_index_with_message = 1'b0;
      end
    end
    if (message_accept_edge < 0) begin
      fail($sformatf("%s: no m' beat within %0d cycles of START", label, MESSAGE_TIMEOUT));
      kem_tb_pkg::recording = 1'b0;
      return;
    end
    progress($sformatf("%s: m' %032h", label, message_data));
    if (message_data !== case_expect[0]) begin
      fail($sformatf("%s: m' is %032h, expected %032h", label, message_data, case_expect[0]));
    end

    // Hash engine: check WAIT, then send the supports
    if (!indices_sent) begin
      check_status({label, ": waiting for indices"});
      send_index_plan(4);
    end
    if (model_phase == PHASE_WAIT) begin
      fail($sformatf("%s: the index plan did not complete WAIT", label));
      kem_tb_pkg::recording = 1'b0;
      return;
    end

    // Match beat
    waited = 0;
    while (match_accept_edge < 0 && waited < MATCH_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (match_accept_edge < 0) begin
      fail($sformatf("%s: no match beat within %0d cycles of the last index beat", label, MATCH_TIMEOUT));
      kem_tb_pkg::recording = 1'b0;
      return;
    end
    kem_tb_pkg::recording = 1'b0;
    result_ready_mode = 0;
    expected_match = case_expect[1][0] && !index_any_bad;
    if (match_data[0] !== expected_match) begin
      fail($sformatf("%s: match is %0d, expected %0d", label, match_data[0], expected_match));
    end

    // Cycle count from the first u beat, with the m' stall taken out so that
    // every decapsulation of the run compares
    decap_cycles = (match_valid_edge - first_edge) - (wait_end_edge - message_accept_edge);
    message_stall = message_accept_edge - message_valid_edge;
    normalized = decap_cycles - message_stall;
    if (normalized > longest_cycles) begin
      longest_cycles = normalized;
    end
    check_status({label, ": done"});
    read_register(REG_CYCLES, cycles_register);
    if (reference_cycles < 0) begin
      reference_cycles = normalized;
      reference_register = longint'(cycles_register) - message_stall;
    end else begin
      if (normalized != reference_cycles) begin
        fail($sformatf("%s: decapsulation took %0d cycles, the first of this run %0d", label, normalized, reference_cycles));
      end
      if (longint'(cycles_register) - message_stall != reference_register) begin
        fail($sformatf("%s: CYCLES reads %0d, the first of this run %0d (m' stall %0d)", label, cycles_register,
                       reference_register, message_stall));
      end
    end

    // CYCLES counts from the edge that raises BUSY, where ld_tready is first
    // low for the START write, to the edge that raises the match beat's
    // res_tvalid, less the edges from the m' transfer to the last index transfer
    expected_register = (match_valid_edge - 1 - busy_rise_edge) - (wait_end_edge - message_accept_edge);
    if (busy_rise_edge < 0) begin
      fail($sformatf("%s: ld_tready never fell for the START write", label));
    end else if (longint'(cycles_register) != expected_register) begin
      fail($sformatf("%s: CYCLES reads %0d, expected %0d (BUSY from edge %0d, match valid at %0d, m' taken %0d, last index %0d)",
                     label, cycles_register, expected_register, busy_rise_edge, match_valid_edge, message_accept_edge, wait_end_edge));
    end

    // Pass timing contract
    r2_known = index_received[1] && !index_vector_bad[1];
    if (option_check_passes) begin
      check_recorded_passes(record_edge, message_accept_edge, wait_end_edge, match_valid_edge, r2_known);
    end
    kem_tb_pkg::accesses.delete();
    verdict = (failures == failures_before) ? ", checks passed" : "";
    progress($sformatf("%s: match %0d, %0d cycles (first u beat %0d, last v beat %0d, BUSY %0d, START answered %0d, m' %0d to %0d, WAIT ends %0d, match beat %0d), CYCLES %0d%s",
                       label, match_data[0], decap_cycles, first_edge, last_v_edge, busy_rise_edge, start_edge, message_valid_edge,
                       message_accept_edge, wait_end_edge, match_valid_edge, cycles_register, verdict));
  endtask

  // Finish a decapsulation started by hand, reading no register on the way
  task automatic finish_decapsulation_body(input string label);
    int waited;
    result_ready_mode = 0;
    wait_for_wait_phase();
    if (model_phase != PHASE_WAIT) begin
      return;
    end
    if (message_data !== case_expect[0]) begin
      fail($sformatf("%s: m' is %032h, expected %032h", label, message_data, case_expect[0]));
    end
    plan_case_indices();
    send_index_plan(4);
    waited = 0;
    while (model_phase != PHASE_IDLE && waited < MATCH_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (model_phase != PHASE_IDLE) begin
      fail($sformatf("%s: no match beat within %0d cycles of the last index beat", label, MATCH_TIMEOUT));
    end else if (match_data[0] !== case_expect[1][0]) begin
      fail($sformatf("%s: match is %0d, expected %0d", label, match_data[0], case_expect[1][0]));
    end
    progress($sformatf("%s: match %0d", label, match_data[0]));
  endtask

  // Decapsulate a case, loading its key only where it differs
  task automatic run_case(input string name);
    read_case(name);
    if (!key_matches()) begin
      progress($sformatf("%s: load h, s and y", name));
      load_key();
    end
    decapsulate(name);
  endtask


  // Long tasks run in service processes of their own, and callers only hand
  // them a request. Verilator inlines a task at every call, and the bench
  // then takes most of an hour to compile.

  // Load stream
  bit load_busy = 1'b0;
  bit load_stalls_allowed = 1'b0;
  int load_limit = 0;

  always begin
    wait (load_busy);
    send_load_plan_body(load_stalls_allowed, load_limit);
    load_busy = 1'b0;
  end

  task automatic send_load_plan(input bit stalls_allowed, input int limit);
    if (load_busy) begin
      fail("bench error: load stream already in use");
    end
    load_stalls_allowed = stalls_allowed;
    load_limit = limit;
    load_busy = 1'b1;
    wait (!load_busy);
  endtask

  // Index stream
  bit index_busy = 1'b0;
  int index_limit = 0;

  always begin
    wait (index_busy);
    send_index_plan_body(index_limit);
    index_busy = 1'b0;
  end

  task automatic send_index_plan(input int limit);
    if (index_busy) begin
      fail("bench error: index stream already in use");
    end
    index_limit = limit;
    index_busy = 1'b1;
    wait (!index_busy);
  endtask

  // AXI write channel
  bit write_busy = 1'b0;
  logic [7:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  logic [1:0] write_response = '0;
  bit write_dropped = 1'b0;

  always begin
    wait (write_busy);
    axi_write_body(write_address, write_data, write_strobe, write_response, write_dropped);
    write_busy = 1'b0;
  end

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit dropped);
    if (write_busy) begin
      fail("bench error: write channel already in use");
    end
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_busy = 1'b1;
    wait (!write_busy);
    response = write_response;
    dropped = write_dropped;
  endtask

  // AXI read channel
  bit read_busy = 1'b0;
  logic [7:0] read_address = '0;
  logic [31:0] read_data = '0;
  logic [1:0] read_response = '0;
  bit read_dropped = 1'b0;

  always begin
    wait (read_busy);
    axi_read_body(read_address, read_data, read_response, read_dropped);
    read_busy = 1'b0;
  end

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit dropped);
    if (read_busy) begin
      fail("bench error: read channel already in use");
    end
    read_address = address;
    read_busy = 1'b1;
    wait (!read_busy);
    data = read_data;
    response = read_response;
    dropped = read_dropped;
  endtask

  // CONTROL writes
  bit control_busy = 1'b0;
  logic [31:0] control_bits = '0;
  logic [3:0] control_strobe = '0;
  logic [1:0] control_expected = '0;
  string control_what = "";

  always begin
    wait (control_busy);
    write_control_body(control_bits, control_strobe, control_expected, control_what);
    control_busy = 1'b0;
  end

  task automatic write_control(input logic [31:0] bits, input logic [3:0] strobe, input logic [1:0] expected,
                               input string what);
    if (control_busy) begin
      fail("bench error: CONTROL writer already in use");
    end
    control_bits = bits;
    control_strobe = strobe;
    control_expected = expected;
    control_what = what;
    control_busy = 1'b1;
    wait (!control_busy);
  endtask

  // STATUS and ERROR against the model
  bit status_busy = 1'b0;
  string status_where = "";

  always begin
    wait (status_busy);
    check_status_body(status_where);
    status_busy = 1'b0;
  end

  task automatic check_status(input string where);
    if (status_busy) begin
      fail("bench error: status check already in use");
    end
    status_where = where;
    status_busy = 1'b1;
    wait (!status_busy);
  endtask

  // Case files
  bit case_busy = 1'b0;
  string case_request = "";

  always begin
    wait (case_busy);
    read_case_body(case_request);
    case_busy = 1'b0;
  end

  task automatic read_case(input string name);
    case_request = name;
    case_busy = 1'b1;
    wait (!case_busy);
  endtask

  // Decapsulations
  bit decap_busy = 1'b0;
  string decap_label = "";

  always begin
    wait (decap_busy);
    decapsulate_body(decap_label);
    decap_busy = 1'b0;
  end

  task automatic decapsulate(input string label);
    decap_label = label;
    decap_busy = 1'b1;
    wait (!decap_busy);
  endtask

  // Decapsulations started by hand
  bit finish_busy = 1'b0;
  string finish_label = "";

  always begin
    wait (finish_busy);
    finish_decapsulation_body(finish_label);
    finish_busy = 1'b0;
  end

  task automatic finish_decapsulation(input string label);
    finish_label = label;
    finish_busy = 1'b1;
    wait (!finish_busy);
  endtask

  // Random traffic
  bit traffic_busy = 1'b0;

  always begin
    wait (traffic_busy);
    random_traffic_body();
    traffic_busy = 1'b0;
  end

  task automatic random_traffic();
    traffic_busy = 1'b1;
    wait (!traffic_busy);
  endtask

  // Interrupt model

  // The bench follows INT_ENABLE through the write responses at the port, exactly, and takes
  // DONE, ERROR and WAIT_INDEX from its own model. That model moves at the port events, a few
  // cycles from the registers, and learns a CONTROL write's clear only after its response, so
  // axil_irq is compared where each enabled source has held still for IRQ_SETTLE core cycles.
  localparam int IRQ_SETTLE = 24;

  // Interrupt latencies, in axi_clk cycles
  localparam int IRQ_SET = 0;
  localparam int IRQ_CLEAR = 1;
  localparam int IRQ_ENABLE = 2;
  localparam int IRQ_WAIT_SET = 3;
  localparam int IRQ_WAIT_CLEAR = 4;
  localparam int IRQ_UNMEASURED = -100;

  logic [2:0] model_int_enable = '0;
  bit irq_checks_on = 1'b0;
  bit irq_model_paused = 1'b0;
  logic irq_axi_reset_1 = 1'b1;
  logic irq_axi_reset_2 = 1'b1;
  logic irq_axi_reset_3 = 1'b1;
  int irq_axi_samples = 0;
  logic irq_core_reset_last = 1'b1;
  bit irq_done_source = 1'b0;
  bit irq_error_source = 1'b0;
  longint irq_done_steady_edge = 0;
  longint irq_error_steady_edge = 0;
  bit irq_wait_source = 1'b0;
  longint irq_wait_steady_edge = 0;
  bit irq_expected = 1'b0;
  bit irq_expected_known = 1'b0;
  logic irq_level = 1'b0;
  int irq_compared = 0;

  // Write in flight at the port
  logic [7:0] irq_write_address = '0;
  logic [31:0] irq_write_data = '0;
  logic [3:0] irq_write_strobe = '0;
  bit irq_response_waiting = 1'b0;

  // Events since the last mark, at the edges where the bench sees them
  logic irq_mark_level = 1'b0;
  int irq_changes = 0;
  longint irq_change_edge = -1;
  longint irq_last_change_edge = -1;
  longint irq_change_edges [$];
  longint irq_response_edge = -1;
  longint irq_address_edge = -1;
  longint irq_data_edge = -1;
  longint axi_reset_low_edge = -1;
  longint core_reset_low_edge = -1;
  int irq_figure [5] = '{IRQ_UNMEASURED, IRQ_UNMEASURED, IRQ_UNMEASURED, IRQ_UNMEASURED, IRQ_UNMEASURED};

  // Follow the interrupt at every core_clk edge, after the core model
  function automatic void irq_monitor(longint edge_number);
    bit sources_move;
    bit irq_in_reset;
    bit cleared_here;

    // Note the first edge of each reset pulse
    if (core_rst_n === 1'b0 && irq_core_reset_last !== 1'b0) begin
      core_reset_low_edge = edge_number;
    end
    irq_core_reset_last = core_rst_n;

    // Hold off the comparison while a source moves in the model
    sources_move = control_busy || (write_busy && write_address[7:2] == REG_CONTROL[7:2]) || irq_model_paused ||
                   core_rst_n !== 1'b1 || core_reset_1 !== 1'b1 || core_reset_2 !== 1'b1 || core_reset_3 !== 1'b1;
    if (sources_move || model_done != irq_done_source) begin
      irq_done_steady_edge = edge_number + IRQ_SETTLE;
    end
    if (sources_move || (model_error != '0) != irq_error_source) begin
      irq_error_steady_edge = edge_number + IRQ_SETTLE;
    end
    if (sources_move || (model_phase == PHASE_WAIT) != irq_wait_source) begin
      irq_wait_steady_edge = edge_number + IRQ_SETTLE;
    end
    irq_done_source = model_done;
    irq_error_source = (model_error != '0);
    irq_wait_source = (model_phase == PHASE_WAIT);
    if (edge_number % 2 != 0) begin
      return;
    end

    // axil_irq was cleared at the last axi_clk edge when axi_rst_n was sampled low three edges
    // ago, and the register file's logic is cleared at this edge when it was two edges ago
    if (axi_rst_n === 1'b0 && irq_axi_reset_1 !== 1'b0) begin
      axi_reset_low_edge = edge_number;
    end
    irq_in_reset = (irq_axi_samples >= 3) && (irq_axi_reset_3 === 1'b0);
    cleared_here = (irq_axi_samples >= 2) && (irq_axi_reset_2 === 1'b0);
    if (irq_in_reset) begin
      irq_checks_on = 1'b1;
    end

    // Compare with what the model gave at the last axi_clk edge
    if (irq_checks_on) begin
      if ($isunknown(axil_irq)) begin
        fail("axil_irq is unknown");
      end else if (irq_in_reset && axil_irq !== 1'b0) begin
        fail("axil_irq high while the register-file reset is in effect");
      end else if (!irq_in_reset && irq_expected_known && axil_irq !== irq_expected) begin
        fail($sformatf("axil_irq is %b, expected %b (INT_ENABLE %03b, DONE %0d, ERROR %04b, WAIT_INDEX %0d)", axil_irq,
                       irq_expected, model_int_enable, model_done, model_error, irq_wait_source));
      end
      if (irq_in_reset || irq_expected_known) begin
        irq_compared++;
      end
      if (axil_irq !== irq_level) begin
        irq_changes++;
        if (irq_change_edge < 0) begin
          irq_change_edge = edge_number;
        end
        irq_last_change_edge = edge_number;
        irq_change_edges.push_back(edge_number);
      end
    end
    irq_level = axil_irq;

    // Follow INT_ENABLE. A write takes effect at the edge that raises its response.
    if (irq_in_reset) begin
      model_int_enable = '0;
    end
    if (cleared_here) begin
      irq_response_waiting = 1'b0;
    end else if (irq_axi_samples >= 2) begin
      if (axil_awvalid && axil_awready === 1'b1) begin
        irq_write_address = axil_awaddr;
        irq_address_edge = edge_number;
      end
      if (axil_wvalid && axil_wready === 1'b1) begin
        irq_write_data = axil_wdata;
        irq_write_strobe = axil_wstrb;
        irq_data_edge = edge_number;
      end
      if (axil_bvalid === 1'b1 && !irq_response_waiting) begin
        if (irq_response_edge < 0) begin
          irq_response_edge = edge_number;
        end
        if (irq_write_address[7:2] == REG_INT_ENABLE[7:2] && irq_write_strobe[0] && axil_bresp === OKAY) begin
          model_int_enable = irq_write_data[2:0];
        end
      end
      irq_response_waiting = (axil_bvalid === 1'b1) && !axil_bready;
    end

    // Predict the next edge from the sources and INT_ENABLE as they stand now
    if (cleared_here) begin
      irq_expected = 1'b0;
      irq_expected_known = 1'b1;
    end else begin
      irq_expected = (irq_done_source && model_int_enable[0]) || (irq_error_source && model_int_enable[1]) ||
                     (irq_wait_source && model_int_enable[2]);
      irq_expected_known = (!model_int_enable[0] || edge_number >= irq_done_steady_edge) &&
                           (!model_int_enable[1] || edge_number >= irq_error_steady_edge) &&
                           (!model_int_enable[2] || edge_number >= irq_wait_steady_edge);
    end
    irq_axi_reset_3 = irq_axi_reset_2;
    irq_axi_reset_2 = irq_axi_reset_1;
    irq_axi_reset_1 = axi_rst_n;
    irq_axi_samples++;
  endfunction

  // Tests

  // Check PARAMS
  task automatic check_params();
    logic [31:0] params;
    read_register(REG_PARAMS, params);
    if (params[7:0] !== 8'(DEFAULT_LANES)) begin
      fail($sformatf("PARAMS.LANES is %0d, expected %0d", params[7:0], DEFAULT_LANES));
    end
    if (params[31:16] !== 16'd17669) begin
      fail($sformatf("PARAMS[31:16] is %0d, expected 17669", params[31:16]));
    end
    if (params[15:8] !== 8'd0) begin
      fail($sformatf("PARAMS[15:8] is %02h", params[15:8]));
    end
  endtask

  task automatic test_workload();
    string cases [7];
    cases = '{"honest_0", "honest_1", "honest_2", "honest_3", "honest_zero", "honest_ones", "errors_16"};
    check_params();
    check_status("after reset");
    foreach (cases[c]) begin
      run_case(cases[c]);
    end
    $display("FIGURE decap_cycles %0d", longest_cycles);
    $display("FIGURE lane_to_acc_cycles %0d", path_figure);
    $display("FIGURE feedthrough_cycles %0d", feed_lag);
    if (feed_lag != 2) begin
      fail($sformatf("feedthrough delay is %0d cycles", feed_lag));
    end
  endtask

  task automatic test_errors();
    string cases [6];
    cases = '{"symbol_3", "symbol_40", "errors_15", "errors_16", "errors_16_odd", "errors_16_root"};
    enable_interrupt(2'b01);
    foreach (cases[c]) begin
      run_case(cases[c]);
    end
  endtask

  task automatic test_tamper();
    string cases [5];
    cases = '{"tamper_u", "tamper_u_last", "tamper_v", "tamper_v_last", "zero_ciphertext"};
    enable_interrupt(2'b01);
    foreach (cases[c]) begin
      run_case(cases[c]);
    end
  endtask

  task automatic test_padding();
    string cases [6];
    cases = '{"padding", "padding_range", "slot_bit15", "repeat_index", "rm_noise", "rm_ties"};
    enable_interrupt(2'b01);
    foreach (cases[c]) begin
      run_case(cases[c]);
    end
  endtask

  task automatic test_range();
    string cases [3];
    enable_interrupt(2'b10);
    run_case("y_max");
    run_case("r_max");

    // y with 17669 is refused, and so is START with the whole write
    read_case("y_range");
    progress("y_range: load h, s and y");
    load_key();
    check_status("y_range loaded");
    write_control(CMD_START | CMD_CLEAR_ERROR, 4'b0001, SLVERR, "y_range: START with CLEAR_ERROR");
    check_status("y_range refused");
    write_control(CMD_CLEAR_ERROR, 4'b0001, OKAY, "y_range: CLEAR_ERROR");
    check_status("y_range cleared");

    // Out-of-range indices force match 0 in the same time
    cases = '{"r1_range", "r2_range", "e_range"};
    foreach (cases[c]) begin
      run_case(cases[c]);
      write_control(CMD_CLEAR_ERROR, 4'b0001, OKAY, {cases[c], ": CLEAR_ERROR"});
    end
  endtask

  // Send a vector of one case file with the given tlast position
  task automatic send_vector(input int dest, input int count, input int last_at, input bit stalls_allowed);
    load_plan.delete();
    case (dest)
      DEST_H: plan_load(dest, case_h, 0, count, last_at);
      DEST_S: plan_load(dest, case_s, 0, count, last_at);
      DEST_Y: plan_load(dest, case_y, 0, count, last_at);
      DEST_U: plan_load(dest, case_u, 0, count, last_at);
      default: plan_load(dest, case_v, 0, count, last_at);
    endcase
    send_load_plan(stalls_allowed, 100);
  endtask

  task automatic test_framing();
    logic [127:0] bad_y [];
    load_beat_t beat;
    enable_interrupt(2'b10);

    // Reference decapsulation, with index beats sent outside WAIT
    read_case("y_range");
    bad_y = case_y;
    read_case("honest_0");
    load_key();
    option_junk_before_wait = 1'b1;
    option_hold_message = 1'b1;
    progress("junk index beats before START");
    send_junk_indices();
    decapsulate("honest_0 with index beats outside WAIT");
    default_options();

    // Early tlast: the next beat starts a new vector
    progress("load: early tlast on h");
    load_plan.delete();
    plan_load(DEST_H, case_h, 0, 70, 69);
    plan_load(DEST_Y, case_y, 0, Y_BEATS, Y_BEATS - 1);
    send_load_plan(1'b0, 100);
    check_status("early tlast on h");
    write_control(CMD_START, 4'b0001, SLVERR, "START with h invalid");

    // Missing tlast: beats dropped up to the next tlast
    progress("load: missing tlast on s");
    load_plan.delete();
    plan_load(DEST_S, case_s, 0, WORDS, -1);
    plan_load(DEST_Y, bad_y, 0, Y_BEATS, Y_BEATS - 1);
    send_load_plan(1'b1, 100);
    check_status("missing tlast on s");

    // Illegal tdest: dropped up to tlast
    progress("load: illegal tdest");
    load_plan.delete();
    beat.data = random_wide();
    beat.dest = 3'd5;
    beat.last = 1'b0;
    load_plan.push_back(beat);
    plan_load(DEST_Y, bad_y, 0, Y_BEATS, Y_BEATS - 1);
    beat.dest = 3'd6;
    beat.last = 1'b1;
    load_plan.push_back(beat);
    beat.dest = 3'd7;
    load_plan.push_back(beat);
    send_load_plan(1'b1, 100);
    check_status("illegal tdest");

    // Reset the core in the middle of h, so the rest arrives as a new vector
    write_control(CMD_CLEAR_ERROR, 4'b0001, OKAY, "CLEAR_ERROR");
    progress("load: core reset in the middle of h");
    send_vector(DEST_H, 70, -1, 1'b0);
    load_plan.delete();
    plan_load(DEST_H, case_h, 70, WORDS - 70, WORDS - 1);
    fork
      send_load_plan(1'b1, 100);
      core_reset(CORE_RESET_CYCLES);
    join
    check_status("h resumed after a core reset");
    write_control(CMD_START, 4'b0001, SLVERR, "START after a mid-vector reset");
    load_key();

    // Hold one load beat through a decapsulation
    stream_plan.delete();
    beat.data = case_h[0];
    beat.dest = 3'(DEST_H);
    beat.last = 1'b1;
    stream_plan.push_back(beat);
    option_stream_during_decap = 1'b1;
    decapsulate("honest_0 reloaded, with a load beat held during the decapsulation");
    default_options();
    wait (!load_busy);
    check_status("load beat taken after the decapsulation");
    send_vector(DEST_H, WORDS, WORDS - 1, 1'b0);
    write_control(CMD_CLEAR_ERROR, 4'b0001, OKAY, "CLEAR_ERROR");

    // Index port: early tlast on r1
    option_custom_indices = 1'b1;
    index_plan.delete();
    plan_index(0, case_r1, 0, 10, 9);
    plan_index(1, case_r2, 0, R_BEATS, R_BEATS - 1);
    plan_index(2, case_e, 0, R_BEATS, R_BEATS - 1);
    decapsulate("index: early tlast on r1");
    default_options();
    write_control(CMD_CLEAR_ERROR, 4'b0001, OKAY, "CLEAR_ERROR");

    // Index port: missing tlast on r2, then a beat that must be dropped
    option_custom_indices = 1'b1;
    index_plan.delete();
    plan_index(0, case_r1, 0, R_BEATS, R_BEATS - 1);
    plan_index(1, case_r2, 0, R_BEATS, -1);
    plan_index(2, case_e, 0, 1, 0);
    plan_index(2, case_e, 0, R_BEATS, R_BEATS - 1);
    decapsulate("index: missing tlast on r2");
    default_options();
    write_control(CMD_CLEAR_ERROR, 4'b0001, OKAY, "CLEAR_ERROR");

    // Index port: drop left over from the last WAIT
    // End WAIT with an e that lacks tlast and send nothing after it. The next
    // m' beat must end that drop, or r1 of the honest run below is dropped.
    option_custom_indices = 1'b1;
    index_plan.delete();
    plan_index(0, case_r1, 0, R_BEATS, R_BEATS - 1);
    plan_index(1, case_r2, 0, R_BEATS, R_BEATS - 1);
    plan_index(2, case_e, 0, R_BEATS, -1);
    decapsulate("index: e without tlast ends WAIT");
    default_options();
    write_control(CMD_CLEAR_ERROR, 4'b0001, OKAY, "CLEAR_ERROR");
    decapsulate("index: honest run after a drop left over from the last WAIT");
    if (match_accept_edge < 0 || match_data[0] !== 1'b1) begin
      fail("index: honest run after a left-over drop did not end with match 1");
    end

    // Index port: illegal tdest, dropped to tlast
    option_custom_indices = 1'b1;
    index_plan.delete();
    plan_index(3, case_r1, 0, 2, -1);
    plan_index(0, case_r1, 2, 1, -1);
    plan_index(3, case_r1, 3, 1, 3);
    plan_index(0, case_r1, 0, R_BEATS, R_BEATS - 1);
    plan_index(1, case_r2, 0, R_BEATS, R_BEATS - 1);
    plan_index(2, case_e, 0, R_BEATS, R_BEATS - 1);
    decapsulate("index: illegal tdest");
    default_options();
    write_control(CMD_CLEAR_ERROR, 4'b0001, OKAY, "CLEAR_ERROR");

    // Index port: r2 sent twice, the second copy discarded beat by beat
    option_custom_indices = 1'b1;
    index_plan.delete();
    plan_index(1, case_r2, 0, R_BEATS, R_BEATS - 1);
    plan_index(0, case_r1, 0, R_BEATS, R_BEATS - 1);
    plan_index(1, case_r2, 0, R_BEATS, R_BEATS - 1);
    plan_index(2, case_e, 0, R_BEATS, R_BEATS - 1);
    decapsulate("index: r2 twice");
    default_options();
    write_control(CMD_CLEAR_ERROR, 4'b0001, OKAY, "CLEAR_ERROR");

    // Index port: reset the core in the middle of r1 and send the rest in the next WAIT
    progress("index: core reset in the middle of r1");
    mid_index_reset();
  endtask

  // Abort a decapsulation in WAIT with a core reset, then resume the index stream
  task automatic mid_index_reset();
    longint first_edge;
    int beats_before;
    load_key();
    load_ciphertext(first_edge);
    write_control(CMD_START, 4'b0001, OKAY, "START");
    wait_for_wait_phase();
    index_plan.delete();
    plan_index(0, case_r1, 0, 10, -1);
    send_index_plan(4);
    index_plan.delete();
    plan_index(0, case_r1, 10, R_BEATS - 10, R_BEATS - 1);
    beats_before = result_beat_count;
    idx_tvalid = 1'b1;
    idx_tdata = case_r1[10];
    idx_tdest = 2'd0;
    idx_tlast = 1'b0;
    core_reset(CORE_RESET_CYCLES);
    idx_tvalid = 1'b0;
    wait_cycles(3);
    if (result_beat_count != beats_before) begin
      fail("result beat after the aborting reset");
    end
    check_status("decapsulation aborted in WAIT");
    write_control(CMD_START, 4'b0001, SLVERR, "START after the reset");
    load_key();
    option_custom_indices = 1'b1;
    plan_index(1, case_r2, 0, R_BEATS, R_BEATS - 1);
    plan_index(2, case_e, 0, R_BEATS, R_BEATS - 1);
    decapsulate("index: rest of r1 in the next WAIT");
    default_options();
  endtask

  // Wait for the m' beat of a decapsulation that was started by hand
  task automatic wait_for_wait_phase();
    int waited;
    waited = 0;
    while (model_phase != PHASE_WAIT) begin
      @(negedge core_clk);
      waited++;
      if (waited > MESSAGE_TIMEOUT) begin
        fail("no m' beat");
        return;
      end
    end
  endtask

  // Stream rules that were settled after the first release of the interface
  task automatic test_ports();
    logic [127:0] new_u [];
    logic [127:0] range_y [];
    load_beat_t beat;
    logic [31:0] status;
    enable_interrupt(2'b10);
    read_case("y_range");
    range_y = case_y;
    read_case("tamper_u");
    new_u = case_u;
    read_case("honest_1");
    load_key();
    decapsulate("honest_1");

    // A new tdest ends the open load vector as invalid and starts another
    progress("load: s begins in the middle of h");
    load_plan.delete();
    plan_load(DEST_H, case_h, 0, 70, -1);
    plan_load(DEST_S, case_s, 0, WORDS, WORDS - 1);
    send_load_plan(1'b0, 100);
    check_status("s after h was cut");
    progress("load: an illegal tdest cuts s, then y cuts u");
    load_plan.delete();
    plan_load(DEST_S, case_s, 0, 10, -1);
    beat.data = random_wide();
    beat.dest = 3'd6;
    beat.last = 1'b0;
    load_plan.push_back(beat);
    beat.last = 1'b1;
    load_plan.push_back(beat);
    plan_load(DEST_U, case_u, 0, 20, -1);
    plan_load(DEST_Y, case_y, 0, Y_BEATS, Y_BEATS - 1);
    send_load_plan(1'b0, 100);
    check_status("y after u was cut");
    write_control(CMD_CLEAR_ERROR, 4'b0001, OKAY, "CLEAR_ERROR");

    // LOAD_RANGE comes with the beat, even if the vector then ends early
    progress("load: y with position 17669 in beat 2, cut by tlast on beat 3");
    load_plan.delete();
    plan_load(DEST_Y, range_y, 0, 4, 3);
    plan_load(DEST_H, case_h, 0, WORDS, WORDS - 1);
    plan_load(DEST_S, case_s, 0, WORDS, WORDS - 1);
    plan_load(DEST_Y, case_y, 0, Y_BEATS, Y_BEATS - 1);
    send_load_plan(1'b0, 100);
    check_status("short y with a position out of range, then h, s and y");
    write_control(CMD_CLEAR_ERROR, 4'b0001, OKAY, "CLEAR_ERROR");

    // A new tdest ends the open index vector as received and bad
    option_custom_indices = 1'b1;
    index_plan.delete();
    plan_index(0, case_r1, 0, 10, -1);
    plan_index(1, case_r2, 0, R_BEATS, R_BEATS - 1);
    plan_index(2, case_e, 0, R_BEATS, R_BEATS - 1);
    decapsulate("index: r2 begins in the middle of r1");
    default_options();
    write_control(CMD_CLEAR_ERROR, 4'b0001, OKAY, "CLEAR_ERROR");

    // The cutting beat names a received vector, so it is discarded as well
    option_custom_indices = 1'b1;
    index_plan.delete();
    plan_index(1, case_r2, 0, R_BEATS, R_BEATS - 1);
    plan_index(0, case_r1, 0, 5, -1);
    plan_index(1, case_r2, 0, 1, -1);
    plan_index(2, case_e, 0, R_BEATS, R_BEATS - 1);
    decapsulate("index: r1 cut by a beat of the received r2");
    default_options();
    write_control(CMD_CLEAR_ERROR, 4'b0001, OKAY, "CLEAR_ERROR");

    // Beats of a received vector go one by one, and the next vector is kept
    option_custom_indices = 1'b1;
    index_plan.delete();
    plan_index(0, case_r1, 0, R_BEATS, R_BEATS - 1);
    plan_index(0, case_r1, 0, 5, -1);
    plan_index(1, case_r2, 0, R_BEATS, R_BEATS - 1);
    plan_index(2, case_e, 0, R_BEATS, R_BEATS - 1);
    decapsulate("index: five beats of r1 again, then r2 and e");
    default_options();
    if (index_beats_refused != 5) begin
      fail($sformatf("bench error: %0d index beats refused, expected 5", index_beats_refused));
    end
    write_control(CMD_CLEAR_ERROR, 4'b0001, OKAY, "CLEAR_ERROR");

    // An index beat taken with the m' beat counts in the new WAIT
    option_index_with_message = 1'b1;
    decapsulate("index: first r1 beat taken with the m' beat");
    default_options();

    // (SR-3) r2 with tlast on beat 18, then a good e
    option_custom_indices = 1'b1;
    index_plan.delete();
    plan_index(0, case_r1, 0, R_BEATS, R_BEATS - 1);
    plan_index(1, case_r2, 0, R_BEATS - 1, R_BEATS - 2);
    plan_index(2, case_e, 0, R_BEATS, R_BEATS - 1);
    decapsulate("(SR-3) r2 with tlast on beat 18, then a good e");
    default_options();
    write_control(CMD_CLEAR_ERROR, 4'b0001, OKAY, "CLEAR_ERROR");

    // (SR-1) A new u streamed during a decapsulation waits for its end
    stream_plan.delete();
    for (int k = 0; k < 50; k++) begin
      beat.data = new_u[k];
      beat.dest = 3'(DEST_U);
      beat.last = 1'b0;
      stream_plan.push_back(beat);
    end
    option_stream_during_decap = 1'b1;
    decapsulate("(SR-1) honest_1 with 50 beats of a new u offered during the decapsulation");
    default_options();
    wait (!load_busy);
    if (load_last_edge - load_first_edge != 49 || load_first_edge != match_accept_edge + READY_RETURN) begin
      fail($sformatf("(SR-1) new u taken from edge %0d to %0d, match beat taken at %0d", load_first_edge, load_last_edge, match_accept_edge));
    end
    write_control(CMD_START, 4'b0001, SLVERR, "(SR-1) START after 50 beats of the new u");
    check_status("(SR-1) new u partly loaded");
    read_register(REG_STATUS, status);
    if (status[11] !== 1'b0) begin
      fail("(SR-1) VALID_U set with 50 beats of u");
    end
    load_plan.delete();
    plan_load(DEST_U, new_u, 50, WORDS - 50, WORDS - 1);
    send_load_plan(1'b0, 100);
    check_status("(SR-1) new u complete");
  endtask

  // Drive random traffic on every port until traffic_stop. With traffic_finish
  // the load vector in progress is first closed by a beat with tlast.
  bit traffic_stop = 1'b0;
  bit traffic_finish = 1'b0;
  bit traffic_load_active = 1'b0;

  task automatic random_traffic_body();
    traffic_stop = 1'b0;
    fork
      begin
        int length;
        int position;
        int dest;
        bit pending;
        length = 0;
        position = 0;
        dest = 0;
        pending = 1'b0;
        traffic_load_active = 1'b1;
        forever begin
          @(negedge core_clk);
          if (traffic_stop && (!traffic_finish || (!pending && position == length))) begin
            break;
          end
          if (!pending && traffic_stop) begin
            ld_tvalid = 1'b1;
            ld_tdata = random_wide();
            ld_tdest = 3'(dest);
            ld_tlast = 1'b1;
            pending = 1'b1;
            position = length;
          end else if (!pending) begin
            if (position == length) begin
              length = 1 + random_below(12);
              position = 0;
              dest = random_below(8);
            end
            if (random_below(4) != 0) begin
              ld_tvalid = 1'b1;
              ld_tdata = random_wide();
              ld_tdest = 3'(dest);
              ld_tlast = (position == length - 1);
              pending = 1'b1;
              position++;
            end else begin
              ld_tvalid = 1'b0;
            end
          end
          @(posedge core_clk);
          if (pending && ld_tready === 1'b1) begin
            pending = 1'b0;
          end
        end
        ld_tvalid = 1'b0;
        traffic_load_active = 1'b0;
      end
      begin
        bit pending;
        pending = 1'b0;
        while (!traffic_stop) begin
          @(negedge core_clk);
          if (!pending) begin
            idx_tvalid = (random_below(3) != 0);
            idx_tdata = {random_word(), random_word()};
            idx_tdest = 2'(random_below(4));
            idx_tlast = (random_below(6) == 0);
            pending = idx_tvalid;
          end
          @(posedge core_clk);
          if (pending && idx_tready === 1'b1) begin
            pending = 1'b0;
          end
        end
        @(negedge core_clk);
        idx_tvalid = 1'b0;
      end
      begin
        logic [31:0] data;
        logic [1:0] response;
        bit dropped;
        while (!traffic_stop) begin
          axi_read(8'(random_below(8) * 4), data, response, dropped);
        end
      end
    join
  endtask

  // Pulse the resets from the axi_clk edge A, a few edges ahead. axi_rst_n is
  // sampled low at axi_cycles axi_clk edges from A, core_rst_n at core_cycles
  // core_clk edges from A + core_offset. With first_access, each port is
  // offered a transfer before the first edge it may take one.
  int first_access_pending = 0;

  task automatic pulse_resets(input int core_offset, input int core_cycles, input int axi_cycles, input bit first_access);
    longint base;
    longint last_edge;
    longint core_release;
    longint axi_release;
    traffic_stop = 1'b1;
    align_to_axi();
    base = kem_tb_pkg::core_edge + 4;
    core_release = (core_cycles > 0) ? base + core_offset + core_cycles : -1;
    axi_release = (axi_cycles > 0) ? base + 2 * axi_cycles : -1;
    last_edge = (core_release > axi_release + 1) ? core_release : axi_release + 1;
    progress($sformatf("resets: core_rst_n low at %0d edges from %0d, axi_rst_n low at %0d axi edges from %0d",
                       core_cycles, base + core_offset, axi_cycles, base));
    for (longint e = kem_tb_pkg::core_edge; e <= last_edge; e++) begin
      core_rst_n = !(core_cycles > 0 && e >= base + core_offset && e < core_release);
      axi_rst_n = !(axi_cycles > 0 && e >= base && e < axi_release);
      if (first_access && e == core_release) begin
        first_access_pending++;
        fork
          core_first_access(core_release);
        join_none
      end
      if (first_access && e == axi_release + 1) begin
        first_access_pending++;
        fork
          axi_first_access(core_release);
        join_none
      end
      @(negedge core_clk);
    end
  endtask

  // Offer a y vector and an index beat from the edge after release R, so
  // that both are taken at R+2
  task automatic core_first_access(input longint release_edge);
    index_beat_t beat;
    load_plan.delete();
    plan_load(DEST_Y, case_y, 0, Y_BEATS, Y_BEATS - 1);
    index_plan.delete();
    beat.data = {random_word(), random_word()};
    beat.dest = 2'd1;
    beat.last = 1'b1;
    index_plan.push_back(beat);
    fork
      send_load_plan(1'b0, 100);
      send_index_plan(4);
    join
    if (load_first_edge != release_edge + 2 || index_first_edge != release_edge + 2) begin
      fail($sformatf("first load beat taken at edge %0d and first index beat at %0d, expected both at %0d",
                     load_first_edge, index_first_edge, release_edge + 2));
    end
    first_access_pending--;
  endtask

  // Offer a read and a write from the edge after the AXI release
  task automatic axi_first_access(input longint core_release);
    logic [31:0] status;
    logic [1:0] read_response;
    logic [1:0] write_response;
    bit read_dropped;
    bit write_dropped;
    wait (!read_busy && !write_busy);
    fork
      axi_read(REG_STATUS, status, read_response, read_dropped);
      axi_write(REG_CYCLES, 32'hFFFF_FFFF, 4'hF, write_response, write_dropped);
    join
    if (read_dropped || write_dropped || read_response !== OKAY || write_response !== OKAY) begin
      fail($sformatf("first accesses after the AXI reset: read answered %b (dropped %0d), write answered %b (dropped %0d)",
                     read_response, read_dropped, write_response, write_dropped));
    end

    // CORE_RESET and VALID_Y may still move after a core reset in the same pulse
    if (status[2:0] !== {model_match, model_done, 1'b0} || status[4] !== 1'b0 || (status[12:8] & 5'b11011) !== (model_valid & 5'b11011) ||
        (core_release < 0 && status[3] !== 1'b0)) begin
      fail($sformatf("first STATUS read after the AXI reset gives %08h", status));
    end
    first_access_pending--;
  endtask

  // Resets at minimum length, in each phase, alone and together, from
  // random traffic, and in each cycle of a CONTROL write
  task automatic test_phases();
    int offsets [6];
    offsets = '{-2, -1, 0, 1, 2, 3};
    read_case("honest_2");
    load_key();
    decapsulate("honest_2");

    // Both resets from random traffic, core released in each phase around axi
    for (int i = 0; i < 6; i++) begin
      fork
        random_traffic();
        begin
          wait_cycles(30 + 7 * i);
          pulse_resets(offsets[i], CORE_RESET_CYCLES, AXI_RESET_CYCLES, 1'b1);
        end
      join
      wait (first_access_pending == 0);
      check_status($sformatf("both resets, core offset %0d", offsets[i]));
    end

    // Each reset alone from random traffic, in both core phases
    for (int i = 0; i < 4; i++) begin
      fork
        random_traffic();
        begin
          wait_cycles(35 + 5 * i);
          if (i < 2) begin
            pulse_resets(i, CORE_RESET_CYCLES, 0, 1'b1);
          end else begin
            pulse_resets(0, 0, AXI_RESET_CYCLES, 1'b1);
          end
        end
      join
      wait (first_access_pending == 0);
      check_status($sformatf("reset pulse %0d of one clock alone", i));
    end
    write_control(CMD_CLEAR_ERROR, 4'b0001, OKAY, "CLEAR_ERROR");
    check_status("after the reset pulses");

    // Each reset in each cycle of a CONTROL write
    sweep_control_resets();

    // The engine works after all of this
    read_case("honest_3");
    load_key();
    decapsulate("honest_3 after the resets");
  endtask

  // Load every vector and leave LOAD_FRAME set
  task automatic load_all_with_error();
    load_beat_t beat;
    load_plan.delete();
    plan_load(DEST_Y, case_y, 0, Y_BEATS, Y_BEATS - 1);
    plan_load(DEST_H, case_h, 0, WORDS, WORDS - 1);
    plan_load(DEST_S, case_s, 0, WORDS, WORDS - 1);
    plan_load(DEST_U, case_u, 0, WORDS, WORDS - 1);
    plan_load(DEST_V, case_v, 0, V_WORDS, V_WORDS - 1);
    beat.data = random_wide();
    beat.dest = 3'd5;
    beat.last = 1'b1;
    load_plan.push_back(beat);
    send_load_plan(1'b0, 100);
    wait_cycles(SETTLE_CYCLES);
  endtask

  task automatic sweep_control_resets();
    logic [1:0] response;
    bit dropped;
    logic [31:0] status;
    logic [31:0] error;
    int started;
    int beats_before;
    started = 0;
    beats_before = result_beat_count;

    // A core reset may meet the write anywhere; it gets a response either way
    for (int k = 0; k < 16; k++) begin
      load_all_with_error();
      progress($sformatf("START with CLEAR_ERROR, core reset %0d cycles after the write is offered", k));
      fork
        axi_write(REG_CONTROL, CMD_START | CMD_CLEAR_ERROR, 4'b0001, response, dropped);
        begin
          wait_cycles(k);
          core_reset(CORE_RESET_CYCLES);
        end
      join
      progress($sformatf("START answered %b (dropped %0d)", response, dropped));
      if (dropped || (response !== OKAY && response !== SLVERR)) begin
        fail($sformatf("CONTROL write with a core reset %0d cycles in: answered %b (dropped %0d)", k, response, dropped));
      end
      wait_cycles(4);
      if (result_beat_count != beats_before) begin
        fail("result beat after a reset that met the START write");
      end
      check_status($sformatf("core reset %0d cycles into a START write", k));
    end

    // An AXI reset drops the response, but a write that reached the core
    // may still take effect
    for (int k = 0; k < 20; k += 2) begin
      load_all_with_error();
      message_accept_edge = -1;
      match_accept_edge = -1;
      progress($sformatf("START with CLEAR_ERROR, AXI reset %0d cycles after the write is offered", k));
      fork
        axi_write(REG_CONTROL, CMD_START | CMD_CLEAR_ERROR, 4'b0001, response, dropped);
        begin
          wait_cycles(k);
          axi_reset(AXI_RESET_CYCLES);
        end
      join
      wait_cycles(SETTLE_CYCLES);
      read_register(REG_STATUS, status);
      read_register(REG_ERROR, error);
      progress($sformatf("START answered %b (dropped %0d), then BUSY %b and ERROR %04b", response, dropped, status[0], error[3:0]));
      if (!dropped && response !== OKAY) begin
        fail($sformatf("START answered %b across an AXI reset", response));
      end
      if (status[0] === 1'b1) begin
        started++;
        model_phase = PHASE_DECODE;
        model_done = 1'b0;
        model_match = 1'b0;
        model_error = '0;
        if (error[3:0] !== 4'b0) begin
          fail("START took effect across an AXI reset but its CLEAR_ERROR did not");
        end
        finish_decapsulation($sformatf("START %0d cycles before an AXI reset", k));
      end else if (!dropped) begin
        fail("START answered OKAY across an AXI reset, but BUSY is clear");
      end else if (error[3:0] !== model_error) begin
        fail($sformatf("START dropped by an AXI reset, but ERROR is %04b", error[3:0]));
      end
      check_status($sformatf("AXI reset %0d cycles into a START write", k));
      write_control(CMD_CLEAR_ERROR | CMD_CLEAR_DONE, 4'b0001, OKAY, "CLEAR_ERROR and CLEAR_DONE after the AXI reset");
    end
    progress($sformatf("%0d of 10 START writes took effect across the AXI reset", started));
    if (started == 0 || started == 10) begin
      fail("bench error: the AXI reset sweep never split a START write");
    end
  endtask

  // CONTROL write against a core reset

  // The core decides a CONTROL write at the ninth core_clk edge after its handshake
  localparam int DECIDE_EDGES = 9;

  // Read back the register file with rready held low for one axi_clk cycle. In idle, arready
  // rises at every other axi_clk edge, and this read moves it to the other phase.
  task automatic slow_read();
    axil_araddr = REG_STATUS;
    axil_arvalid = 1'b1;
    @(posedge axi_clk);
    while (axil_arready !== 1'b1) begin
      @(posedge axi_clk);
    end
    @(negedge core_clk);
    axil_arvalid = 1'b0;
    @(posedge axi_clk);
    while (axil_rvalid !== 1'b1) begin
      @(posedge axi_clk);
    end
    @(negedge core_clk);
    axil_rready = 1'b1;
    @(posedge axi_clk);
    @(negedge core_clk);
    axil_rready = 1'b0;
  endtask

  // Wait for a falling edge before an axi_clk edge at which awready, wready and arready are all
  // high, so that a read offered eight core cycles after the write's handshake is taken at once
  task automatic align_write_with_read();
    for (int attempt = 0; attempt < 3; attempt++) begin
      for (int k = 0; k < 4; k++) begin
        @(negedge core_clk);
        if (kem_tb_pkg::core_edge % 2 == 0 && axil_awready === 1'b1 && axil_wready === 1'b1 && axil_arready === 1'b1) begin
          return;
        end
      end
      slow_read();
    end
    fail("bench error: awready and arready never high at the same axi_clk edge");
  endtask

  // Offer a CONTROL write with AW and W taken together at the axi_clk edge H, sample core_rst_n low
  // from edge H + offset for the minimum length, and read STATUS or ERROR with its handshake at
  // H + 8, which returns the registers as they stand after the core's decision edge H + 9.
  // The response must match the effect: OKAY when the core decided the write before its reset,
  // SLVERR with no effect otherwise.
  task automatic control_meets_core_reset_body(input logic [31:0] bits, input int offset);
    string what;
    longint handshake_edge;
    longint reset_edge;
    longint read_edge;
    longint response_edge;
    longint expected_response_edge;
    longint reset_fall_edge;
    logic [1:0] response;
    logic [31:0] data;
    logic [7:0] address;
    string register_name;
    bit decided;
    bit effect;
    if (bits == CMD_START) begin
      what = $sformatf("START with the core reset from H + %0d", offset);
      register_name = "STATUS";
      address = REG_STATUS;
    end else begin
      what = $sformatf("CLEAR_ERROR with the core reset from H + %0d", offset);
      register_name = "ERROR";
      address = REG_ERROR;
    end
    wait_cycles(SETTLE_CYCLES);
    if (bits == CMD_CLEAR_ERROR && axil_irq !== 1'b1) begin
      fail($sformatf("bench error: %s: axil_irq is %b before the write", what, axil_irq));
    end
    irq_model_paused = 1'b1;
    irq_mark();

    // Write with AW and W together, bready held high
    align_write_with_read();
    axil_awaddr = REG_CONTROL;
    axil_awvalid = 1'b1;
    axil_wdata = bits;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    @(posedge axi_clk);
    handshake_edge = kem_tb_pkg::core_edge;
    if (axil_awready !== 1'b1 || axil_wready !== 1'b1) begin
      fail($sformatf("bench error: %s: write not taken at edge %0d", what, handshake_edge));
    end
    @(negedge core_clk);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    reset_edge = handshake_edge + offset;
    read_edge = -1;
    response_edge = -1;
    response = 2'b11;
    data = '1;

    fork
      // Core reset first sampled low at H + offset
      begin
        while (kem_tb_pkg::core_edge < reset_edge) begin
          @(negedge core_clk);
        end
        core_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
      end

      // Read with its handshake at H + 8
      begin
        while (kem_tb_pkg::core_edge < handshake_edge + 8) begin
          @(negedge core_clk);
        end
        axil_araddr = address;
        axil_arvalid = 1'b1;
        @(posedge axi_clk);
        read_edge = kem_tb_pkg::core_edge;
        if (axil_arready !== 1'b1) begin
          fail($sformatf("bench error: %s: read not taken at edge %0d", what, read_edge));
        end
        @(negedge core_clk);
        axil_arvalid = 1'b0;
        axil_rready = 1'b1;
        @(posedge axi_clk);
        while (axil_rvalid !== 1'b1) begin
          @(posedge axi_clk);
        end
        data = axil_rdata;
        @(negedge core_clk);
        axil_rready = 1'b0;
      end

      // Write response
      begin
        while (axil_bvalid !== 1'b1 && kem_tb_pkg::core_edge < handshake_edge + 40) begin
          @(posedge axi_clk);
        end
        response_edge = kem_tb_pkg::core_edge;
        response = axil_bresp;
        @(negedge core_clk);
        axil_bready = 1'b0;
      end
    join
    wait_cycles(12);

    // Edges as the bench sees them, one axi_clk cycle after the register that changes
    decided = (offset + CORE_RESET_CYCLES > DECIDE_EDGES);
    if (decided) begin
      expected_response_edge = handshake_edge + DECIDE_EDGES + 1 + 2;
    end else begin
      expected_response_edge = reset_edge + 2 + (reset_edge % 2) + 2;
    end
    reset_fall_edge = next_axi_edge(reset_edge + 2) + 2;
    if (bits == CMD_START) begin
      effect = (data[0] === 1'b1);
    end else begin
      effect = (irq_changes > 0 && irq_change_edge < reset_fall_edge);
    end
    progress($sformatf("%s: handshake at %0d, answered %b at %0d, %s read %08h, axil_irq changed %0d times, first at %0d",
                       what, handshake_edge, response, response_edge, register_name, data,
                       irq_changes, irq_change_edge));

    // The response matches the effect
    if (response_edge < 0 || axil_bvalid === 1'b1) begin
      fail($sformatf("%s: no write response", what));
    end else if (effect && response !== OKAY) begin
      fail($sformatf("%s: answered %b after the write took effect", what, response));
    end else if (!effect && response !== SLVERR) begin
      fail($sformatf("%s: answered %b with no effect", what, response));
    end

    // Decided at H + 9 exactly when the core is not yet in reset there
    if (effect != decided) begin
      fail($sformatf("%s: the write %s, expected it %s", what, effect ? "took effect" : "had no effect",
                     decided ? "decided at the edge before the reset clears the core" : "refused"));
    end
    if (response_edge != expected_response_edge) begin
      fail($sformatf("%s: response seen at edge %0d, expected %0d", what, response_edge, expected_response_edge));
    end
    if (read_edge != handshake_edge + 8) begin
      fail($sformatf("bench error: %s: read taken at edge %0d, expected %0d", what, read_edge, handshake_edge + 8));
    end

    // CLEAR_ERROR drops axil_irq with its response, otherwise the core reset drops it
    if (bits == CMD_CLEAR_ERROR) begin
      if (data[0] !== 1'b0) begin
        fail($sformatf("%s: ERROR.LOAD_FRAME read 1 after the decision edge", what));
      end
      if (irq_changes != 1 || irq_level !== 1'b0) begin
        fail($sformatf("%s: axil_irq changed %0d times and is %b, expected one fall", what, irq_changes, irq_level));
      end else if (irq_change_edge != (decided ? response_edge : reset_fall_edge)) begin
        fail($sformatf("%s: axil_irq seen low from edge %0d, expected %0d", what, irq_change_edge,
                       decided ? response_edge : reset_fall_edge));
      end
    end
    irq_model_paused = 1'b0;
    check_status(what);
  endtask

  bit core_reset_meet_busy = 1'b0;
  logic [31:0] core_reset_meet_bits = '0;
  int core_reset_meet_offset = 0;

  always begin
    wait (core_reset_meet_busy);
    control_meets_core_reset_body(core_reset_meet_bits, core_reset_meet_offset);
    core_reset_meet_busy = 1'b0;
  end

  task automatic control_meets_core_reset(input logic [31:0] bits, input int offset);
    core_reset_meet_bits = bits;
    core_reset_meet_offset = offset;
    core_reset_meet_busy = 1'b1;
    wait (!core_reset_meet_busy);
  endtask

  // Sweep the core reset across the decision of a CLEAR_ERROR and of a START. A reset first
  // sampled low at H + 8 clears the core from H + 10, one edge after the decision.
  task automatic sweep_decide_resets();
    load_beat_t beat;
    longint first_edge;
    write_int_enable(REG_INT_ENABLE, 32'h2, 4'b0001, "INT_ENABLE.ERROR for the decision sweep");
    for (int offset = 4; offset <= 12; offset++) begin
      load_plan.delete();
      beat.data = random_wide();
      beat.dest = 3'd5;
      beat.last = 1'b1;
      load_plan.push_back(beat);
      send_load_plan(1'b0, 100);
      control_meets_core_reset(CMD_CLEAR_ERROR, offset);
    end
    for (int offset = 4; offset <= 12; offset++) begin
      load_key();
      load_ciphertext(first_edge);
      control_meets_core_reset(CMD_START, offset);
    end
  endtask

  task automatic test_resets();
    longint first_edge;
    longint low_edge;
    logic [31:0] status;
    int beats_before;
    enable_interrupt(2'b11);

    // Core reset alone during the decoding phase
    read_case("honest_1");
    load_key();
    load_ciphertext(first_edge);
    write_control(CMD_START, 4'b0001, OKAY, "START");
    wait_cycles(900);
    progress("core reset at minimum length during u*y");
    core_reset(CORE_RESET_CYCLES);
    wait_cycles(8);
    check_status("decapsulation aborted by a core reset");
    write_control(CMD_START, 4'b0001, SLVERR, "START after the core reset");
    wait_cycles(MESSAGE_TIMEOUT / 2);
    if (result_beat_count != 0) begin
      fail("result beats after the aborted decapsulation");
    end

    // Core reset with the m' beat waiting for res_tready
    load_key();
    load_ciphertext(first_edge);
    write_control(CMD_START, 4'b0001, OKAY, "START");
    result_ready_mode = 2;
    while (res_tvalid !== 1'b1) begin
      @(negedge core_clk);
    end
    progress("core reset at minimum length with the m' beat waiting");
    beats_before = result_beat_count;
    core_reset(CORE_RESET_CYCLES);
    result_ready_mode = 0;
    wait_cycles(8);
    if (result_beat_count != beats_before) begin
      fail("m' beat taken after the core reset that aborted its decapsulation");
    end
    check_status("decapsulation aborted with the m' beat waiting");

    // CONTROL writes while the core is held in reset
    progress("CONTROL writes during a long core reset");
    fork
      core_reset(60);
      begin
        wait_cycles(10);
        read_register(REG_STATUS, status);
        if (status[3] !== 1'b1) begin
          fail("STATUS.CORE_RESET clear during a core reset");
        end
        if (status[12:8] !== 5'b0 || status[1:0] !== 2'b0) begin
          fail($sformatf("STATUS is %08h during a core reset", status));
        end
        write_control(CMD_CLEAR_ERROR, 4'b0001, SLVERR, "CLEAR_ERROR during core reset");
        write_control(CMD_START, 4'b0001, SLVERR, "START during core reset");
      end
    join

    // Reset the AXI side alone during a decapsulation, which goes on
    load_key();
    load_ciphertext(first_edge);
    write_control(CMD_START, 4'b0001, OKAY, "START");
    wait_cycles(500);
    progress("AXI reset at minimum length during u*y");
    axi_reset(AXI_RESET_CYCLES);
    check_status("after an AXI reset during the decapsulation");

    // AXI reset while the match beat is taken: DONE must survive
    plan_case_indices();
    wait_for_wait_phase();
    result_ready_mode = 2;
    send_index_plan(4);
    while (res_tvalid !== 1'b1) begin
      @(negedge core_clk);
    end
    progress("AXI reset while the match beat is taken");
    match_accept_edge = -1;
    fork
      axi_reset(AXI_RESET_CYCLES);
      begin
        wait (axi_rst_n == 1'b0);
        low_edge = kem_tb_pkg::core_edge;
        wait_cycles(2);
        result_ready_mode = 0;
      end
    join
    wait_cycles(4);
    if (match_accept_edge < low_edge + 1 || match_accept_edge > low_edge + 5) begin
      fail($sformatf("bench error: match beat taken at edge %0d, not while the AXI reset from edge %0d acts", match_accept_edge, low_edge));
    end
    if (match_data[0] !== case_expect[1][0]) begin
      fail("match differs after an AXI reset during the decapsulation");
    end
    check_status("DONE after an AXI reset");

    // AXI reset with a read and a write waiting for their responses
    progress("AXI reset with responses pending");
    axil_araddr = REG_STATUS;
    axil_arvalid = 1'b1;
    axil_rready = 1'b0;
    axil_awaddr = REG_CYCLES;
    axil_awvalid = 1'b1;
    axil_wdata = '0;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    axil_bready = 1'b0;
    @(posedge axi_clk);
    @(negedge core_clk);
    @(posedge axi_clk);
    @(negedge core_clk);
    axil_arvalid = 1'b0;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    wait_cycles(8);
    if (axil_rvalid !== 1'b1 || axil_bvalid !== 1'b1) begin
      fail("bench error: no read or write response pending before the AXI reset");
    end
    axi_reset(AXI_RESET_CYCLES);
    axil_rready = 1'b1;
    axil_bready = 1'b1;
    wait_cycles(20);
    if (axil_rvalid === 1'b1 || axil_bvalid === 1'b1) begin
      fail("a response survived the AXI reset");
    end
    axil_rready = 1'b0;
    axil_bready = 1'b0;
    check_status("after dropping pending responses");

    // ERROR survives an AXI reset
    load_plan.delete();
    plan_load(DEST_H, case_h, 0, 3, 2);
    send_load_plan(1'b0, 100);
    axi_reset(AXI_RESET_CYCLES);
    check_status("ERROR after an AXI reset");
    write_control(CMD_CLEAR_ERROR | CMD_CLEAR_DONE, 4'b0001, OKAY, "CLEAR_ERROR and CLEAR_DONE");
    check_status("cleared");

    // (SR-4) DONE set, then an AXI reset before STATUS is read
    read_case("honest_3");
    load_key();
    load_ciphertext(first_edge);
    write_control(CMD_START, 4'b0001, OKAY, "(SR-4) START");
    finish_decapsulation("(SR-4) honest_3");
    axi_reset(AXI_RESET_CYCLES);
    read_register(REG_STATUS, status);
    if (status[2:1] !== 2'b11) begin
      fail($sformatf("(SR-4) DONE and MATCH read %b %b after an AXI reset", status[1], status[2]));
    end
    check_status("(SR-4) after the AXI reset");

    // (SR-2) Core reset after five beats of r1, with the hash engine going on
    progress("(SR-2) core reset after five beats of r1, hash engine not reset");
    read_case("honest_2");
    load_key();
    load_ciphertext(first_edge);
    write_control(CMD_START, 4'b0001, OKAY, "(SR-2) START");
    wait_for_wait_phase();
    plan_case_indices();
    beats_before = result_beat_count;
    fork
      send_index_plan(4);
      begin
        wait (index_beats_in_wait >= 5);
        core_reset(CORE_RESET_CYCLES);
      end
    join
    wait_cycles(4);
    if (result_beat_count != beats_before) begin
      fail("(SR-2) result beat after the reset in WAIT");
    end
    check_status("(SR-2) rest of r1, r2 and e discarded");
    load_key();
    decapsulate("(SR-2) next decapsulation with fresh vectors");

    // (SR-3) The first vectors after a core reset are taken, with no dummy packet
    progress("(SR-3) key and ciphertext straight after a core reset");
    core_reset(CORE_RESET_CYCLES);
    load_key();
    if (load_first_edge != core_release_edge) begin
      fail($sformatf("(SR-3) first y beat after the core reset taken at edge %0d, expected %0d", load_first_edge, core_release_edge));
    end
    decapsulate("(SR-3) first decapsulation after a core reset");

    // A core reset around the decision of a CONTROL write
    sweep_decide_resets();
  endtask

  task automatic test_csr();
    logic [31:0] data;
    logic [31:0] aligned;
    logic [31:0] status;
    logic [31:0] error;
    logic [1:0] response;
    logic [1:0] read_response;
    bit dropped;
    bit read_dropped;
    longint first_edge;

    // Register map
    check_params();
    read_register(REG_CONTROL, data);
    if (data !== '0) begin
      fail($sformatf("CONTROL reads %08h", data));
    end
    check_int_enable(REG_INT_ENABLE, 32'h0, "after reset");
    for (int address = 8'h18; address < 256; address += 4) begin
      read_register(8'(address), data);
      if (data !== '0) begin
        fail($sformatf("unmapped %02h reads %08h", address, data));
      end
    end
    check_status("after reset");

    // Writes elsewhere are ignored with OKAY
    read_case("honest_3");
    load_plan.delete();
    plan_load(DEST_H, case_h, 0, 2, 1);
    send_load_plan(1'b0, 100);
    read_register(REG_CYCLES, data);
    for (int address = 8'h04; address < 8'h40; address += 4) begin
      axi_write(8'(address), 32'hFFFF_FFFF, 4'hF, response, dropped);
      if (response !== OKAY) begin
        fail($sformatf("write to %02h answered %b", address, response));
      end
    end
    read_register(REG_CYCLES, status);
    if (status !== data) begin
      fail($sformatf("CYCLES changed from %0d to %0d by a write", data, status));
    end
    check_int_enable(REG_INT_ENABLE, 32'h7, "after writes of all ones");
    check_status("after writes to other registers");

    // CONTROL with wstrb[0] clear is ignored
    write_control(CMD_CLEAR_ERROR, 4'b1110, OKAY, "CLEAR_ERROR without wstrb[0]");
    check_status("CONTROL without wstrb[0]");
    write_control(CMD_START, 4'b0001, SLVERR, "START with vectors invalid");
    write_control(CMD_START | CMD_CLEAR_ERROR, 4'b0001, SLVERR, "START and CLEAR_ERROR with vectors invalid");
    check_status("refused START");
    write_control(CMD_CLEAR_ERROR, 4'b0001, OKAY, "CLEAR_ERROR");
    check_status("CLEAR_ERROR");

    // Reference decapsulation
    load_key();
    decapsulate("honest_3");

    // MATCH goes with DONE: CLEAR_DONE, START and a core reset clear both
    progress("MATCH cleared by CLEAR_DONE");
    write_control(CMD_CLEAR_DONE, 4'b0001, OKAY, "CLEAR_DONE after a match");
    check_status("MATCH after CLEAR_DONE");
    decapsulate("honest_3, match set again");
    decapsulate("honest_3, START clears MATCH");
    progress("MATCH cleared by a core reset");
    core_reset(CORE_RESET_CYCLES);
    check_status("MATCH after a core reset");
    load_key();

    // Address bits 1:0 are ignored
    progress("unaligned reads");
    for (int address = 1; address < 8'h18; address++) begin
      if (address % 4 == 0) begin
        continue;
      end
      read_register(8'(address & 8'hFC), aligned);
      read_register(8'(address), data);
      if (data !== aligned) begin
        fail($sformatf("read of %02h gives %08h, read of %02h gives %08h", address, data, address & 8'hFC, aligned));
      end
    end

    // START refused while a vector is loading
    progress("START while h is loading");
    fork
      send_vector(DEST_H, WORDS, WORDS - 1, 1'b0);
      begin
        wait_cycles(40);
        write_control(CMD_START, 4'b0001, start_response(), "START while h is loading");
      end
    join
    check_status("h loaded again");

    // START refused while a load beat is taken in the same cycle
    progress("START against a stream of dropped load beats");
    load_plan.delete();
    for (int b = 0; b < 200; b++) begin
      load_beat_t beat;
      beat.data = random_wide();
      beat.dest = 3'd7;
      beat.last = (b == 199);
      load_plan.push_back(beat);
    end
    fork
      send_load_plan(1'b0, 100);
      begin
        wait_cycles(20);
        write_control(CMD_START, 4'b0001, SLVERR, "START during load beats");
      end
    join
    check_status("after the dropped beats");

    // Apply START with CLEAR bits whole, reading STATUS in the same cycle
    progress("START and CLEAR_ERROR, with STATUS read in the same cycle");
    load_ciphertext(first_edge);
    fork
      write_control(CMD_START | CMD_CLEAR_ERROR | CMD_CLEAR_DONE, 4'b0001, OKAY, "START with CLEAR bits");
      axi_read(REG_STATUS, status, read_response, read_dropped);
    join
    if (read_response !== OKAY) begin
      fail("STATUS read next to the START write failed");
    end
    read_register(REG_STATUS, status);
    if (status[0] !== 1'b1 || status[1] !== 1'b0) begin
      fail($sformatf("STATUS %08h right after the START response", status));
    end
    read_register(REG_ERROR, error);
    if (error[3:0] !== 4'b0) begin
      fail("ERROR not cleared by START with CLEAR_ERROR");
    end
    write_control(CMD_START, 4'b0001, SLVERR, "START while busy");
    write_control(CMD_CLEAR_DONE, 4'b0001, OKAY, "CLEAR_DONE while busy");

    // Finish it with the result port and AXI under random backpressure
    axi_random_ready = 1'b1;
    result_ready_mode = 1;
    plan_case_indices();
    wait_for_wait_phase();
    progress("indices under random backpressure");
    check_status("WAIT under backpressure");
    send_index_plan(4);
    while (model_phase != PHASE_IDLE) begin
      @(negedge core_clk);
    end
    result_ready_mode = 0;
    if (message_data !== case_expect[0] || match_data[0] !== case_expect[1][0]) begin
      fail("result differs under backpressure");
    end
    check_status("done under backpressure");

    // Check DONE only after the match beat is taken, and B after its effect
    option_random_result_ready = 1'b1;
    decapsulate("honest_3 with random res_tready and AXI backpressure");
    default_options();
    progress("CLEAR_DONE, then STATUS at once");
    write_control(CMD_CLEAR_DONE, 4'b0001, OKAY, "CLEAR_DONE");
    read_register(REG_STATUS, status);
    if (status[1] !== 1'b0 || status[2] !== 1'b0) begin
      fail("DONE or MATCH still set in the first read after the CLEAR_DONE response");
    end
    axi_random_ready = 1'b0;

    // Read and write in the same cycle
    progress("read and write in the same cycle");
    load_plan.delete();
    plan_load(DEST_S, case_s, 0, 3, 2);
    send_load_plan(1'b0, 100);
    wait_cycles(SETTLE_CYCLES);
    fork
      write_control(CMD_CLEAR_ERROR, 4'b0001, OKAY, "CLEAR_ERROR next to a read");
      axi_read(REG_ERROR, error, read_response, read_dropped);
    join
    if (read_response !== OKAY || (error[3:0] !== ERR_LOAD_FRAME && error[3:0] !== 4'b0)) begin
      fail($sformatf("ERROR read next to CLEAR_ERROR gave %04b", error[3:0]));
    end
    fork
      axi_write(REG_STATUS, 32'h0, 4'hF, response, dropped);
      axi_read(REG_STATUS, status, read_response, read_dropped);
    join
    if (response !== OKAY || read_response !== OKAY) begin
      fail("STATUS write and read in the same cycle failed");
    end
    check_status("after same-cycle accesses");
  endtask

  // Interrupt

  function automatic logic irq_from_model(logic [2:0] enable);
    return (model_done && enable[0]) || (model_error != '0 && enable[1]) || (model_phase == PHASE_WAIT && enable[2]);
  endfunction

  function automatic void irq_mark();
    irq_mark_level = irq_level;
    irq_changes = 0;
    irq_change_edge = -1;
    irq_last_change_edge = -1;
    irq_change_edges.delete();
    irq_response_edge = -1;
    irq_address_edge = -1;
    irq_data_edge = -1;
  endfunction

  // Record one latency against the specification's figure
  function automatic void note_latency(int figure, string what, longint measured);
    int stated;
    stated = (figure == IRQ_CLEAR) ? 0 : 1;
    progress($sformatf("%s: axil_irq followed in %0d axi_clk cycles", what, measured));
    if (measured != longint'(stated)) begin
      fail($sformatf("%s: axil_irq followed in %0d axi_clk cycles, expected %0d", what, measured, stated));
    end
    if (irq_figure[figure] == IRQ_UNMEASURED || irq_figure[figure] == stated) begin
      irq_figure[figure] = int'(measured);
    end
  endfunction

  function automatic void expect_irq_still(string what);
    if (irq_changes != 0) begin
      fail($sformatf("%s: axil_irq changed %0d times from %b, first at edge %0d, expected to hold", what, irq_changes,
                     irq_mark_level, irq_change_edge));
    end
  endfunction

  function automatic bit expect_irq_change(string what, logic level);
    if (irq_changes != 1 || irq_level !== level) begin
      fail($sformatf("%s: axil_irq changed %0d times from %b and is %b, expected one change to %b", what, irq_changes,
                     irq_mark_level, irq_level, level));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Count the rise after a source set at the given core_clk edge from the axi_clk edge at or before
  // it. The bench sees a register's new value at the axi_clk edge after the one that loads it.
  function automatic void note_rise(string what, longint set_edge);
    longint axi_edge;
    axi_edge = set_edge - (set_edge % 2);
    note_latency(IRQ_SET, what, (irq_change_edge - 2 - axi_edge) / 2);
  endfunction

  task automatic write_int_enable_body(input logic [7:0] address, input logic [31:0] bits, input logic [3:0] strobe,
                                       input string what);
    logic [1:0] response;
    bit dropped;
    axi_write(address, bits, strobe, response, dropped);
    if (dropped || response !== OKAY) begin
      fail($sformatf("%s: INT_ENABLE write answered %b (dropped %0d)", what, response, dropped));
    end
  endtask

  task automatic check_int_enable_body(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: INT_ENABLE at %02h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  // Offer one load beat with an illegal tdest at the given edge, which sets LOAD_FRAME
  task automatic send_beat_at(input longint edge_number);
    while (kem_tb_pkg::core_edge < edge_number) begin
      @(negedge core_clk);
    end
    ld_tvalid = 1'b1;
    ld_tdata = random_wide();
    ld_tdest = 3'd5;
    ld_tlast = 1'b1;
    @(posedge core_clk);
    if (ld_tready !== 1'b1 || kem_tb_pkg::core_edge != edge_number) begin
      fail($sformatf("bench error: load beat not taken at edge %0d", edge_number));
    end
    @(negedge core_clk);
    ld_tvalid = 1'b0;
  endtask

  // Let the waiting match beat be taken at the given edge
  task automatic take_match_at(input longint edge_number);
    while (kem_tb_pkg::core_edge < edge_number) begin
      @(negedge core_clk);
    end
    result_ready_mode = 0;
    res_tready = 1'b1;
  endtask

  // Steps of the interrupt test. A load beat or match beat is placed at an edge of the given parity.
  localparam int STEP_ENABLE = 0;
  localparam int STEP_CONTROL = 1;
  localparam int STEP_FRAME = 2;
  localparam int STEP_MATCH = 3;

  task automatic irq_step_body(input int kind, input logic [31:0] bits, input int parity, input string what);
    logic level;
    longint edge_number;
    wait_cycles(4);
    edge_number = kem_tb_pkg::core_edge + 4;
    if (edge_number % 2 != longint'(parity)) begin
      edge_number++;
    end
    irq_mark();
    case (kind)
      STEP_ENABLE: begin
        write_int_enable(REG_INT_ENABLE, bits, 4'b0001, what);
      end
      STEP_CONTROL: begin
        write_control(bits, 4'b0001, OKAY, what);
      end
      STEP_FRAME: begin
        send_beat_at(edge_number);
      end
      default: begin
        take_match_at(edge_number);
      end
    endcase
    wait_cycles(12);

    // LOAD_FRAME is set at the second edge after the beat, DONE at the edge after the match beat
    level = irq_from_model(model_int_enable);
    if (kind == STEP_MATCH && match_accept_edge != edge_number) begin
      fail($sformatf("bench error: match beat taken at edge %0d, expected %0d", match_accept_edge, edge_number));
    end else if (level == irq_mark_level) begin
      expect_irq_still(what);
    end else if (expect_irq_change(what, level)) begin
      case (kind)
        STEP_ENABLE: note_latency(IRQ_ENABLE, what, (irq_change_edge - irq_response_edge) / 2);
        STEP_CONTROL: note_latency(IRQ_CLEAR, what, (irq_change_edge - irq_response_edge) / 2);
        STEP_FRAME: note_rise(what, edge_number + 2);
        default: note_rise(what, edge_number + 1);
      endcase
    end
  endtask

  // Start a decapsulation and run it until the match beat waits for res_tready
  task automatic irq_run_to_match_body(input string what);
    int waited;
    irq_control_step(CMD_START, {what, ": START"});
    wait_for_wait_phase();
    plan_case_indices();
    result_ready_mode = 2;
    send_index_plan(4);
    waited = 0;
    while (res_tvalid !== 1'b1 && waited < MATCH_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (res_tvalid !== 1'b1) begin
      fail($sformatf("%s: no match beat", what));
    end
    wait_cycles(4);
  endtask

  // Service processes of the interrupt test
  bit int_enable_write_busy = 1'b0;
  logic [7:0] int_enable_address = '0;
  logic [31:0] int_enable_bits = '0;
  logic [3:0] int_enable_strobe = '0;
  string int_enable_what = "";

  always begin
    wait (int_enable_write_busy);
    write_int_enable_body(int_enable_address, int_enable_bits, int_enable_strobe, int_enable_what);
    int_enable_write_busy = 1'b0;
  end

  task automatic write_int_enable(input logic [7:0] address, input logic [31:0] bits, input logic [3:0] strobe,
                                  input string what);
    if (int_enable_write_busy) begin
      fail("bench error: INT_ENABLE writer already in use");
    end
    int_enable_address = address;
    int_enable_bits = bits;
    int_enable_strobe = strobe;
    int_enable_what = what;
    int_enable_write_busy = 1'b1;
    wait (!int_enable_write_busy);
  endtask

  bit int_enable_check_busy = 1'b0;
  logic [7:0] int_enable_check_address = '0;
  logic [31:0] int_enable_expected = '0;
  string int_enable_check_what = "";

  always begin
    wait (int_enable_check_busy);
    check_int_enable_body(int_enable_check_address, int_enable_expected, int_enable_check_what);
    int_enable_check_busy = 1'b0;
  end

  task automatic check_int_enable(input logic [7:0] address, input logic [31:0] expected, input string what);
    if (int_enable_check_busy) begin
      fail("bench error: INT_ENABLE check already in use");
    end
    int_enable_check_address = address;
    int_enable_expected = expected;
    int_enable_check_what = what;
    int_enable_check_busy = 1'b1;
    wait (!int_enable_check_busy);
  endtask

  bit irq_step_busy = 1'b0;
  int irq_step_kind = 0;
  logic [31:0] irq_step_bits = '0;
  int irq_step_parity = 0;
  string irq_step_what = "";

  always begin
    wait (irq_step_busy);
    irq_step_body(irq_step_kind, irq_step_bits, irq_step_parity, irq_step_what);
    irq_step_busy = 1'b0;
  end

  task automatic irq_step(input int kind, input logic [31:0] bits, input int parity, input string what);
    if (irq_step_busy) begin
      fail("bench error: interrupt step already in use");
    end
    irq_step_kind = kind;
    irq_step_bits = bits;
    irq_step_parity = parity;
    irq_step_what = what;
    irq_step_busy = 1'b1;
    wait (!irq_step_busy);
  endtask

  task automatic irq_enable_step(input logic [2:0] bits, input string what);
    irq_step(STEP_ENABLE, 32'(bits), 0, what);
  endtask

  task automatic irq_control_step(input logic [31:0] bits, input string what);
    irq_step(STEP_CONTROL, bits, 0, what);
  endtask

  task automatic irq_frame_error(input int parity, input string what);
    irq_step(STEP_FRAME, '0, parity, what);
  endtask

  task automatic irq_take_match(input int parity, input string what);
    irq_step(STEP_MATCH, '0, parity, what);
  endtask

  // Enable the interrupt for the whole run, so that the model checks it against DONE and ERROR
  task automatic enable_interrupt(input logic [1:0] bits);
    progress($sformatf("INT_ENABLE set to %02b", bits));
    write_int_enable(REG_INT_ENABLE, 32'(bits), 4'b0001, "INT_ENABLE for the run");
  endtask

  bit irq_run_busy = 1'b0;
  string irq_run_what = "";

  always begin
    wait (irq_run_busy);
    irq_run_to_match_body(irq_run_what);
    irq_run_busy = 1'b0;
  end

  task automatic irq_run_to_match(input string what);
    irq_run_what = what;
    irq_run_busy = 1'b1;
    wait (!irq_run_busy);
  endtask

  // Register fields, strobe and address bits, with no source set
  task automatic irq_register_fields();
    progress("INT_ENABLE fields, wstrb[0] and address bits");
    write_int_enable(REG_INT_ENABLE, 32'hFFFF_FFFF, 4'hF, "all ones");
    check_int_enable(REG_INT_ENABLE, 32'h7, "bits 31:3 after a write of all ones");
    for (int low = 1; low < 4; low++) begin
      check_int_enable(REG_INT_ENABLE + 8'(low), 32'h7, "read with address bits 1:0 set");
    end
    write_int_enable(REG_INT_ENABLE, 32'h0, 4'b1110, "wstrb[0] at 0");
    check_int_enable(REG_INT_ENABLE, 32'h7, "after a write with wstrb[0] at 0");
    write_int_enable(REG_INT_ENABLE + 8'h2, 32'hFFFF_FFFA, 4'b0001, "write with address bits 1:0 set");
    check_int_enable(REG_INT_ENABLE, 32'h2, "after a write with address bits 1:0 set");
    write_int_enable(REG_INT_ENABLE, 32'h0, 4'b0001, "clear");
    check_int_enable(REG_INT_ENABLE, 32'h0, "after a write of 0");
  endtask

  // Read INT_ENABLE beside a write to it, in each of several cycles, with DONE at 1 so that
  // axil_irq follows bit 0
  task automatic irq_read_beside_write();
    logic [1:0] values [8];
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] read_response;
    bit dropped;
    bit read_dropped;
    int old_seen;
    int new_seen;
    values = '{2'b01, 2'b10, 2'b10, 2'b01, 2'b00, 2'b11, 2'b11, 2'b00};
    old_seen = 0;
    new_seen = 0;
    progress("INT_ENABLE read beside a write to it");
    for (int pair = 0; pair < 4; pair++) begin
      for (int offset = 0; offset < 10; offset++) begin
        write_int_enable(REG_INT_ENABLE, 32'(values[2 * pair]), 4'b0001, "old value");
        fork
          axi_write(REG_INT_ENABLE, 32'hFFFF_FFF8 | 32'(values[2 * pair + 1]), 4'b0001, response, dropped);
          begin
            wait_cycles(offset);
            axi_read(REG_INT_ENABLE, data, read_response, read_dropped);
          end
        join
        if (dropped || read_dropped || response !== OKAY || read_response !== OKAY) begin
          fail($sformatf("INT_ENABLE write and read %0d cycles apart answered %b and %b", offset, response, read_response));
        end else if (data === 32'(values[2 * pair])) begin
          old_seen++;
        end else if (data === 32'(values[2 * pair + 1])) begin
          new_seen++;
        end else begin
          fail($sformatf("INT_ENABLE read %0d cycles after a write of %02b over %02b gives %08h", offset,
                         values[2 * pair + 1], values[2 * pair], data));
        end
      end
    end
    progress($sformatf("%0d reads gave the old value and %0d the new one", old_seen, new_seen));
    if (old_seen == 0 || new_seen == 0) begin
      fail("bench error: the reads never fell on both sides of the write");
    end
    write_int_enable(REG_INT_ENABLE, 32'h1, 4'b0001, "INT_ENABLE.DONE");
  endtask

  // CLEAR_DONE against the match beat, with DONE set from five core cycles before the edge that
  // raises the response to one cycle after it. The response rule puts the clear at one of the two
  // cycles before that edge, so DONE set in the last of them, or later, must survive.
  task automatic irq_clear_race();
    logic [31:0] status;
    logic [1:0] response;
    bit dropped;
    longint path;
    longint taken_edge;
    longint response_update;
    longint done_edge;
    longint rise_update;
    bit expected_done;
    string what;
    path = -1;
    for (int step = -5; step <= 1; step++) begin
      what = $sformatf("CLEAR_DONE with DONE set %0d core cycles from the response", step);
      irq_run_to_match(what);

      // Time a CLEAR_DONE write from its transfer to its response, with DONE at 0
      if (path < 0) begin
        irq_mark();
        write_control(CMD_CLEAR_DONE, 4'b0001, OKAY, "CLEAR_DONE with DONE at 0");
        path = irq_response_edge - ((irq_address_edge > irq_data_edge) ? irq_address_edge : irq_data_edge);
        progress($sformatf("CLEAR_DONE answered %0d core cycles after its transfer", path));
        wait_cycles(8);
      end

      // Take the match beat so that DONE is set step cycles from the response edge
      irq_model_paused = 1'b1;
      irq_mark();
      fork
        axi_write(REG_CONTROL, CMD_CLEAR_DONE, 4'b0001, response, dropped);
        begin
          wait (irq_address_edge >= 0 && irq_data_edge >= 0);
          taken_edge = (irq_address_edge > irq_data_edge) ? irq_address_edge : irq_data_edge;
          take_match_at(taken_edge + path - 3 + step);
        end
      join
      wait_cycles(12);
      read_register(REG_STATUS, status);
      response_update = irq_response_edge - 2;
      done_edge = match_accept_edge + 1;
      if (dropped || response !== OKAY) begin
        fail($sformatf("%s: answered %b", what, response));
      end
      if (irq_response_edge - taken_edge != path || done_edge - response_update != step) begin
        fail($sformatf("bench error: %s: response at %0d, transfer at %0d, DONE set at %0d", what, irq_response_edge,
                       taken_edge, done_edge));
      end

      // DONE set two cycles before the response edge meets the clear in its own cycle or after it
      expected_done = (step == -2) ? status[1] : (step >= -1);
      progress($sformatf("%s: DONE %b, MATCH %b, axil_irq changed %0d times", what, status[1], status[2], irq_changes));
      if (status[1] !== expected_done) begin
        fail($sformatf("%s: DONE is %b, expected %b", what, status[1], expected_done));
      end
      if (status[2] !== (status[1] & case_expect[1][0])) begin
        fail($sformatf("%s: MATCH is %b with DONE %b", what, status[2], status[1]));
      end

      // axil_irq rises at the first axi_clk edge after DONE, and falls with the response if the
      // clear came after DONE
      rise_update = done_edge + 1 + (done_edge + 1) % 2;
      if (status[1]) begin
        if (irq_changes != 1 || irq_change_edge != rise_update + 2) begin
          fail($sformatf("%s: axil_irq changed %0d times, first at edge %0d, expected one rise at %0d", what, irq_changes,
                         irq_change_edge, rise_update + 2));
        end
      end else if (rise_update <= response_update - 2) begin
        if (irq_changes != 2 || irq_change_edge != rise_update + 2 || irq_last_change_edge != irq_response_edge) begin
          fail($sformatf("%s: axil_irq changed %0d times, at edges %0d and %0d, expected a rise at %0d and a fall at %0d",
                         what, irq_changes, irq_change_edge, irq_last_change_edge, rise_update + 2, irq_response_edge));
        end else begin
          note_latency(IRQ_CLEAR, what, (irq_last_change_edge - irq_response_edge) / 2);
        end
      end else begin
        expect_irq_still(what);
      end
      model_done = status[1];
      model_match = status[2];
      irq_model_paused = 1'b0;
    end
  endtask

  // Reset the register file alone with axil_irq high, then offer an INT_ENABLE write before the
  // ports open after a second reset
  task automatic irq_register_reset();
    logic [31:0] status;
    progress("register-file reset alone, with DONE and axil_irq at 1");
    wait_cycles(4);
    irq_mark();
    axi_reset(AXI_RESET_CYCLES);
    wait_cycles(12);
    if (expect_irq_change("register-file reset", 1'b0) && irq_change_edge != axi_reset_low_edge + 6) begin
      fail($sformatf("register-file reset from edge %0d: axil_irq seen low from edge %0d, expected %0d", axi_reset_low_edge,
                     irq_change_edge, axi_reset_low_edge + 6));
    end
    irq_mark();
    wait_cycles(40);
    check_int_enable(REG_INT_ENABLE, 32'h0, "after a register-file reset");
    read_register(REG_STATUS, status);
    if (status[1] !== 1'b1) begin
      fail("DONE lost in a register-file reset");
    end
    check_status("DONE kept through a register-file reset");
    expect_irq_still("register-file reset, until INT_ENABLE is written");

    progress("INT_ENABLE written in the first cycle after a register-file reset");
    irq_mark();
    axi_reset(AXI_RESET_CYCLES);
    write_int_enable(REG_INT_ENABLE, 32'h1, 4'b0001, "first write after a register-file reset");
    wait_cycles(12);
    if (expect_irq_change("INT_ENABLE.DONE set after a register-file reset", 1'b1)) begin
      note_latency(IRQ_ENABLE, "INT_ENABLE.DONE set after a register-file reset", (irq_change_edge - irq_response_edge) / 2);
    end
  endtask

  // Reset the register file in each cycle of an INT_ENABLE write. Either way INT_ENABLE is 0 after it.
  task automatic irq_reset_meets_write();
    logic [1:0] response;
    bit dropped;
    int answered;
    answered = 0;
    progress("register-file reset in each cycle of an INT_ENABLE write");
    for (int delay = 0; delay < 16; delay += 2) begin
      fork
        axi_write(REG_INT_ENABLE, 32'h3, 4'b0001, response, dropped);
        begin
          wait_cycles(delay);
          axi_reset(AXI_RESET_CYCLES);
        end
      join
      if (!dropped) begin
        answered++;
        if (response !== OKAY) begin
          fail($sformatf("INT_ENABLE write %0d cycles before a register-file reset answered %b", delay, response));
        end
      end
      wait_cycles(12);
      if (axil_irq !== 1'b0) begin
        fail($sformatf("axil_irq high after a register-file reset %0d cycles into an INT_ENABLE write", delay));
      end
      check_int_enable(REG_INT_ENABLE, 32'h0, $sformatf("register-file reset %0d cycles into a write", delay));
    end
    progress($sformatf("%0d of 8 INT_ENABLE writes answered before the reset", answered));
    if (answered == 0 || answered == 8) begin
      fail("bench error: the reset never split an INT_ENABLE write");
    end
  endtask

  // Reset the core alone from an edge of the given parity; axil_irq falls at the first axi_clk edge
  // after the edge that clears DONE, ERROR and WAIT_INDEX
  task automatic irq_core_reset(input int parity, input string what);
    logic [2:0] enable;
    longint fall_update;
    enable = model_int_enable;
    wait_cycles(4);
    while (kem_tb_pkg::core_edge % 2 == longint'(parity)) begin
      @(negedge core_clk);
    end
    irq_mark();
    core_reset(CORE_RESET_CYCLES);
    wait_cycles(12);
    fall_update = core_reset_low_edge + 3 + (core_reset_low_edge + 3) % 2;
    if (core_reset_low_edge % 2 != longint'(parity)) begin
      fail($sformatf("bench error: %s: core reset from edge %0d", what, core_reset_low_edge));
    end
    if (expect_irq_change(what, 1'b0) && irq_change_edge != fall_update + 2) begin
      fail($sformatf("%s: core reset from edge %0d, axil_irq seen low from edge %0d, expected %0d", what, core_reset_low_edge,
                     irq_change_edge, fall_update + 2));
    end
    check_int_enable(REG_INT_ENABLE, 32'(enable), {what, ": INT_ENABLE kept"});
    check_status({what, ": DONE and ERROR cleared"});
  endtask

  task automatic test_irq();
    longint first_edge;
    read_case("honest_0");
    progress("axil_irq and INT_ENABLE after reset");
    if (axil_irq !== 1'b0) begin
      fail($sformatf("axil_irq is %b after reset", axil_irq));
    end
    check_int_enable(REG_INT_ENABLE, 32'h0, "after reset");
    irq_register_fields();
    load_key();
    load_ciphertext(first_edge);

    // DONE raises axil_irq, with the match beat taken at an even edge
    irq_enable_step(2'b01, "INT_ENABLE.DONE set with DONE at 0");
    irq_run_to_match("decapsulation 1");
    irq_take_match(0, "DONE set after a match beat at an even edge");
    check_status("DONE with INT_ENABLE.DONE");
    irq_read_beside_write();

    // Enable bits against DONE
    irq_enable_step(2'b00, "INT_ENABLE cleared with DONE at 1");
    irq_enable_step(2'b10, "INT_ENABLE.ERROR alone with DONE at 1");
    irq_enable_step(2'b01, "INT_ENABLE.DONE set with DONE already 1");
    irq_control_step(CMD_CLEAR_DONE, "CLEAR_DONE of the only source");

    // LOAD_FRAME from a beat at an even and an odd edge
    irq_enable_step(2'b10, "INT_ENABLE.ERROR with ERROR at 0");
    irq_frame_error(0, "LOAD_FRAME after a load beat at an even edge");
    irq_control_step(CMD_CLEAR_ERROR, "CLEAR_ERROR of the only source");
    irq_frame_error(1, "LOAD_FRAME after a load beat at an odd edge");
    irq_enable_step(2'b01, "INT_ENABLE.DONE alone with ERROR at 1");
    irq_enable_step(2'b10, "INT_ENABLE.ERROR set with ERROR already 1");
    irq_enable_step(2'b01, "INT_ENABLE.DONE alone again");

    // DONE with the match beat taken at an odd edge, ERROR set but not enabled
    irq_run_to_match("decapsulation 2");
    irq_take_match(1, "DONE set after a match beat at an odd edge");
    check_status("DONE and LOAD_FRAME");

    // DONE and ERROR both enabled, cleared one after the other, in both orders
    irq_enable_step(2'b11, "both enable bits with DONE and ERROR at 1");
    irq_control_step(CMD_CLEAR_DONE, "CLEAR_DONE while ERROR holds axil_irq");
    irq_control_step(CMD_CLEAR_ERROR, "CLEAR_ERROR of the last source");
    irq_frame_error(0, "LOAD_FRAME with both enable bits");
    irq_run_to_match("decapsulation 3");
    irq_take_match(0, "DONE set while ERROR holds axil_irq");
    irq_control_step(CMD_CLEAR_ERROR, "CLEAR_ERROR while DONE holds axil_irq");
    irq_frame_error(1, "LOAD_FRAME with DONE already 1");
    irq_control_step(CMD_CLEAR_DONE | CMD_CLEAR_ERROR, "CLEAR_DONE and CLEAR_ERROR in one write");
    check_status("DONE and ERROR cleared together");

    // CLEAR_DONE meets the match beat, and START clears DONE after each DONE that survives
    irq_enable_step(2'b01, "INT_ENABLE.DONE alone");
    irq_clear_race();
    check_status("after the CLEAR_DONE sweep");

    // Register-file reset alone
    irq_register_reset();
    irq_reset_meets_write();

    // Core reset alone, from both phases of axi_clk
    irq_enable_step(2'b11, "both enable bits with DONE at 1");
    irq_frame_error(1, "LOAD_FRAME with DONE already 1");
    irq_core_reset(1, "core reset from an odd edge");
    irq_frame_error(1, "LOAD_FRAME after a core reset");
    irq_core_reset(0, "core reset from an even edge");

    // INT_ENABLE takes writes while the core is in reset
    progress("INT_ENABLE written during a long core reset");
    fork
      core_reset(60);
      begin
        wait_cycles(10);
        write_int_enable(REG_INT_ENABLE, 32'h2, 4'b0001, "write during a core reset");
        check_int_enable(REG_INT_ENABLE, 32'h2, "written during a core reset");
        write_control(CMD_CLEAR_ERROR, 4'b0001, SLVERR, "CLEAR_ERROR during a core reset");
      end
    join
    wait_cycles(8);
    check_int_enable(REG_INT_ENABLE, 32'h2, "after the long core reset");
    irq_frame_error(0, "LOAD_FRAME after the long core reset");
    irq_control_step(CMD_CLEAR_ERROR, "CLEAR_ERROR after the long core reset");

    // Figures
    if (irq_figure[IRQ_SET] == IRQ_UNMEASURED || irq_figure[IRQ_CLEAR] == IRQ_UNMEASURED || irq_figure[IRQ_ENABLE] == IRQ_UNMEASURED) begin
      fail("an interrupt latency was not measured");
    end else begin
      $display("FIGURE irq_set_cycles %0d", irq_figure[IRQ_SET]);
      $display("FIGURE irq_clear_cycles %0d", irq_figure[IRQ_CLEAR]);
      $display("FIGURE irq_enable_cycles %0d", irq_figure[IRQ_ENABLE]);
    end
  endtask

  // WAIT_INDEX interrupt

  // First axi_clk edge after a core_clk edge
  function automatic longint next_axi_edge(longint edge_number);
    return edge_number + 2 - (edge_number % 2);
  endfunction

  // Record a change that a source moving at source_edge caused, seen by the bench at seen_edge
  function automatic void note_source(int figure, string what, longint source_edge, longint seen_edge);
    note_latency(figure, what, (seen_edge - 2 - (source_edge - (source_edge % 2))) / 2);
  endfunction

  // Compare the changes of axil_irq since the last mark with the edges where the bench must see them
  function automatic bit expect_irq_edges(string what, longint expected [$]);
    string seen;
    bit same;
    seen = "";
    foreach (irq_change_edges[i]) begin
      seen = {seen, $sformatf(" %0d", irq_change_edges[i])};
    end
    same = (irq_change_edges.size() == expected.size());
    foreach (expected[i]) begin
      if (same && irq_change_edges[i] != expected[i]) begin
        same = 1'b0;
      end
    end
    if (!same) begin
      fail($sformatf("%s: axil_irq changed from %b at edges%s, expected %0d changes from edge %0d", what, irq_mark_level,
                     seen, expected.size(), (expected.size() > 0) ? expected[0] : -1));
    end
    return same;
  endfunction

  // Print the verdict of one case
  function automatic void case_verdict(string what, int failures_before);
    if (failures == failures_before) begin
      progress($sformatf("%s: checks passed", what));
    end else begin
      progress($sformatf("%s: %0d checks failed", what, failures - failures_before));
    end
  endfunction

  // Wait until the match beat of the running decapsulation has been taken
  task automatic wait_for_idle_phase(input string what);
    int waited;
    waited = 0;
    while (model_phase != PHASE_IDLE && waited < MESSAGE_TIMEOUT + MATCH_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (model_phase != PHASE_IDLE) begin
      fail($sformatf("%s: no match beat", what));
    end else if (match_data[0] !== case_expect[1][0]) begin
      fail($sformatf("%s: match is %0d, expected %0d", what, match_data[0], case_expect[1][0]));
    end
  endtask

  // Start a decapsulation and wait until the m' beat has been taken
  task automatic start_to_wait(input string what);
    result_ready_mode = 0;
    write_control(CMD_START, 4'b0001, OKAY, {what, ": START"});
    wait_for_wait_phase();
    wait_cycles(12);
  endtask

  // Offer the last beat of e at the given edge, which ends WAIT at the edge after it
  task automatic send_last_index_at(input longint edge_number);
    while (kem_tb_pkg::core_edge < edge_number) begin
      @(negedge core_clk);
    end
    idx_tvalid = 1'b1;
    idx_tdata = case_e[R_BEATS - 1];
    idx_tdest = 2'd2;
    idx_tlast = 1'b1;
    @(posedge core_clk);
    if (idx_tready !== 1'b1 || kem_tb_pkg::core_edge != edge_number) begin
      fail($sformatf("bench error: last index beat not taken at edge %0d", edge_number));
    end
    @(negedge core_clk);
    idx_tvalid = 1'b0;
  endtask

  // Bit 2 of INT_ENABLE and the bits above it
  task automatic irq_wait_fields();
    string what;
    int failures_before;
    what = "INT_ENABLE.WAIT_INDEX read back";
    failures_before = failures;
    progress(what);
    check_int_enable(REG_INT_ENABLE, 32'h0, "after reset");
    write_int_enable(REG_INT_ENABLE, 32'hFFFF_FFFF, 4'hF, "all ones");
    check_int_enable(REG_INT_ENABLE, 32'h7, "bits 31:3 after a write of all ones");
    for (int low = 1; low < 4; low++) begin
      check_int_enable(REG_INT_ENABLE + 8'(low), 32'h7, "read with address bits 1:0 set");
    end
    write_int_enable(REG_INT_ENABLE, 32'hFFFF_FFFB, 4'b0001, "bit 2 cleared");
    check_int_enable(REG_INT_ENABLE, 32'h3, "after a write with bit 2 at 0");
    write_int_enable(REG_INT_ENABLE, 32'h4, 4'b0001, "bit 2 alone");
    check_int_enable(REG_INT_ENABLE, 32'h4, "after a write of bit 2 alone");
    write_int_enable(REG_INT_ENABLE, 32'h0, 4'b1110, "wstrb[0] at 0");
    check_int_enable(REG_INT_ENABLE, 32'h4, "after a write with wstrb[0] at 0");
    write_int_enable(REG_INT_ENABLE, 32'hFFFF_FFF8, 4'b0001, "bits 31:3 alone");
    check_int_enable(REG_INT_ENABLE, 32'h0, "after a write of bits 31:3 alone");
    case_verdict(what, failures_before);
  endtask

  // DONE and WAIT_INDEX enabled over a whole decapsulation: axil_irq rises for WAIT, falls with
  // the last index vector and rises again for DONE
  task automatic irq_wait_whole_run();
    longint expected [$];
    longint wait_set_edge;
    longint wait_clear_edge;
    longint done_edge;
    string what;
    int failures_before;
    what = "DONE and WAIT_INDEX enabled over a decapsulation";
    failures_before = failures;
    progress(what);
    irq_enable_step(3'b101, "INT_ENABLE.DONE and WAIT_INDEX with no source set");
    irq_mark();
    start_to_wait(what);
    plan_case_indices();
    send_index_plan(4);
    wait_for_idle_phase(what);
    wait_cycles(12);

    // WAIT_INDEX is set at the edge after the m' beat and cleared at the edge after the last index beat
    wait_set_edge = message_accept_edge + 1;
    wait_clear_edge = wait_end_edge + 1;
    done_edge = match_accept_edge + 1;
    expected.push_back(next_axi_edge(wait_set_edge) + 2);
    expected.push_back(next_axi_edge(wait_clear_edge) + 2);
    expected.push_back(next_axi_edge(done_edge) + 2);
    if (expect_irq_edges(what, expected)) begin
      note_source(IRQ_WAIT_SET, {what, ": WAIT_INDEX set"}, wait_set_edge, irq_change_edges[0]);
      note_source(IRQ_WAIT_CLEAR, {what, ": WAIT_INDEX cleared"}, wait_clear_edge, irq_change_edges[1]);
      note_source(IRQ_SET, {what, ": DONE set"}, done_edge, irq_change_edges[2]);
    end
    check_status({what, ": DONE"});
    irq_control_step(CMD_CLEAR_DONE, "CLEAR_DONE after the decapsulation");
    case_verdict(what, failures_before);
  endtask

  // Bit 2 written while WAIT_INDEX is already 1
  task automatic irq_wait_enable_in_wait();
    longint expected [$];
    string what;
    int failures_before;
    what = "INT_ENABLE.WAIT_INDEX written in WAIT";
    failures_before = failures;
    progress(what);
    irq_enable_step(3'b001, "INT_ENABLE.DONE alone before START");
    irq_mark();
    start_to_wait(what);
    expect_irq_still({what, ": WAIT with bit 2 at 0"});
    irq_enable_step(3'b101, "INT_ENABLE.WAIT_INDEX set with WAIT_INDEX already 1");
    irq_enable_step(3'b001, "INT_ENABLE.WAIT_INDEX cleared in WAIT");
    irq_enable_step(3'b110, "INT_ENABLE.WAIT_INDEX and ERROR set in WAIT");
    check_int_enable(REG_INT_ENABLE, 32'h6, {what, ": read back in WAIT"});
    check_status({what, ": WAIT_INDEX"});

    // The last index vector clears the only enabled source
    irq_mark();
    plan_case_indices();
    send_index_plan(4);
    wait_for_idle_phase(what);
    wait_cycles(12);
    expected.delete();
    expected.push_back(next_axi_edge(wait_end_edge + 1) + 2);
    if (expect_irq_edges({what, ": last index vector"}, expected)) begin
      note_source(IRQ_WAIT_CLEAR, {what, ": WAIT_INDEX cleared"}, wait_end_edge + 1, irq_change_edges[0]);
    end
    irq_control_step(CMD_CLEAR_DONE, "CLEAR_DONE with DONE not enabled");
    case_verdict(what, failures_before);
  endtask

  // An INT_ENABLE write that clears bit 2 against the last index beat. WAIT_INDEX falls from two
  // core cycles before the edge that raises the response to three after it, and axil_irq falls
  // once, at the first axi_clk edge after the earlier of the two.
  task automatic irq_wait_race();
    logic [1:0] response;
    bit dropped;
    longint path;
    longint taken_edge;
    longint target;
    longint response_update;
    longint wait_fall;
    longint first_cause;
    longint expected [$];
    string what;
    int failures_before;
    failures_before = failures;
    progress("WAIT_INDEX cleared against an INT_ENABLE write that clears bit 2");

    // Time an INT_ENABLE write from its transfer to its response, with no source set
    irq_mark();
    write_int_enable(REG_INT_ENABLE, 32'h4, 4'b0001, "INT_ENABLE.WAIT_INDEX with no source set");
    path = irq_response_edge - ((irq_address_edge > irq_data_edge) ? irq_address_edge : irq_data_edge);
    progress($sformatf("INT_ENABLE answered %0d core cycles after its transfer", path));
    wait_cycles(8);

    for (int step = -2; step <= 3; step++) begin
      what = $sformatf("INT_ENABLE write clearing bit 2 with WAIT_INDEX cleared %0d core cycles from the response", step);
      write_int_enable(REG_INT_ENABLE, 32'h4, 4'b0001, "INT_ENABLE.WAIT_INDEX before START");
      start_to_wait(what);
      if (axil_irq !== 1'b1) begin
        fail($sformatf("%s: axil_irq is %b in WAIT", what, axil_irq));
      end

      // Send all but the last beat of e
      index_plan.delete();
      plan_index(0, case_r1, 0, R_BEATS, R_BEATS - 1);
      plan_index(1, case_r2, 0, R_BEATS, R_BEATS - 1);
      plan_index(2, case_e, 0, R_BEATS - 1, -1);
      send_index_plan(4);

      // Place the last beat so that WAIT_INDEX falls step cycles from the response edge
      irq_mark();
      fork
        axi_write(REG_INT_ENABLE, 32'h0, 4'b0001, response, dropped);
        begin
          wait (irq_address_edge >= 0 && irq_data_edge >= 0);
          taken_edge = (irq_address_edge > irq_data_edge) ? irq_address_edge : irq_data_edge;
          target = taken_edge + path - 3 + step;
          if (target <= kem_tb_pkg::core_edge) begin
            fail($sformatf("bench error: %s: edge %0d already passed", what, target));
          end
          send_last_index_at(target);
        end
      join
      wait_cycles(12);
      response_update = irq_response_edge - 2;
      wait_fall = wait_end_edge + 1;
      if (dropped || response !== OKAY) begin
        fail($sformatf("%s: answered %b", what, response));
      end
      if (wait_fall - response_update != longint'(step)) begin
        fail($sformatf("bench error: %s: response at %0d, WAIT_INDEX cleared at %0d", what, irq_response_edge, wait_fall));
      end

      // Whichever comes first drops axil_irq, and the other one changes nothing
      first_cause = (wait_fall < response_update) ? wait_fall : response_update;
      expected.delete();
      expected.push_back(next_axi_edge(first_cause) + 2);
      if (expect_irq_edges(what, expected)) begin
        if (wait_fall <= response_update) begin
          note_source(IRQ_WAIT_CLEAR, what, wait_fall, irq_change_edges[0]);
        end else begin
          note_latency(IRQ_ENABLE, what, (irq_change_edges[0] - irq_response_edge) / 2);
        end
      end
      wait_for_idle_phase(what);
    end
    check_int_enable(REG_INT_ENABLE, 32'h0, "after the sweep");
    check_status("after the sweep");
    case_verdict("WAIT_INDEX cleared against an INT_ENABLE write that clears bit 2", failures_before);
  endtask

  // Reset the register file alone in WAIT. INT_ENABLE and axil_irq are cleared, and the engine goes
  // on waiting for the index vectors.
  task automatic irq_wait_register_reset();
    longint expected [$];
    string what;
    int failures_before;
    what = "register-file reset alone in WAIT";
    failures_before = failures;
    progress(what);
    write_int_enable(REG_INT_ENABLE, 32'h4, 4'b0001, "INT_ENABLE.WAIT_INDEX before START");
    irq_mark();
    start_to_wait(what);
    expected.push_back(next_axi_edge(message_accept_edge + 1) + 2);
    if (expect_irq_edges({what, ": WAIT_INDEX set"}, expected)) begin
      note_source(IRQ_WAIT_SET, {what, ": WAIT_INDEX set"}, message_accept_edge + 1, irq_change_edges[0]);
    end

    // Reset in the middle of r1
    index_plan.delete();
    plan_index(0, case_r1, 0, 10, -1);
    send_index_plan(4);
    irq_mark();
    axi_reset(AXI_RESET_CYCLES);
    wait_cycles(12);
    if (expect_irq_change(what, 1'b0) && irq_change_edge != axi_reset_low_edge + 6) begin
      fail($sformatf("%s: reset from edge %0d, axil_irq seen low from edge %0d, expected %0d", what, axi_reset_low_edge,
                     irq_change_edge, axi_reset_low_edge + 6));
    end
    irq_mark();
    wait_cycles(40);
    check_int_enable(REG_INT_ENABLE, 32'h0, {what, ": INT_ENABLE cleared"});
    check_status({what, ": engine still in WAIT"});
    expect_irq_still({what, ": until INT_ENABLE is written"});

    // Enable WAIT_INDEX again, then finish the decapsulation
    irq_enable_step(3'b100, "INT_ENABLE.WAIT_INDEX set again after the reset");
    irq_mark();
    index_plan.delete();
    plan_index(0, case_r1, 10, R_BEATS - 10, R_BEATS - 1);
    plan_index(1, case_r2, 0, R_BEATS, R_BEATS - 1);
    plan_index(2, case_e, 0, R_BEATS, R_BEATS - 1);
    send_index_plan(4);
    wait_for_idle_phase(what);
    wait_cycles(12);
    expected.delete();
    expected.push_back(next_axi_edge(wait_end_edge + 1) + 2);
    void'(expect_irq_edges({what, ": last index vector after the reset"}, expected));
    check_status({what, ": decapsulation finished"});
    case_verdict(what, failures_before);
  endtask

  // Reset the core alone in WAIT from an edge of the given parity, then load every vector again
  task automatic irq_wait_core_reset(input int parity);
    longint first_edge;
    string what;
    int failures_before;
    what = (parity == 0) ? "core reset in WAIT from an even edge" : "core reset in WAIT from an odd edge";
    failures_before = failures;
    progress(what);
    write_int_enable(REG_INT_ENABLE, 32'h6, 4'b0001, "INT_ENABLE.ERROR and WAIT_INDEX before START");
    start_to_wait(what);
    if (axil_irq !== 1'b1) begin
      fail($sformatf("%s: axil_irq is %b in WAIT", what, axil_irq));
    end
    index_plan.delete();
    plan_index(0, case_r1, 0, 10, -1);
    send_index_plan(4);
    irq_core_reset(parity, what);
    load_key();
    load_ciphertext(first_edge);
    case_verdict(what, failures_before);
  endtask

  task automatic test_irq_wait();
    longint first_edge;
    read_case("honest_0");
    irq_wait_fields();
    load_key();
    load_ciphertext(first_edge);
    irq_wait_whole_run();
    irq_wait_enable_in_wait();
    irq_wait_race();
    irq_wait_register_reset();
    irq_wait_core_reset(1);
    irq_wait_core_reset(0);

    // Figures
    if (irq_figure[IRQ_WAIT_SET] == IRQ_UNMEASURED || irq_figure[IRQ_WAIT_CLEAR] == IRQ_UNMEASURED) begin
      fail("a WAIT_INDEX latency was not measured");
    end else begin
      $display("FIGURE irq_wait_set_cycles %0d", irq_figure[IRQ_WAIT_SET]);
      $display("FIGURE irq_wait_clear_cycles %0d", irq_figure[IRQ_WAIT_CLEAR]);
    end
  endtask

  // Main

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    test_name = test;
    #1;
    classify_instances();
    power_up();
    reset_both();
    progress("reset done");
    case (test)
      "workload": test_workload();
      "errors": test_errors();
      "tamper": test_tamper();
      "padding": test_padding();
      "range": test_range();
      "framing": test_framing();
      "ports": test_ports();
      "resets": test_resets();
      "phases": test_phases();
      "csr": test_csr();
      "irq": test_irq();
      "irq_wait": test_irq_wait();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_cycles(20);
    progress($sformatf("axil_irq compared with the model at %0d axi_clk edges", irq_compared));
    if (irq_compared == 0) begin
      fail("axil_irq was never compared with the model");
    end
    if (failures == 0) begin
      $display("[%s] edge %0d: all checks passed", test_name, kem_tb_pkg::core_edge);
      $display("BENCH PASS");
    end else begin
      foreach (failure_kinds[kind]) begin
        $display("[%s] %0d times: %s", test_name, failure_kinds[kind], kind);
      end
      $display("BENCH FAIL [%s]: %0d failures", test_name, failures);
    end
    $finish;
  end

endmodule
