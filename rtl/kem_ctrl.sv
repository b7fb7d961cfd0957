// Decapsulation sequencer
module kem_ctrl #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   csr_in_reset,
  input  logic                   cmd_req,
  input  logic                   cmd_start,
  input  logic                   cmd_clear_done,
  input  logic                   cmd_clear_error,
  output logic                   cmd_ack,
  output logic                   cmd_ok,
  output logic                   busy,
  output logic                   done,
  output logic                   match,
  output logic [3:0]             error,
  output logic [31:0]            cycles,
  output logic                   load_hold,
  input  logic                   load_idle,
  input  logic [4:0]             vector_valid,
  input  logic                   load_frame_error,
  input  logic                   load_range_error,
  input  logic                   index_all_received,
  input  logic                   index_vector_bad,
  input  logic                   index_frame_error,
  input  logic                   index_range_error,
  input  logic [4:0]             index_r2_words,
  output logic                   send_message,
  output logic                   send_match,
  output logic                   match_bit,
  input  logic                   message_accepted,
  input  logic                   match_accepted,
  output logic                   enable_product_a,
  output logic                   enable_product_b,
  output logic                   enable_decoder,
  output logic                   enable_solver,
  output logic                   enable_sparse,
  output logic                   enable_compare,
  output logic                   pass_start_a,
  output logic                   pass_start_b,
  output logic                   pass_first,
  output logic                   src_is_v,
  output logic                   route_h,
  output logic [LANES-1:0][14:0] pass_index,
  output logic [LANES-1:0]       pass_index_valid,
  input  logic                   pass_done_a,
  input  logic                   pass_done_b,
  output logic                   idx_ce,
  output logic [7:0]             idx_addr,
  input  logic [63:0]            idx_rd_data,
  output logic                   decoder_start,
  input  logic                   rm_done,
  input  logic                   syndrome_done,
  output logic                   solver_start,
  input  logic                   solver_done,
  output logic                   chien_start,
  input  logic                   chien_done,
  output logic                   sparse_start,
  output logic                   reencode_start,
  input  logic                   sparse_done,
  input  logic                   reencode_done,
  output logic                   compare_start,
  input  logic                   compare_done,
  input  logic                   compare_match
);

  localparam int          Y_WEIGHT  = 66;
  localparam int          R_WEIGHT  = 75;
  localparam int          UY_PASSES = (Y_WEIGHT + LANES - 1) / LANES;
  localparam int          RE_PASSES = (R_WEIGHT + LANES - 1) / LANES;
  localparam logic [7:0]  Y_BASE    = 8'd0;
  localparam logic [7:0]  R2_BASE   = 8'd64;
  localparam logic [14:0] INDEX_MAX = 15'd17668;

  typedef enum logic [3:0] {
    S_IDLE,
    S_UY_FETCH,
    S_UY_PASS,
    S_DEC_PRE,
    S_DEC,
    S_SOLVE_PRE,
    S_SOLVE,
    S_CHIEN,
    S_MESSAGE,
    S_WAIT,
    S_RE_FETCH,
    S_RE_PASS,
    S_SPARSE_PRE,
    S_SPARSE,
    S_COMPARE,
    S_MATCH
  } state_t;

  typedef enum logic [1:0] {
    C_IDLE,
    C_HOLD,
    C_DECIDE,
    C_ACK
  } command_state_t;

  state_t                 state;
  state_t                 state_next;
  command_state_t         command_state;
  logic                   command_start;
  logic                   command_clear_done;
  logic                   command_clear_error;
  logic                   command_commit;
  logic                   command_ok;
  logic                   start_allowed;
  logic                   start_commit;
  logic                   clear_done_commit;
  logic                   clear_error_commit;

  logic                   uy_phase;
  logic                   re_phase;
  logic                   entering_fetch;
  logic                   issue_pass;
  logic                   pass_finished;
  logic                   last_pass;
  logic                   fetch_go;
  logic                   fetch_busy;
  logic [4:0]             pass_count;
  logic                   done_a_seen;
  logic                   done_b_seen;
  logic                   rm_seen;
  logic                   syndrome_seen;
  logic                   sparse_seen;
  logic                   reencode_seen;

  logic [2:0]             fetch_left;
  logic [2:0]             fetch_lane;
  logic [6:0]             fetch_slot;
  logic                   fetch_usable;
  logic [3:0]             tag_valid;
  logic [3:0][2:0]        tag_lane;
  logic [3:0][1:0]        tag_field;
  logic [3:0]             tag_usable;
  logic [14:0]            fetched_index;
  logic                   fetched_valid;
  logic [LANES-1:0][14:0] staged_index;
  logic [LANES-1:0]       staged_valid;

  logic [15:0]            count_low;
  logic [15:0]            count_high;
  logic                   low_wrapped;
  logic                   counting;
  logic                   capture;

  // Name the phases that use each unit
  function automatic logic uses_product_a(input state_t s);
    uses_product_a = (s == S_UY_FETCH) || (s == S_UY_PASS) || (s == S_RE_FETCH) || (s == S_RE_PASS);
  endfunction

  function automatic logic uses_product_b(input state_t s);
    uses_product_b = (s == S_RE_FETCH) || (s == S_RE_PASS);
  endfunction

  function automatic logic uses_decoder(input state_t s);
    uses_decoder = (s == S_DEC_PRE) || (s == S_DEC);
  endfunction

  function automatic logic uses_solver(input state_t s);
    uses_solver = (s == S_SOLVE_PRE) || (s == S_SOLVE) || (s == S_CHIEN);
  endfunction

  function automatic logic uses_sparse(input state_t s);
    uses_sparse = (s == S_SPARSE_PRE) || (s == S_SPARSE);
  endfunction

  function automatic logic uses_compare(input state_t s);
    uses_compare = (s == S_SPARSE_PRE) || (s == S_SPARSE) || (s == S_COMPARE);
  endfunction

  // Decide a command from the register file
  // ld_tready is already low in the deciding cycle, so no load beat can slip past the check.
  assign command_commit     = (command_state == C_DECIDE);
  assign start_allowed      = ~busy & (&vector_valid) & load_idle;
  assign command_ok         = ~command_start | start_allowed;
  assign start_commit       = command_commit & command_start & start_allowed;
  assign clear_done_commit  = command_commit & command_ok & command_clear_done;
  assign clear_error_commit = command_commit & command_ok & command_clear_error;
  assign load_hold          = busy | (command_start & ((command_state == C_HOLD) | (command_state == C_DECIDE)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_state       <= C_IDLE;
      command_start       <= 1'b0;
      command_clear_done  <= 1'b0;
      command_clear_error <= 1'b0;
      cmd_ack             <= 1'b0;
      cmd_ok              <= 1'b0;
    end else begin
      case (command_state)
        C_IDLE: begin
          // Ignore the request while the register file is in reset, since after power-up it holds any value
          if (cmd_req && !csr_in_reset) begin
            command_state       <= C_HOLD;
            command_start       <= cmd_start;
            command_clear_done  <= cmd_clear_done;
            command_clear_error <= cmd_clear_error;
          end
        end
        C_HOLD: begin
          command_state <= C_DECIDE;
        end
        C_DECIDE: begin
          command_state <= C_ACK;
          cmd_ack       <= 1'b1;
          cmd_ok        <= command_ok;
        end
        default: begin
          if (!cmd_req) begin
            command_state <= C_IDLE;
            cmd_ack       <= 1'b0;
          end
        end
      endcase
    end
  end

  // Track pass completion
  assign uy_phase      = (state == S_UY_FETCH) || (state == S_UY_PASS);
  assign re_phase      = (state == S_RE_FETCH) || (state == S_RE_PASS);
  assign fetch_busy    = (fetch_left != 3'd0) | (|tag_valid);
  assign pass_finished = (done_a_seen | pass_done_a) & (~re_phase | done_b_seen | pass_done_b);
  assign last_pass     = uy_phase ? (pass_count == 5'(UY_PASSES)) : (pass_count == 5'(RE_PASSES));

  // Step the schedule
  always_comb begin
    state_next = state;
    case (state)
      S_IDLE: begin
        if (start_commit) begin
          state_next = S_UY_FETCH;
        end
      end
      S_UY_FETCH: begin
        if (!fetch_busy) begin
          state_next = S_UY_PASS;
        end
      end
      S_UY_PASS: begin
        if (pass_finished && last_pass) begin
          state_next = S_DEC_PRE;
        end
      end
      S_DEC_PRE: begin
        state_next = S_DEC;
      end
      S_DEC: begin
        if ((rm_seen || rm_done) && (syndrome_seen || syndrome_done)) begin
          state_next = S_SOLVE_PRE;
        end
      end
      S_SOLVE_PRE: begin
        state_next = S_SOLVE;
      end
      S_SOLVE: begin
        if (solver_done) begin
          state_next = S_CHIEN;
        end
      end
      S_CHIEN: begin
        if (chien_done) begin
          state_next = S_MESSAGE;
        end
      end
      S_MESSAGE: begin
        if (message_accepted) begin
          state_next = S_WAIT;
        end
      end
      S_WAIT: begin
        if (index_all_received) begin
          state_next = S_RE_FETCH;
        end
      end
      S_RE_FETCH: begin
        if (!fetch_busy) begin
          state_next = S_RE_PASS;
        end
      end
      S_RE_PASS: begin
        if (pass_finished && last_pass) begin
          state_next = S_SPARSE_PRE;
        end
      end
      S_SPARSE_PRE: begin
        state_next = S_SPARSE;
      end
      S_SPARSE: begin
        if ((sparse_seen || sparse_done) && (reencode_seen || reencode_done)) begin
          state_next = S_COMPARE;
        end
      end
      S_COMPARE: begin
        if (compare_done) begin
          state_next = S_MATCH;
        end
      end
      default: begin
        if (match_accepted) begin
          state_next = S_IDLE;
        end
      end
    endcase
  end

  assign entering_fetch = ((state_next == S_UY_FETCH) && (state != S_UY_FETCH)) || ((state_next == S_RE_FETCH) && (state != S_RE_FETCH));
  assign issue_pass     = ((state == S_UY_FETCH) && !fetch_busy) || ((state == S_RE_FETCH) && !fetch_busy) || ((state == S_UY_PASS) && pass_finished && !last_pass) || ((state == S_RE_PASS) && pass_finished && !last_pass);
  assign fetch_go       = entering_fetch | (issue_pass & ((pass_count + 5'd1) != (uy_phase ? 5'(UY_PASSES) : 5'(RE_PASSES))));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Raise each clock enable on entry and drop it one cycle after the phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_product_a <= 1'b0;
      enable_product_b <= 1'b0;
      enable_decoder   <= 1'b0;
      enable_solver    <= 1'b0;
      enable_sparse    <= 1'b0;
      enable_compare   <= 1'b0;
    end else begin
      enable_product_a <= uses_product_a(state) | uses_product_a(state_next);
      enable_product_b <= uses_product_b(state) | uses_product_b(state_next);
      enable_decoder   <= uses_decoder(state) | uses_decoder(state_next);
      enable_solver    <= uses_solver(state) | uses_solver(state_next);
      enable_sparse    <= uses_sparse(state) | uses_sparse(state_next);
      enable_compare   <= uses_compare(state) | uses_compare(state_next);
    end
  end

  // Pulse the unit starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoder_start  <= 1'b0;
      solver_start   <= 1'b0;
      chien_start    <= 1'b0;
      send_message   <= 1'b0;
      sparse_start   <= 1'b0;
      reencode_start <= 1'b0;
      compare_start  <= 1'b0;
      send_match     <= 1'b0;
      match_bit      <= 1'b0;
    end else begin
      decoder_start  <= (state == S_DEC_PRE);
      solver_start   <= (state == S_SOLVE_PRE);
      chien_start    <= (state == S_SOLVE) & solver_done;
      send_message   <= (state == S_CHIEN) & chien_done;
      sparse_start   <= (state == S_SPARSE_PRE);
      reencode_start <= (state == S_SPARSE_PRE);
      compare_start  <= (state == S_SPARSE) & (state_next == S_COMPARE);
      send_match     <= (state == S_COMPARE) & compare_done;
      if ((state == S_COMPARE) && compare_done) begin
        match_bit <= compare_match & ~index_vector_bad;
      end
    end
  end

  // Remember done pulses that arrive apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_a_seen   <= 1'b0;
      done_b_seen   <= 1'b0;
      rm_seen       <= 1'b0;
      syndrome_seen <= 1'b0;
      sparse_seen   <= 1'b0;
      reencode_seen <= 1'b0;
    end else begin
      done_a_seen   <= ~issue_pass & ~entering_fetch & (done_a_seen | pass_done_a);
      done_b_seen   <= ~issue_pass & ~entering_fetch & (done_b_seen | pass_done_b);
      rm_seen       <= (state != S_DEC_PRE) & (rm_seen | rm_done);
      syndrome_seen <= (state != S_DEC_PRE) & (syndrome_seen | syndrome_done);
      sparse_seen   <= (state != S_SPARSE_PRE) & (sparse_seen | sparse_done);
      reencode_seen <= (state != S_SPARSE_PRE) & (reencode_seen | reencode_done);
    end
  end

  // Fetch the next pass's indices from idx, one slot a cycle
  // Slot s of a vector sits in word base + s / 4, field s % 4, so the slots of one pass are read one by one for any lane count.
  assign fetch_usable = route_h ? ((int'(fetch_slot) < R_WEIGHT) && (fetch_slot[6:2] < index_r2_words)) : (int'(fetch_slot) < Y_WEIGHT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_left <= 3'd0;
      fetch_lane <= 3'd0;
      fetch_slot <= 7'd0;
      idx_ce     <= 1'b0;
      idx_addr   <= 8'd0;
      tag_valid  <= 4'd0;
    end else begin
      if (fetch_go) begin
        fetch_left <= 3'(LANES);
        fetch_lane <= 3'd0;
      end else if (fetch_left != 3'd0) begin
        fetch_left <= fetch_left - 3'd1;
        fetch_lane <= fetch_lane + 3'd1;
      end
      if (entering_fetch) begin
        fetch_slot <= 7'd0;
      end else if (fetch_left != 3'd0) begin
        fetch_slot <= fetch_slot + 7'd1;
      end
      idx_ce    <= (fetch_left != 3'd0);
      idx_addr  <= (fetch_left != 3'd0) ? ((route_h ? R2_BASE : Y_BASE) + {3'd0, fetch_slot[6:2]}) : 8'd0;
      tag_valid <= {tag_valid[2:0], fetch_left != 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    tag_lane   <= {tag_lane[2:0], fetch_lane};
    tag_field  <= {tag_field[2:0], fetch_slot[1:0]};
    tag_usable <= {tag_usable[2:0], fetch_usable};
  end

  // Stage the fetched slot for its lane
  // A padding, missing or out-of-range slot is staged as an idle lane with index 0.
  assign fetched_index = idx_rd_data[16*tag_field[3] +: 15];
  assign fetched_valid = tag_usable[3] & (fetched_index <= INDEX_MAX);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_index <= '0;
      staged_valid <= '0;
    end else if (tag_valid[3]) begin
      for (int l = 0; l < LANES; l++) begin
        if (tag_lane[3] == 3'(l)) begin
          staged_index[l] <= fetched_valid ? fetched_index : 15'd0;
          staged_valid[l] <= fetched_valid;
        end
      end
    end
  end

  // Start a pass with the staged indices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_start_a     <= 1'b0;
      pass_start_b     <= 1'b0;
      pass_first       <= 1'b0;
      src_is_v         <= 1'b0;
      route_h          <= 1'b0;
      pass_count       <= 5'd0;
      pass_index       <= '0;
      pass_index_valid <= '0;
    end else begin
      pass_start_a <= issue_pass;
      pass_start_b <= issue_pass & re_phase;
      route_h      <= (state_next == S_RE_FETCH) || (state_next == S_RE_PASS);
      if (entering_fetch) begin
        pass_count <= 5'd0;
      end else if (issue_pass) begin
        pass_count <= pass_count + 5'd1;
      end
      if (issue_pass) begin
        pass_first       <= (pass_count == 5'd0);
        src_is_v         <= uy_phase & (pass_count == 5'd0);
        pass_index       <= staged_index;
        pass_index_valid <= staged_valid;
      end
    end
  end

  // Hold busy, done, match and the sticky errors
  // An event wins over a clear in the same cycle, so no event is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      match <= 1'b0;
      error <= 4'd0;
    end else begin
      if (start_commit) begin
        busy <= 1'b1;
      end else if ((state == S_MATCH) && match_accepted) begin
        busy <= 1'b0;
      end
      if ((state == S_MATCH) && match_accepted) begin
        done  <= 1'b1;
        match <= match_bit;
      end else if (start_commit || clear_done_commit) begin
        done  <= 1'b0;
        match <= 1'b0;
      end
      error <= ({index_range_error, index_frame_error, load_range_error, load_frame_error}) | (error & {4{~clear_error_commit}});
    end
  end

  // Count the schedule, less the wait for the index vectors
  // The count runs up to the edge that raises the match beat and is copied one cycle later.
  // Its upper half takes the carry from a register, one cycle late, to keep the incrementer short.
  assign counting = busy & ((state != S_MATCH) | send_match) & ~((state == S_WAIT) & ~index_all_received);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_low   <= 16'd0;
      count_high  <= 16'd0;
      low_wrapped <= 1'b0;
      capture     <= 1'b0;
      cycles      <= 32'd0;
    end else begin
      if (start_commit) begin
        count_low   <= 16'd0;
        count_high  <= 16'd0;
        low_wrapped <= 1'b0;
      end else begin
        if (counting) begin
          count_low <= count_low + 16'd1;
        end
        low_wrapped <= counting & (count_low == 16'hffff);
        count_high  <= count_high + {15'd0, low_wrapped};
      end
      capture <= send_match;
      if (capture) begin
        cycles <= {count_high + {15'd0, low_wrapped}, count_low};
      end
    end
  end

endmodule
