// Ring marker locator top

module poulton_rml #(
  parameter int COLLECT_LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        edge_valid,
  output logic        edge_ready,
  input  logic [47:0] edge_data,
  output logic        mark_valid,
  input  logic        mark_ready,
  output logic [63:0] mark_data,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import rml_pkg::*;

  localparam int SLOTS = (COLLECT_LANES == 4) ? 2 : 1;
  localparam int PARTS = 4;

  logic core_rst_n;
  logic apb_clk;
  logic apb_rst_n;

  // edge path
  logic        edge_accepted;
  logic        norm_in_valid;
  logic        norm_in_flush;
  logic [47:0] norm_in_data;
  logic        norm_in_ready;
  logic        zero_dropped;
  logic        norm_valid;
  logic        norm_flush;
  logic [10:0] norm_x;
  logic [11:0] norm_y;
  logic [6:0]  norm_direction;
  logic        norm_polarity;
  logic        norm_ready;
  logic        send_valid;
  logic        send_flush;
  logic [31:0] send_data;
  logic        frame_parity;
  logic        sweep_done;

  // edge store
  logic                   store_ready;
  logic                   store_hold;
  logic [SLOTS-1:0]       rd_valid;
  logic [SLOTS-1:0][10:0] rd_word;
  logic [SLOTS-1:0]       data_valid;
  logic [SLOTS-1:0][63:0] data_word;
  logic [12:0]            write_count;
  logic [12:0]            current_start;
  logic [12:0]            previous_start;
  logic [12:0]            previous_end;
  logic                   store_parity;

  // collector, histogram and decoder
  logic                           hist_clear;
  logic [COLLECT_LANES-1:0]       hit;
  logic [COLLECT_LANES-1:0]       hit_polarity;
  logic [COLLECT_LANES-1:0][4:0]  hit_bin;
  logic [4:0]                     read_bin;
  logic [7:0]                     count0;
  logic [7:0]                     count1;
  logic                           decode_start;
  logic [27:0]                    decode_candidate;
  logic [11:0]                    decode_support;
  logic                           decode_done;
  logic                           frame_done;
  logic                           collector_busy;
  logic                           record_valid;
  logic [63:0]                    record_data;
  logic                           record_ready;
  logic                           checked;
  logic                           rejected;
  logic                           marker_sent;

  // registers
  logic        req;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [7:0]  req_wdata;
  logic        ack;
  logic [31:0] rsp_rdata;
  logic        rsp_error;
  logic        soft_flush;
  logic        flush_room;
  logic [7:0]  peak_threshold;
  logic [3:0]  dist_tol;
  logic [7:0]  ring_min;
  logic [3:0]  min_rings;
  logic [4:0]  code_split;

  // partition boundary, top side
  logic [PARTS-1:0]            bc_valid_q;
  logic [PARTS-1:0]            bc_flush_q;
  logic [PARTS-1:0][31:0]      bc_data_q;
  logic                        bc_clk;
  logic [PARTS-1:0]            bc_credit;
  logic [PARTS-1:0]            bc_credit_q;
  logic [PARTS-1:0]            cand_valid;
  logic [PARTS-1:0]            cand_eof;
  logic [PARTS-1:0][27:0]      cand_data;
  logic [PARTS-1:0]            cand_valid_q;
  logic [PARTS-1:0]            cand_eof_q;
  logic [PARTS-1:0][27:0]      cand_data_q;
  logic [PARTS-1:0]            cand_return;
  logic [PARTS-1:0]            cand_credit_q;
  logic [PARTS-1:0][7:0]       threshold_q;
  logic [PARTS-1:0][15:0]      stat_dropped;
  logic [PARTS-1:0][3:0]       dropped_q;
  logic [PARTS-1:0][15:0]      unused_candidates;
  logic [PARTS:0][7:0]         scan_chain;

  // resets and the APB clock, which is clk in scan test
  rml_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  rml_clock_mux u_apb_clock_mux (
    .clk0    (pclk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (apb_clk)
  );

  rml_reset_sync u_apb_reset (
    .clk        (apb_clk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_n)
  );

  // edge input and normalizer
  rml_edge_in u_edge_in (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (sweep_done),
    .soft_flush (soft_flush),
    .flush_room (flush_room),
    .edge_valid (edge_valid),
    .edge_ready (edge_ready),
    .edge_data  (edge_data),
    .accepted   (edge_accepted),
    .out_valid  (norm_in_valid),
    .out_flush  (norm_in_flush),
    .out_data   (norm_in_data),
    .out_ready  (norm_in_ready)
  );

  rml_normalize u_normalize (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (norm_in_valid),
    .in_flush      (norm_in_flush),
    .in_data       (norm_in_data),
    .in_ready      (norm_in_ready),
    .zero_dropped  (zero_dropped),
    .out_valid     (norm_valid),
    .out_flush     (norm_flush),
    .out_x         (norm_x),
    .out_y         (norm_y),
    .out_direction (norm_direction),
    .out_polarity  (norm_polarity),
    .out_ready     (norm_ready)
  );

  // broadcast and frames
  rml_broadcast u_broadcast (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (norm_valid),
    .in_flush      (norm_flush),
    .in_x          (norm_x),
    .in_y          (norm_y),
    .in_direction  (norm_direction),
    .in_polarity   (norm_polarity),
    .in_ready      (norm_ready),
    .credit_return (bc_credit_q),
    .store_ready   (store_ready),
    .frame_done    (frame_done),
    .send_valid    (send_valid),
    .send_flush    (send_flush),
    .send_data     (send_data),
    .parity        (frame_parity),
    .sweep_done    (sweep_done)
  );

  // edge store
  rml_edge_store #(
    .SLOTS (SLOTS)
  ) u_edge_store (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .wr_valid       (send_valid),
    .wr_flush       (send_flush),
    .wr_record      (send_data),
    .wr_ready       (store_ready),
    .hold           (store_hold),
    .rd_valid       (rd_valid),
    .rd_word        (rd_word),
    .data_valid     (data_valid),
    .data_word      (data_word),
    .write_count    (write_count),
    .current_start  (current_start),
    .previous_start (previous_start),
    .previous_end   (previous_end),
    .parity         (store_parity)
  );

  // collector
  rml_collect #(
    .COLLECT_LANES (COLLECT_LANES),
    .SLOTS         (SLOTS)
  ) u_collect (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cand_valid       (cand_valid_q),
    .cand_eof         (cand_eof_q),
    .cand_data        (cand_data_q),
    .cand_credit      (cand_return),
    .write_count      (write_count),
    .current_start    (current_start),
    .previous_start   (previous_start),
    .previous_end     (previous_end),
    .store_parity     (store_parity),
    .store_hold       (store_hold),
    .rd_valid         (rd_valid),
    .rd_word          (rd_word),
    .data_valid       (data_valid),
    .data_word        (data_word),
    .dist_tol         (dist_tol),
    .hist_clear       (hist_clear),
    .hit              (hit),
    .hit_polarity     (hit_polarity),
    .hit_bin          (hit_bin),
    .decode_start     (decode_start),
    .decode_candidate (decode_candidate),
    .decode_support   (decode_support),
    .decode_done      (decode_done),
    .frame_done       (frame_done),
    .busy             (collector_busy)
  );

  rml_histogram #(
    .LANES (COLLECT_LANES)
  ) u_histogram (
    .clk          (clk),
    .scan_en      (scan_en),
    .clear        (hist_clear),
    .hit          (hit),
    .hit_polarity (hit_polarity),
    .hit_bin      (hit_bin),
    .read_bin     (read_bin),
    .count0       (count0),
    .count1       (count1)
  );

  rml_decode u_decode (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (decode_start),
    .candidate  (decode_candidate),
    .support    (decode_support),
    .ring_min   (ring_min),
    .min_rings  (min_rings),
    .code_split (code_split),
    .read_bin   (read_bin),
    .count0     (count0),
    .count1     (count1),
    .out_valid  (record_valid),
    .out_data   (record_data),
    .out_ready  (record_ready),
    .checked    (checked),
    .rejected   (rejected),
    .done       (decode_done)
  );

  rml_mark_out u_mark_out (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (record_valid),
    .in_data    (record_data),
    .in_ready   (record_ready),
    .mark_valid (mark_valid),
    .mark_data  (mark_data),
    .mark_ready (mark_ready),
    .sent       (marker_sent)
  );

  // APB bridge and registers
  rml_apb_bridge u_apb_bridge (
    .pclk           (apb_clk),
    .rst_n          (apb_rst_n),
    .core_rst_n     (core_rst_n),
    .core_rst_pin_n (rst_n),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .rsp_rdata      (rsp_rdata),
    .rsp_error      (rsp_error)
  );

  rml_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .rsp_rdata      (rsp_rdata),
    .rsp_error      (rsp_error),
    .soft_flush     (soft_flush),
    .flush_room     (flush_room),
    .peak_threshold (peak_threshold),
    .dist_tol       (dist_tol),
    .ring_min       (ring_min),
    .min_rings      (min_rings),
    .code_split     (code_split),
    .edge_accepted  (edge_accepted),
    .zero_dropped   (zero_dropped),
    .checked        (checked),
    .marker_sent    (marker_sent),
    .rejected       (rejected),
    .dropped_low    (dropped_q),
    .frame_parity   (frame_parity),
    .sweep_done     (sweep_done),
    .collector_busy (collector_busy)
  );

  // partition port registers, one set next to each partition
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bc_valid_q <= '0;
      bc_flush_q <= '0;
      bc_credit_q <= '0;
      cand_valid_q <= '0;
      cand_eof_q <= '0;
      cand_credit_q <= '0;
      threshold_q <= {PARTS{PEAK_THRESHOLD_RESET}};
      dropped_q <= '0;
    end else begin
      bc_valid_q <= {PARTS{send_valid}};
      bc_flush_q <= {PARTS{send_flush}};
      bc_credit_q <= bc_credit;
      cand_valid_q <= cand_valid;
      cand_eof_q <= cand_eof;
      cand_credit_q <= cand_return;
      threshold_q <= {PARTS{peak_threshold}};
      for (int part = 0; part < PARTS; part++) begin
        dropped_q[part] <= stat_dropped[part][3:0];
      end
    end
  end

  // load the link data only with a message, since the far side reads it only then
  rml_clock_gate u_bc_gate (
    .clk         (clk),
    .enable      (send_valid),
    .test_enable (scan_en),
    .gated_clk   (bc_clk)
  );

  always_ff @(posedge bc_clk) begin
    bc_data_q <= {PARTS{send_data}};
  end

  for (genvar part = 0; part < PARTS; part++) begin : g_cand
    logic        cand_clk;
    logic [27:0] data_q;

    rml_clock_gate u_gate (
      .clk         (clk),
      .enable      (cand_valid[part]),
      .test_enable (scan_en),
      .gated_clk   (cand_clk)
    );

    always_ff @(posedge cand_clk) begin
      data_q <= cand_data[part];
    end

    assign cand_data_q[part] = data_q;
  end

  // partitions, with the scan chains running through them in turn
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[PARTS];

  rml_vote u_vote0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[0]),
    .scan_out        (scan_chain[1]),
    .part_id         (2'd0),
    .bc_valid        (bc_valid_q[0]),
    .bc_flush        (bc_flush_q[0]),
    .bc_data         (bc_data_q[0]),
    .bc_credit       (bc_credit[0]),
    .cand_valid      (cand_valid[0]),
    .cand_eof        (cand_eof[0]),
    .cand_data       (cand_data[0]),
    .cand_credit     (cand_credit_q[0]),
    .cfg_threshold   (threshold_q[0]),
    .stat_dropped    (stat_dropped[0]),
    .stat_candidates (unused_candidates[0])
  );

  rml_vote u_vote1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[1]),
    .scan_out        (scan_chain[2]),
    .part_id         (2'd1),
    .bc_valid        (bc_valid_q[1]),
    .bc_flush        (bc_flush_q[1]),
    .bc_data         (bc_data_q[1]),
    .bc_credit       (bc_credit[1]),
    .cand_valid      (cand_valid[1]),
    .cand_eof        (cand_eof[1]),
    .cand_data       (cand_data[1]),
    .cand_credit     (cand_credit_q[1]),
    .cfg_threshold   (threshold_q[1]),
    .stat_dropped    (stat_dropped[1]),
    .stat_candidates (unused_candidates[1])
  );

  rml_vote u_vote2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[2]),
    .scan_out        (scan_chain[3]),
    .part_id         (2'd2),
    .bc_valid        (bc_valid_q[2]),
    .bc_flush        (bc_flush_q[2]),
    .bc_data         (bc_data_q[2]),
    .bc_credit       (bc_credit[2]),
    .cand_valid      (cand_valid[2]),
    .cand_eof        (cand_eof[2]),
    .cand_data       (cand_data[2]),
    .cand_credit     (cand_credit_q[2]),
    .cfg_threshold   (threshold_q[2]),
    .stat_dropped    (stat_dropped[2]),
    .stat_candidates (unused_candidates[2])
  );

  rml_vote u_vote3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[3]),
    .scan_out        (scan_chain[4]),
    .part_id         (2'd3),
    .bc_valid        (bc_valid_q[3]),
    .bc_flush        (bc_flush_q[3]),
    .bc_data         (bc_data_q[3]),
    .bc_credit       (bc_credit[3]),
    .cand_valid      (cand_valid[3]),
    .cand_eof        (cand_eof[3]),
    .cand_data       (cand_data[3]),
    .cand_credit     (cand_credit_q[3]),
    .cfg_threshold   (threshold_q[3]),
    .stat_dropped    (stat_dropped[3]),
    .stat_candidates (unused_candidates[3])
  );

endmodule
