// Voting partition

module rml_vote (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [1:0]  part_id,
  input  logic        bc_valid,
  input  logic        bc_flush,
  input  logic [31:0] bc_data,
  output logic        bc_credit,
  output logic        cand_valid,
  output logic        cand_eof,
  output logic [27:0] cand_data,
  input  logic        cand_credit,
  input  logic [7:0]  cfg_threshold,
  output logic [15:0] stat_dropped,
  output logic [15:0] stat_candidates
);

  import rml_pkg::BANKS;
  import rml_pkg::PEAK_THRESHOLD_RESET;

  logic rst_sync_n;

  logic        bc_valid_q;
  logic        bc_flush_q;
  logic [31:0] bc_data_q;
  logic        bc_clk;
  logic        candidate_sent;
  logic        drop_clk;
  logic        candidate_clk;
  logic        cand_credit_q;
  logic [1:0]  part_id_q;
  logic [7:0]  threshold_q;

  logic        msg_valid;
  logic        msg_flush;
  logic [31:0] msg_data;
  logic        msg_ready;

  logic       win_req;
  logic [9:0] win_row;
  logic       win_flush;
  logic       win_ack;

  logic [BANKS-1:0][1:0]       raster_op_valid;
  logic [BANKS-1:0][1:0][7:0]  raster_op_addr;
  logic [BANKS-1:0][1:0][3:0]  raster_op_mask;
  logic [BANKS-1:0][1:0]       raster_op_room;
  logic [BANKS-1:0]            retire_op_valid;
  logic [BANKS-1:0][7:0]       retire_op_addr;
  logic [BANKS-1:0][3:0]       retire_op_mask;
  logic [BANKS-1:0]            retire_op_ready;
  logic [BANKS-1:0][1:0]       bank_offer_valid;
  logic [BANKS-1:0][1:0][7:0]  bank_offer_addr;
  logic [BANKS-1:0][1:0][3:0]  bank_offer_mask;
  logic [BANKS-1:0][1:0]       bank_offer_room;

  logic [BANKS-1:0] old_pending;
  logic [BANKS-1:0] retire_busy;
  logic             retire_idle;
  logic             mark_valid;
  logic [3:0]       mark_group;
  logic [31:0]      mark_rows_lo;
  logic [31:0]      mark_rows_hi;

  logic [BANKS-1:0]       rd_valid;
  logic [BANKS-1:0][7:0]  rd_addr;
  logic [BANKS-1:0][31:0] rd_word;
  logic [BANKS-1:0]       bank_clear_done;

  logic [31:0] guard_lo;
  logic [31:0] guard_hi;
  logic        drop_pulse;

  logic        cand_push;
  logic        cand_push_eof;
  logic [27:0] cand_word;
  logic        cand_full;

  logic        send_valid;
  logic        send_eof;
  logic [27:0] send_data;

  // synchronize the reset
  rml_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // register the input ports
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      bc_valid_q <= 1'b0;
      bc_flush_q <= 1'b0;
      cand_credit_q <= 1'b0;
      part_id_q <= 2'd0;
      threshold_q <= PEAK_THRESHOLD_RESET;
    end else begin
      bc_valid_q <= bc_valid;
      bc_flush_q <= bc_flush;
      cand_credit_q <= cand_credit;
      part_id_q <= part_id;
      threshold_q <= cfg_threshold;
    end
  end

  // load the broadcast data only with a message, since the link reads it only then
  rml_clock_gate u_bc_gate (
    .clk         (clk),
    .enable      (bc_valid),
    .test_enable (scan_en),
    .gated_clk   (bc_clk)
  );

  always_ff @(posedge bc_clk) begin
    bc_data_q <= bc_data;
  end

  // terminate both links
  rml_vote_link u_link (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .bc_valid    (bc_valid_q),
    .bc_flush    (bc_flush_q),
    .bc_data     (bc_data_q),
    .bc_credit   (bc_credit),
    .clear_done  (&bank_clear_done),
    .msg_valid   (msg_valid),
    .msg_flush   (msg_flush),
    .msg_data    (msg_data),
    .msg_ready   (msg_ready),
    .cand_push   (cand_push),
    .cand_eof    (cand_push_eof),
    .cand_word   (cand_word),
    .cand_full   (cand_full),
    .cand_credit (cand_credit_q),
    .send_valid  (send_valid),
    .send_eof    (send_eof),
    .send_data   (send_data)
  );

  assign cand_valid = send_valid;
  assign cand_eof = send_eof;
  assign cand_data = send_data;

  // step the votes of each edge
  rml_raster u_raster (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .part_id    (part_id_q),
    .msg_valid  (msg_valid),
    .msg_flush  (msg_flush),
    .msg_data   (msg_data),
    .msg_ready  (msg_ready),
    .win_req    (win_req),
    .win_row    (win_row),
    .win_flush  (win_flush),
    .win_ack    (win_ack),
    .op_valid     (raster_op_valid),
    .op_addr      (raster_op_addr),
    .op_mask      (raster_op_mask),
    .op_room      (raster_op_room),
    .old_pending  (old_pending),
    .retire_busy  (retire_busy),
    .retire_idle  (retire_idle),
    .mark_valid   (mark_valid),
    .mark_group   (mark_group),
    .mark_rows_lo (mark_rows_lo),
    .mark_rows_hi (mark_rows_hi),
    .guard_lo   (guard_lo),
    .guard_hi   (guard_hi),
    .drop_pulse (drop_pulse)
  );

  // retire rows and test peaks
  rml_retire u_retire (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .part_id       (part_id_q),
    .cfg_threshold (threshold_q),
    .win_req       (win_req),
    .win_row       (win_row),
    .win_flush     (win_flush),
    .win_ack       (win_ack),
    .mark_valid    (mark_valid),
    .mark_group    (mark_group),
    .mark_rows_lo  (mark_rows_lo),
    .mark_rows_hi  (mark_rows_hi),
    .old_pending   (old_pending),
    .retire_busy   (retire_busy),
    .retire_idle   (retire_idle),
    .op_valid      (retire_op_valid),
    .op_addr       (retire_op_addr),
    .op_mask       (retire_op_mask),
    .op_ready      (retire_op_ready),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_word       (rd_word),
    .guard_lo      (guard_lo),
    .guard_hi      (guard_hi),
    .cand_push     (cand_push),
    .cand_eof      (cand_push_eof),
    .cand_word     (cand_word),
    .cand_full     (cand_full)
  );

  // A retire operation takes offer 0 of its bank, and the rasterizer's
  // offers to that bank wait for the next cycle.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_offer
    assign bank_offer_valid[bank] = retire_op_valid[bank] ? 2'b01 : raster_op_valid[bank];
    assign bank_offer_addr[bank][0] = retire_op_valid[bank] ? retire_op_addr[bank] : raster_op_addr[bank][0];
    assign bank_offer_addr[bank][1] = raster_op_addr[bank][1];
    assign bank_offer_mask[bank][0] = retire_op_valid[bank] ? retire_op_mask[bank] : raster_op_mask[bank][0];
    assign bank_offer_mask[bank][1] = raster_op_mask[bank][1];
    assign raster_op_room[bank] = retire_op_valid[bank] ? 2'b00 : bank_offer_room[bank];
    assign retire_op_ready[bank] = bank_offer_room[bank][0];
  end

  // count votes in four banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    rml_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_sync_n),
      .scan_en      (scan_en),
      .offer_valid  (bank_offer_valid[bank]),
      .offer_retire (retire_op_valid[bank]),
      .offer_addr   (bank_offer_addr[bank]),
      .offer_mask   (bank_offer_mask[bank]),
      .offer_room   (bank_offer_room[bank]),
      .rd_valid     (rd_valid[bank]),
      .rd_addr      (rd_addr[bank]),
      .rd_word      (rd_word[bank]),
      .clear_done   (bank_clear_done[bank])
    );
  end

  // Count drops and candidates, each counter clocked only with its event
  // and in reset.
  assign candidate_sent = send_valid & ~send_eof;

  rml_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (!rst_sync_n || drop_pulse),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      stat_dropped <= 16'd0;
    end else begin
      stat_dropped <= stat_dropped + 16'd1;
    end
  end

  rml_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (!rst_sync_n || candidate_sent),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      stat_candidates <= 16'd0;
    end else begin
      stat_candidates <= stat_candidates + 16'd1;
    end
  end

  // leave scan chains to layout
  assign scan_out = 8'd0;

endmodule
