// HQC-1 decapsulation engine
module tiber_kem #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic [127:0] ld_tdata,
  input  logic [2:0]   ld_tdest,
  input  logic         ld_tlast,
  input  logic         ld_tvalid,
  output logic         ld_tready,
  input  logic [63:0]  idx_tdata,
  input  logic [1:0]   idx_tdest,
  input  logic         idx_tlast,
  input  logic         idx_tvalid,
  output logic         idx_tready,
  output logic [127:0] res_tdata,
  output logic         res_tuser,
  output logic         res_tlast,
  output logic         res_tvalid,
  input  logic         res_tready,
  input  logic [7:0]   axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [7:0]   axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic         axil_irq,
  input  logic [255:0] ft_in_data,
  input  logic [7:0]   ft_in_tag,
  input  logic         ft_in_valid,
  output logic [255:0] ft_out_data,
  output logic [7:0]   ft_out_tag,
  output logic         ft_out_valid,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Reset stages
  logic core_reset_entry_n;
  logic axi_reset_entry_n;
  logic rst_ctrl_n;
  logic rst_csr_n;
  logic rst_load_n;
  logic rst_index_n;
  logic rst_result_n;
  logic rst_product_a_n;
  logic rst_product_b_n;
  logic rst_decoder_n;
  logic rst_solver_n;
  logic rst_sparse_n;
  logic rst_compare_n;
  logic rst_bank_v_n;
  logic rst_bank_acc_a0_n;
  logic rst_bank_acc_a1_n;
  logic rst_bank_acc_b0_n;
  logic rst_bank_acc_b1_n;
  logic rst_bank_idx_n;

  // Gated clocks
  logic clk_product_a;
  logic clk_product_b;
  logic clk_decoder;
  logic clk_solver;
  logic clk_sparse;
  logic clk_compare;

  // Sequencer
  logic                   enable_product_a;
  logic                   enable_product_b;
  logic                   enable_decoder;
  logic                   enable_solver;
  logic                   enable_sparse;
  logic                   enable_compare;
  logic                   cmd_req;
  logic                   cmd_start;
  logic                   cmd_clear_done;
  logic                   cmd_clear_error;
  logic                   cmd_ack;
  logic                   cmd_ok;
  logic                   busy;
  logic                   done;
  logic                   match;
  logic [3:0]             error;
  logic [31:0]            cycles;
  logic                   pass_start_a;
  logic                   pass_start_b;
  logic                   pass_first;
  logic                   src_is_v;
  logic                   route_h;
  logic [LANES-1:0][14:0] pass_index;
  logic [LANES-1:0]       pass_index_valid;
  logic                   ctrl_idx_ce;
  logic [7:0]             ctrl_idx_addr;
  logic                   decoder_start;
  logic                   solver_start;
  logic                   chien_start;
  logic                   sparse_start;
  logic                   reencode_start;
  logic                   compare_start;
  logic                   send_message;
  logic                   send_match;
  logic                   match_bit;

  // Stream interfaces
  logic         load_hold;
  logic         load_idle;
  logic [4:0]   vector_valid;
  logic         load_frame_error;
  logic         load_range_error;
  logic [3:0]   load_dense_we;
  logic [7:0]   load_dense_addr;
  logic [127:0] load_dense_wdata;
  logic         load_idx_we;
  logic [7:0]   load_idx_addr;
  logic [63:0]  load_idx_wdata;
  logic         index_window_open;
  logic         index_all_received;
  logic         index_vector_bad;
  logic         index_frame_error;
  logic         index_range_error;
  logic [4:0]   index_r2_words;
  logic         index_idx_we;
  logic [7:0]   index_idx_addr;
  logic [63:0]  index_idx_wdata;
  logic         message_accepted;
  logic         match_accepted;

  // Products
  logic [LANES-1:0]        lane_a_ce;
  logic [LANES-1:0][7:0]   lane_a_addr;
  logic [LANES-1:0][127:0] lane_a_rdata;
  logic [LANES-1:0]        lane_b_ce;
  logic [LANES-1:0][7:0]   lane_b_addr;
  logic [LANES-1:0][127:0] lane_b_rdata;
  logic                    product_a_v_ce;
  logic [7:0]              product_a_v_addr;
  logic                    product_b_v_ce;
  logic [7:0]              product_b_v_addr;
  logic [1:0]              product_a_acc_ce;
  logic [1:0]              product_a_acc_we;
  logic [1:0][7:0]         product_a_acc_addr;
  logic [1:0][127:0]       product_a_acc_wdata;
  logic [1:0]              product_b_acc_ce;
  logic [1:0]              product_b_acc_we;
  logic [1:0][7:0]         product_b_acc_addr;
  logic [1:0][127:0]       product_b_acc_wdata;
  logic                    pass_done_a;
  logic                    pass_done_b;
  logic                    acc_a_sel;
  logic                    acc_b_sel;

  // Decoders
  logic [1:0]        rm_acc_ce;
  logic [7:0]        rm_acc_addr;
  logic              sym_valid;
  logic [7:0]        sym;
  logic              rm_done;
  logic [29:0][7:0]  syndrome;
  logic [15:0][7:0]  received_message;
  logic              syndrome_done;
  logic [15:0][7:0]  lambda;
  logic              solver_done;
  logic [127:0]      message;
  logic              chien_done;
  logic              reencode_done;
  logic [5:0]        symbol_index;
  logic [127:0]      codeword_word;

  // Sparse add and compare
  logic              sparse_idx_ce;
  logic [7:0]        sparse_idx_addr;
  logic [1:0]        sparse_acc_a_ce;
  logic [1:0]        sparse_acc_a_we;
  logic [7:0]        sparse_acc_a_addr;
  logic [127:0]      sparse_acc_a_wdata;
  logic [1:0]        sparse_acc_b_ce;
  logic [1:0]        sparse_acc_b_we;
  logic [7:0]        sparse_acc_b_addr;
  logic [127:0]      sparse_acc_b_wdata;
  logic              sparse_done;
  logic [1:0]        compare_acc_a_ce;
  logic [7:0]        compare_acc_a_addr;
  logic [1:0]        compare_acc_b_ce;
  logic [7:0]        compare_acc_b_addr;
  logic              compare_u_ce;
  logic [7:0]        compare_u_addr;
  logic              compare_v_ce;
  logic [7:0]        compare_v_addr;
  logic              compare_done;
  logic              compare_match;

  // Bank read data
  logic [LANES-1:0][127:0] h_rdata;
  logic [LANES-1:0][127:0] u_rdata;
  logic [LANES-1:0][127:0] s_rdata;
  logic [127:0]            v_rdata;
  logic [127:0]            acc_a0_rdata;
  logic [127:0]            acc_a1_rdata;
  logic [127:0]            acc_b0_rdata;
  logic [127:0]            acc_b1_rdata;
  logic [127:0]            acc_a_rdata;
  logic [127:0]            acc_b_rdata;
  logic [63:0]             idx_rdata;

  // Register each reset at its entry
  kem_reset_stage u_reset_core (.clk(core_clk), .rst_in_n(core_rst_n), .rst_n(core_reset_entry_n));
  kem_reset_stage u_reset_axi  (.clk(axi_clk),  .rst_in_n(axi_rst_n),  .rst_n(axi_reset_entry_n));

  // Register it again for each region
  kem_reset_stage u_reset_ctrl      (.clk(core_clk), .rst_in_n(core_reset_entry_n), .rst_n(rst_ctrl_n));
  kem_reset_stage u_reset_csr       (.clk(axi_clk),  .rst_in_n(axi_reset_entry_n),  .rst_n(rst_csr_n));
  kem_reset_stage u_reset_load      (.clk(core_clk), .rst_in_n(core_reset_entry_n), .rst_n(rst_load_n));
  kem_reset_stage u_reset_index     (.clk(core_clk), .rst_in_n(core_reset_entry_n), .rst_n(rst_index_n));
  kem_reset_stage u_reset_result    (.clk(core_clk), .rst_in_n(core_reset_entry_n), .rst_n(rst_result_n));
  kem_reset_stage u_reset_product_a (.clk(core_clk), .rst_in_n(core_reset_entry_n), .rst_n(rst_product_a_n));
  kem_reset_stage u_reset_product_b (.clk(core_clk), .rst_in_n(core_reset_entry_n), .rst_n(rst_product_b_n));
  kem_reset_stage u_reset_decoder   (.clk(core_clk), .rst_in_n(core_reset_entry_n), .rst_n(rst_decoder_n));
  kem_reset_stage u_reset_solver    (.clk(core_clk), .rst_in_n(core_reset_entry_n), .rst_n(rst_solver_n));
  kem_reset_stage u_reset_sparse    (.clk(core_clk), .rst_in_n(core_reset_entry_n), .rst_n(rst_sparse_n));
  kem_reset_stage u_reset_compare   (.clk(core_clk), .rst_in_n(core_reset_entry_n), .rst_n(rst_compare_n));

  // Gate each phase unit, open while its phase runs or its reset is active
  kem_clock_gate u_gate_product_a (.clk(core_clk), .enable(enable_product_a | ~rst_product_a_n), .test_enable(scan_en), .gated_clk(clk_product_a));
  kem_clock_gate u_gate_product_b (.clk(core_clk), .enable(enable_product_b | ~rst_product_b_n), .test_enable(scan_en), .gated_clk(clk_product_b));
  kem_clock_gate u_gate_decoder   (.clk(core_clk), .enable(enable_decoder | ~rst_decoder_n),     .test_enable(scan_en), .gated_clk(clk_decoder));
  kem_clock_gate u_gate_solver    (.clk(core_clk), .enable(enable_solver | ~rst_solver_n),       .test_enable(scan_en), .gated_clk(clk_solver));
  kem_clock_gate u_gate_sparse    (.clk(core_clk), .enable(enable_sparse | ~rst_sparse_n),       .test_enable(scan_en), .gated_clk(clk_sparse));
  kem_clock_gate u_gate_compare   (.clk(core_clk), .enable(enable_compare | ~rst_compare_n),     .test_enable(scan_en), .gated_clk(clk_compare));

  // Sequence the decapsulation
  kem_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk                (core_clk),
    .rst_n              (rst_ctrl_n),
    .csr_in_reset       (~rst_csr_n),
    .cmd_req            (cmd_req),
    .cmd_start          (cmd_start),
    .cmd_clear_done     (cmd_clear_done),
    .cmd_clear_error    (cmd_clear_error),
    .cmd_ack            (cmd_ack),
    .cmd_ok             (cmd_ok),
    .busy               (busy),
    .done               (done),
    .match              (match),
    .error              (error),
    .cycles             (cycles),
    .load_hold          (load_hold),
    .load_idle          (load_idle),
    .vector_valid       (vector_valid),
    .load_frame_error   (load_frame_error),
    .load_range_error   (load_range_error),
    .index_all_received (index_all_received),
    .index_vector_bad   (index_vector_bad),
    .index_frame_error  (index_frame_error),
    .index_range_error  (index_range_error),
    .index_r2_words     (index_r2_words),
    .send_message       (send_message),
    .send_match         (send_match),
    .match_bit          (match_bit),
    .message_accepted   (message_accepted),
    .match_accepted     (match_accepted),
    .enable_product_a   (enable_product_a),
    .enable_product_b   (enable_product_b),
    .enable_decoder     (enable_decoder),
    .enable_solver      (enable_solver),
    .enable_sparse      (enable_sparse),
    .enable_compare     (enable_compare),
    .pass_start_a       (pass_start_a),
    .pass_start_b       (pass_start_b),
    .pass_first         (pass_first),
    .src_is_v           (src_is_v),
    .route_h            (route_h),
    .pass_index         (pass_index),
    .pass_index_valid   (pass_index_valid),
    .pass_done_a        (pass_done_a),
    .pass_done_b        (pass_done_b),
    .idx_ce             (ctrl_idx_ce),
    .idx_addr           (ctrl_idx_addr),
    .idx_rd_data        (idx_rdata),
    .decoder_start      (decoder_start),
    .rm_done            (rm_done),
    .syndrome_done      (syndrome_done),
    .solver_start       (solver_start),
    .solver_done        (solver_done),
    .chien_start        (chien_start),
    .chien_done         (chien_done),
    .sparse_start       (sparse_start),
    .reencode_start     (reencode_start),
    .sparse_done        (sparse_done),
    .reencode_done      (reencode_done),
    .compare_start      (compare_start),
    .compare_done       (compare_done),
    .compare_match      (compare_match)
  );

  // Serve the register file
  kem_csr #(
    .LANES (LANES)
  ) u_csr (
    .clk             (axi_clk),
    .rst_n           (rst_csr_n),
    .port_rst_n      (axi_reset_entry_n),
    .axil_awaddr     (axil_awaddr),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_bresp      (axil_bresp),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_araddr     (axil_araddr),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_irq        (axil_irq),
    .core_in_reset   (~rst_ctrl_n),
    .busy            (busy),
    .done            (done),
    .match           (match),
    .wait_index      (index_window_open),
    .vector_valid    (vector_valid),
    .error           (error),
    .cycles          (cycles),
    .cmd_req         (cmd_req),
    .cmd_start       (cmd_start),
    .cmd_clear_done  (cmd_clear_done),
    .cmd_clear_error (cmd_clear_error),
    .cmd_ack         (cmd_ack),
    .cmd_ok          (cmd_ok)
  );

  // Take the load stream
  kem_load_if u_load_if (
    .clk          (core_clk),
    .rst_n        (rst_load_n),
    .port_rst_n   (core_reset_entry_n),
    .ld_tdata     (ld_tdata),
    .ld_tdest     (ld_tdest),
    .ld_tlast     (ld_tlast),
    .ld_tvalid    (ld_tvalid),
    .ld_tready    (ld_tready),
    .hold         (load_hold),
    .idle         (load_idle),
    .vector_valid (vector_valid),
    .frame_error  (load_frame_error),
    .range_error  (load_range_error),
    .dense_we     (load_dense_we),
    .dense_addr   (load_dense_addr),
    .dense_wdata  (load_dense_wdata),
    .idx_we       (load_idx_we),
    .idx_addr     (load_idx_addr),
    .idx_wdata    (load_idx_wdata)
  );

  // Take the index stream
  kem_index_if u_index_if (
    .clk              (core_clk),
    .rst_n            (rst_index_n),
    .port_rst_n       (core_reset_entry_n),
    .idx_tdata        (idx_tdata),
    .idx_tdest        (idx_tdest),
    .idx_tlast        (idx_tlast),
    .idx_tvalid       (idx_tvalid),
    .idx_tready       (idx_tready),
    .message_accepted (message_accepted),
    .window_open      (index_window_open),
    .all_received     (index_all_received),
    .vector_bad       (index_vector_bad),
    .frame_error      (index_frame_error),
    .range_error      (index_range_error),
    .r2_words         (index_r2_words),
    .idx_we           (index_idx_we),
    .idx_addr         (index_idx_addr),
    .idx_wdata        (index_idx_wdata)
  );

  // Send m' and the match bit
  kem_result_if u_result_if (
    .clk              (core_clk),
    .rst_n            (rst_result_n),
    .port_rst_n       (core_reset_entry_n),
    .send_message     (send_message),
    .message          (message),
    .send_match       (send_match),
    .match            (match_bit),
    .res_tdata        (res_tdata),
    .res_tuser        (res_tuser),
    .res_tlast        (res_tlast),
    .res_tvalid       (res_tvalid),
    .res_tready       (res_tready),
    .message_accepted (message_accepted),
    .match_accepted   (match_accepted)
  );

  // Pass the feedthrough across
  kem_feedthrough u_feedthrough (
    .clk       (core_clk),
    .in_data   (ft_in_data),
    .in_tag    (ft_in_tag),
    .in_valid  (ft_in_valid),
    .out_data  (ft_out_data),
    .out_tag   (ft_out_tag),
    .out_valid (ft_out_valid)
  );

  // Multiply u by y, then h by r2
  kem_product #(
    .LANES (LANES)
  ) u_product_a (
    .clk              (clk_product_a),
    .rst_n            (rst_product_a_n),
    .pass_start       (pass_start_a),
    .pass_first       (pass_first),
    .src_is_v         (src_is_v),
    .pass_index       (pass_index),
    .pass_index_valid (pass_index_valid),
    .lane_rd_ce       (lane_a_ce),
    .lane_rd_addr     (lane_a_addr),
    .lane_rd_data     (lane_a_rdata),
    .v_rd_ce          (product_a_v_ce),
    .v_rd_addr        (product_a_v_addr),
    .v_rd_data        (v_rdata),
    .acc_ce           (product_a_acc_ce),
    .acc_we           (product_a_acc_we),
    .acc_addr         (product_a_acc_addr),
    .acc_wdata        (product_a_acc_wdata),
    .acc_rd_data      (acc_a_rdata),
    .pass_done        (pass_done_a),
    .acc_sel          (acc_a_sel)
  );

  // Multiply s by r2
  // Its first pass always starts from zero, so its v port is left open.
  kem_product #(
    .LANES (LANES)
  ) u_product_b (
    .clk              (clk_product_b),
    .rst_n            (rst_product_b_n),
    .pass_start       (pass_start_b),
    .pass_first       (pass_first),
    .src_is_v         (1'b0),
    .pass_index       (pass_index),
    .pass_index_valid (pass_index_valid),
    .lane_rd_ce       (lane_b_ce),
    .lane_rd_addr     (lane_b_addr),
    .lane_rd_data     (lane_b_rdata),
    .v_rd_ce          (product_b_v_ce),
    .v_rd_addr        (product_b_v_addr),
    .v_rd_data        (128'd0),
    .acc_ce           (product_b_acc_ce),
    .acc_we           (product_b_acc_we),
    .acc_addr         (product_b_acc_addr),
    .acc_wdata        (product_b_acc_wdata),
    .acc_rd_data      (acc_b_rdata),
    .pass_done        (pass_done_b),
    .acc_sel          (acc_b_sel)
  );

  // Decode RM and fold the syndromes
  kem_rm_decoder u_rm_decoder (
    .clk         (clk_decoder),
    .rst_n       (rst_decoder_n),
    .start       (decoder_start),
    .acc_sel     (acc_a_sel),
    .acc_ce      (rm_acc_ce),
    .acc_addr    (rm_acc_addr),
    .acc_rd_data (acc_a_rdata),
    .sym_valid   (sym_valid),
    .sym         (sym),
    .done        (rm_done)
  );

  kem_rs_syndrome u_rs_syndrome (
    .clk              (clk_decoder),
    .rst_n            (rst_decoder_n),
    .start            (decoder_start),
    .sym_valid        (sym_valid),
    .sym              (sym),
    .syndrome         (syndrome),
    .received_message (received_message),
    .done             (syndrome_done)
  );

  // Solve the key equation and correct m'
  kem_rs_solver u_rs_solver (
    .clk      (clk_solver),
    .rst_n    (rst_solver_n),
    .start    (solver_start),
    .syndrome (syndrome),
    .lambda   (lambda),
    .done     (solver_done)
  );

  kem_rs_chien u_rs_chien (
    .clk              (clk_solver),
    .rst_n            (rst_solver_n),
    .start            (chien_start),
    .syndrome         (syndrome),
    .lambda           (lambda),
    .received_message (received_message),
    .message          (message),
    .done             (chien_done)
  );

  // Re-encode m' on the compare clock, which reads it
  kem_reencode u_reencode (
    .clk           (clk_compare),
    .rst_n         (rst_compare_n),
    .start         (reencode_start),
    .message       (message),
    .done          (reencode_done),
    .symbol_index  (symbol_index),
    .codeword_word (codeword_word)
  );

  // Add r1 and e
  kem_sparse_add u_sparse_add (
    .clk           (clk_sparse),
    .rst_n         (rst_sparse_n),
    .start         (sparse_start),
    .acc_a_sel     (acc_a_sel),
    .acc_b_sel     (acc_b_sel),
    .idx_ce        (sparse_idx_ce),
    .idx_addr      (sparse_idx_addr),
    .idx_rd_data   (idx_rdata),
    .acc_a_ce      (sparse_acc_a_ce),
    .acc_a_we      (sparse_acc_a_we),
    .acc_a_addr    (sparse_acc_a_addr),
    .acc_a_wdata   (sparse_acc_a_wdata),
    .acc_a_rd_data (acc_a_rdata),
    .acc_b_ce      (sparse_acc_b_ce),
    .acc_b_we      (sparse_acc_b_we),
    .acc_b_addr    (sparse_acc_b_addr),
    .acc_b_wdata   (sparse_acc_b_wdata),
    .acc_b_rd_data (acc_b_rdata),
    .done          (sparse_done)
  );

  // Compare with the ciphertext
  kem_compare u_compare (
    .clk           (clk_compare),
    .rst_n         (rst_compare_n),
    .start         (compare_start),
    .acc_a_sel     (acc_a_sel),
    .acc_b_sel     (acc_b_sel),
    .acc_a_ce      (compare_acc_a_ce),
    .acc_a_addr    (compare_acc_a_addr),
    .acc_a_rd_data (acc_a_rdata),
    .acc_b_ce      (compare_acc_b_ce),
    .acc_b_addr    (compare_acc_b_addr),
    .acc_b_rd_data (acc_b_rdata),
    .u_ce          (compare_u_ce),
    .u_addr        (compare_u_addr),
    .u_rd_data     (u_rdata[0]),
    .v_ce          (compare_v_ce),
    .v_addr        (compare_v_addr),
    .v_rd_data     (v_rdata),
    .symbol_index  (symbol_index),
    .codeword_word (codeword_word),
    .done          (compare_done),
    .match         (compare_match)
  );

  // Store h, u and s, one copy per lane
  // A lane of product A reads u in u times y and h in re-encryption, selected by route_h.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic       rst_bank_h_n;
    logic       rst_bank_u_n;
    logic       rst_bank_s_n;
    logic       compare_ce;
    logic [7:0] compare_addr;

    // Let the compare read u0 only
    if (l == 0) begin : g_compare
      assign compare_ce   = compare_u_ce;
      assign compare_addr = compare_u_addr;
    end else begin : g_no_compare
      assign compare_ce   = 1'b0;
      assign compare_addr = 8'd0;
    end

    kem_reset_stage u_reset_bank_h (.clk(core_clk), .rst_in_n(core_reset_entry_n), .rst_n(rst_bank_h_n));
    kem_reset_stage u_reset_bank_u (.clk(core_clk), .rst_in_n(core_reset_entry_n), .rst_n(rst_bank_u_n));
    kem_reset_stage u_reset_bank_s (.clk(core_clk), .rst_in_n(core_reset_entry_n), .rst_n(rst_bank_s_n));

    kem_bank_port #(
      .WIDTH (128),
      .PORTS (2)
    ) u_bank_h (
      .clk       (core_clk),
      .rst_n     (rst_bank_h_n),
      .req_ce    ({lane_a_ce[l] & route_h, load_dense_we[0]}),
      .req_we    ({1'b0, load_dense_we[0]}),
      .req_addr  ({lane_a_addr[l], load_dense_addr}),
      .req_wdata ({128'd0, load_dense_wdata}),
      .rdata     (h_rdata[l])
    );

    kem_bank_port #(
      .WIDTH (128),
      .PORTS (3)
    ) u_bank_u (
      .clk       (core_clk),
      .rst_n     (rst_bank_u_n),
      .req_ce    ({compare_ce, lane_a_ce[l] & ~route_h, load_dense_we[2]}),
      .req_we    ({1'b0, 1'b0, load_dense_we[2]}),
      .req_addr  ({compare_addr, lane_a_addr[l], load_dense_addr}),
      .req_wdata ({128'd0, 128'd0, load_dense_wdata}),
      .rdata     (u_rdata[l])
    );

    kem_bank_port #(
      .WIDTH (128),
      .PORTS (2)
    ) u_bank_s (
      .clk       (core_clk),
      .rst_n     (rst_bank_s_n),
      .req_ce    ({lane_b_ce[l], load_dense_we[1]}),
      .req_we    ({1'b0, load_dense_we[1]}),
      .req_addr  ({lane_b_addr[l], load_dense_addr}),
      .req_wdata ({128'd0, load_dense_wdata}),
      .rdata     (s_rdata[l])
    );

    assign lane_a_rdata[l] = h_rdata[l] | u_rdata[l];
    assign lane_b_rdata[l] = s_rdata[l];
  end

  // Store v
  kem_reset_stage u_reset_bank_v (.clk(core_clk), .rst_in_n(core_reset_entry_n), .rst_n(rst_bank_v_n));

  kem_bank_port #(
    .WIDTH (128),
    .PORTS (3)
  ) u_bank_v (
    .clk       (core_clk),
    .rst_n     (rst_bank_v_n),
    .req_ce    ({compare_v_ce, product_a_v_ce, load_dense_we[3]}),
    .req_we    ({1'b0, 1'b0, load_dense_we[3]}),
    .req_addr  ({compare_v_addr, product_a_v_addr, load_dense_addr}),
    .req_wdata ({128'd0, 128'd0, load_dense_wdata}),
    .rdata     (v_rdata)
  );

  // Store the accumulators of product A
  kem_reset_stage u_reset_bank_acc_a0 (.clk(core_clk), .rst_in_n(core_reset_entry_n), .rst_n(rst_bank_acc_a0_n));
  kem_reset_stage u_reset_bank_acc_a1 (.clk(core_clk), .rst_in_n(core_reset_entry_n), .rst_n(rst_bank_acc_a1_n));

  kem_bank_port #(
    .WIDTH (128),
    .PORTS (4)
  ) u_bank_acc_a0 (
    .clk       (core_clk),
    .rst_n     (rst_bank_acc_a0_n),
    .req_ce    ({compare_acc_a_ce[0], sparse_acc_a_ce[0], rm_acc_ce[0], product_a_acc_ce[0]}),
    .req_we    ({1'b0, sparse_acc_a_we[0], 1'b0, product_a_acc_we[0]}),
    .req_addr  ({compare_acc_a_addr, sparse_acc_a_addr, rm_acc_addr, product_a_acc_addr[0]}),
    .req_wdata ({128'd0, sparse_acc_a_wdata, 128'd0, product_a_acc_wdata[0]}),
    .rdata     (acc_a0_rdata)
  );

  kem_bank_port #(
    .WIDTH (128),
    .PORTS (4)
  ) u_bank_acc_a1 (
    .clk       (core_clk),
    .rst_n     (rst_bank_acc_a1_n),
    .req_ce    ({compare_acc_a_ce[1], sparse_acc_a_ce[1], rm_acc_ce[1], product_a_acc_ce[1]}),
    .req_we    ({1'b0, sparse_acc_a_we[1], 1'b0, product_a_acc_we[1]}),
    .req_addr  ({compare_acc_a_addr, sparse_acc_a_addr, rm_acc_addr, product_a_acc_addr[1]}),
    .req_wdata ({128'd0, sparse_acc_a_wdata, 128'd0, product_a_acc_wdata[1]}),
    .rdata     (acc_a1_rdata)
  );

  assign acc_a_rdata = acc_a0_rdata | acc_a1_rdata;

  // Store the accumulators of product B
  kem_reset_stage u_reset_bank_acc_b0 (.clk(core_clk), .rst_in_n(core_reset_entry_n), .rst_n(rst_bank_acc_b0_n));
  kem_reset_stage u_reset_bank_acc_b1 (.clk(core_clk), .rst_in_n(core_reset_entry_n), .rst_n(rst_bank_acc_b1_n));

  kem_bank_port #(
    .WIDTH (128),
    .PORTS (3)
  ) u_bank_acc_b0 (
    .clk       (core_clk),
    .rst_n     (rst_bank_acc_b0_n),
    .req_ce    ({compare_acc_b_ce[0], sparse_acc_b_ce[0], product_b_acc_ce[0]}),
    .req_we    ({1'b0, sparse_acc_b_we[0], product_b_acc_we[0]}),
    .req_addr  ({compare_acc_b_addr, sparse_acc_b_addr, product_b_acc_addr[0]}),
    .req_wdata ({128'd0, sparse_acc_b_wdata, product_b_acc_wdata[0]}),
    .rdata     (acc_b0_rdata)
  );

  kem_bank_port #(
    .WIDTH (128),
    .PORTS (3)
  ) u_bank_acc_b1 (
    .clk       (core_clk),
    .rst_n     (rst_bank_acc_b1_n),
    .req_ce    ({compare_acc_b_ce[1], sparse_acc_b_ce[1], product_b_acc_ce[1]}),
    .req_we    ({1'b0, sparse_acc_b_we[1], product_b_acc_we[1]}),
    .req_addr  ({compare_acc_b_addr, sparse_acc_b_addr, product_b_acc_addr[1]}),
    .req_wdata ({128'd0, sparse_acc_b_wdata, product_b_acc_wdata[1]}),
    .rdata     (acc_b1_rdata)
  );

  assign acc_b_rdata = acc_b0_rdata | acc_b1_rdata;

  // Store the indices
  kem_reset_stage u_reset_bank_idx (.clk(core_clk), .rst_in_n(core_reset_entry_n), .rst_n(rst_bank_idx_n));

  kem_bank_port #(
    .WIDTH (64),
    .PORTS (4)
  ) u_bank_idx (
    .clk       (core_clk),
    .rst_n     (rst_bank_idx_n),
    .req_ce    ({sparse_idx_ce, ctrl_idx_ce, index_idx_we, load_idx_we}),
    .req_we    ({1'b0, 1'b0, index_idx_we, load_idx_we}),
    .req_addr  ({sparse_idx_addr, ctrl_idx_addr, index_idx_addr, load_idx_addr}),
    .req_wdata ({64'd0, 64'd0, index_idx_wdata, load_idx_wdata}),
    .rdata     (idx_rdata)
  );

  // Leave the scan chains to the scan insertion
  assign scan_out = 16'd0;

endmodule
