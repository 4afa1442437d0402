// Row retirement and peak test

module rml_retire (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       part_id,
  input  logic [7:0]       cfg_threshold,
  input  logic             win_req,
  input  logic [9:0]       win_row,
  input  logic             win_flush,
  output logic             win_ack,
  output logic [3:0]       op_valid,
  output logic [3:0][7:0]  op_addr,
  output logic [3:0][3:0]  op_mask,
  input  logic [3:0]       op_ready,
  input  logic [3:0]       rd_valid,
  input  logic [3:0][7:0]  rd_addr,
  input  logic [3:0][31:0] rd_word,
  input  logic [31:0]      guard_lo,
  input  logic [31:0]      guard_hi,
  output logic             cand_push,
  output logic             cand_eof,
  output logic [27:0]      cand_word,
  input  logic             cand_full
);

  localparam int BANKS = 4;
  localparam int GROUPS = 16;
  localparam int GROUP_BINS = 8;
  localparam int SLOTS = 32;
  localparam int STAGE_DEPTH = 8;
  localparam int STAGE_BITS = $clog2(STAGE_DEPTH);

  typedef enum logic [1:0] {
    IDLE,
    START,
    ISSUE,
    FINISH
  } state_t;

  // window control
  state_t      state;
  logic        win_ack_q;
  logic        request_flush;
  logic [10:0] request_last;
  logic [10:0] request_end;
  logic [10:0] next_retire;
  logic [10:0] e_border;
  logic        has_edge;
  logic        parity;
  logic        rows_wanted;
  logic [11:0] edge_last;
  logic        voted_row;
  logic        border_row;
  logic        row_start;
  logic        row_done;
  logic        row_last;
  logic        issue_done;
  logic        eof_push;

  // retire operations
  logic [BANKS-1:0][4:0] issue_count;
  logic [BANKS-1:0][STAGE_BITS:0] credit;
  logic [BANKS-1:0]      issue;
  logic [1:0]            lane_queue;
  logic [1:0][3:0]       pair_queue;
  logic                  lane_head;
  logic [BANKS-1:0]      lane_tail;
  logic [BANKS-1:0][3:0] return_count;

  // row waiting for its test
  logic        pending_valid;
  logic        pending_free;
  logic        pending_load;
  logic        pending_zero_source;
  logic [9:0]  pending_row;
  logic        pending_swap;
  logic [7:0]  pending_guard_lo;
  logic [7:0]  pending_guard_hi;

  // staging of returned lane pairs
  logic [BANKS-1:0][STAGE_DEPTH-1:0][15:0] stage_word;
  logic [BANKS-1:0][STAGE_BITS:0]          stage_wr;
  logic [STAGE_BITS:0]                     stage_rd;
  logic [BANKS-1:0][STAGE_BITS:0]          stage_count;
  logic [BANKS-1:0][15:0]                  stage_head;
  logic [7:0]                              stage_east;
  logic                                    stage_ready;

  // guard store
  logic [SLOTS-1:0][7:0] guard_count_lo;
  logic [SLOTS-1:0][7:0] guard_count_hi;
  logic                  guard_take;
  logic [7:0]            guard_slot_lo;
  logic [7:0]            guard_slot_hi;

  // line buffers: rows r - 1 (older) and r (newer)
  logic [GROUPS-1:0][63:0] older_bins;
  logic [GROUPS-1:0][63:0] newer_bins;
  logic [7:0]              older_guard_lo;
  logic [7:0]              older_guard_hi;
  logic [7:0]              newer_guard_lo;
  logic [7:0]              newer_guard_hi;
  logic                    older_zero;
  logic                    newer_zero;
  logic                    shift_clk;
  logic                    row_end_clk;

  // test sequencer
  logic        test_active;
  logic [3:0]  test_step;
  logic        test_zero_source;
  logic        test_swap;
  logic [9:0]  test_row;
  logic [7:0]  test_guard_lo;
  logic [7:0]  test_guard_hi;
  logic [7:0]  west_older;
  logic [7:0]  west_newer;
  logic [7:0]  west_below;
  logic        step_go;
  logic        test_start;
  logic        west_clk;
  logic        last_step;
  logic [63:0] group_older;
  logic [63:0] group_newer;
  logic [63:0] group_below;
  logic [7:0]  east_older;
  logic [7:0]  east_newer;
  logic [7:0]  east_below;
  logic [GROUP_BINS-1:0] peak;

  // candidate stage
  logic [GROUP_BINS-1:0]      report_flags;
  logic [GROUP_BINS-1:0][7:0] report_counts;
  logic [3:0]                 report_group;
  logic [9:0]                 report_row;
  logic [2:0]                 report_first;
  logic                       report_single;
  logic                       report_free;
  logic                       report_push;

  // Row modes. The highest edge row e_cur is held as e_cur + 16, the row at
  // the border of the live window, so that no sum sits before the compares.
  assign voted_row = has_edge && (next_retire < e_border);
  assign border_row = has_edge && (next_retire == e_border);
  assign edge_last = {2'b00, win_row} - 12'd17;
  assign rows_wanted = win_flush ? has_edge : (!edge_last[11] && (edge_last[10:0] >= next_retire));

  // A row starts once its test can be queued. A row with no vote changes the
  // line buffers directly, so it waits until every test has finished.
  assign test_start = !test_active && pending_valid;
  assign pending_free = !pending_valid || test_start;
  assign row_start = (state == START)
                  && ((voted_row || border_row) ? pending_free : (!pending_valid && !test_active));
  assign guard_take = row_start && voted_row;

  // the last operation of the row goes out in this cycle
  always_comb begin
    issue_done = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      issue_done = issue_done && (issue_count[b][4] || ((issue_count[b] == 5'd15) && issue[b]));
    end
  end

  assign row_done = (row_start && border_row) || ((state == ISSUE) && issue_done);
  assign row_last = next_retire == request_last;
  assign eof_push = (state == FINISH) && request_flush && !test_active && !pending_valid
                 && (report_flags == '0) && !cand_full;

  // Window control. The row after the request's last is kept in a register
  // of its own, so that the row count's increment is not shared with it
  // behind the state decode.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      win_ack_q <= 1'b0;
      request_flush <= 1'b0;
      request_last <= '0;
      request_end <= '0;
      next_retire <= '0;
      e_border <= 11'd16;
      has_edge <= 1'b0;
      parity <= 1'b0;
    end else begin
      win_ack_q <= 1'b0;
      case (state)
        IDLE: begin
          if (win_req && !win_ack_q) begin
            request_flush <= win_flush;
            request_last <= win_flush ? e_border : edge_last[10:0];
            request_end <= win_flush ? e_border + 11'd1 : {1'b0, win_row} - 11'd16;
            if (rows_wanted) begin
              state <= START;
            end else if (win_flush) begin
              state <= FINISH;
            end else begin
              win_ack_q <= 1'b1;
              e_border <= {1'b0, win_row} + 11'd16;
              has_edge <= 1'b1;
            end
          end
        end
        START: begin
          if (row_start && !voted_row && !border_row) begin
            next_retire <= request_end;
            state <= FINISH;
          end else if (row_start && voted_row) begin
            state <= ISSUE;
          end
        end
        FINISH: begin
          if (!request_flush) begin
            win_ack_q <= 1'b1;
            e_border <= {1'b0, win_row} + 11'd16;
            has_edge <= 1'b1;
            state <= IDLE;
          end else if (eof_push) begin
            win_ack_q <= 1'b1;
            parity <= !parity;
            next_retire <= '0;
            e_border <= 11'd16;
            has_edge <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
        end
      endcase

      // Leave ISSUE at the row's last operation. The last row of an edge's
      // request is acknowledged in the same cycle.
      if (row_done) begin
        next_retire <= next_retire + 11'd1;
        if (!row_last) begin
          state <= START;
        end else if (request_flush) begin
          state <= FINISH;
        end else begin
          win_ack_q <= 1'b1;
          e_border <= {1'b0, win_row} + 11'd16;
          has_edge <= 1'b1;
          state <= IDLE;
        end
      end
    end
  end

  assign win_ack = win_ack_q;

  // retire operations, 16 words in each bank, against a credit of staging entries
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      op_valid[b] = (state == ISSUE) && !issue_count[b][4] && (credit[b] != '0);
      op_addr[b] = {next_retire[4:1], issue_count[b][3:0]};
      op_mask[b] = next_retire[0] ? 4'b1100 : 4'b0011;
      issue[b] = op_valid[b] && op_ready[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_count <= '0;
      credit <= {BANKS{(STAGE_BITS+1)'(STAGE_DEPTH)}};
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (guard_take) begin
          issue_count[b] <= '0;
        end else if (issue[b]) begin
          issue_count[b] <= issue_count[b] + 5'd1;
        end
        credit[b] <= credit[b] - (STAGE_BITS+1)'(issue[b]) + (STAGE_BITS+1)'(step_go && !test_zero_source);
      end
    end
  end

  // Up to two rows have words on their way back. Each bank follows the lane
  // of its row through a queue of two, and moves on after 16 words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_queue <= '0;
      pair_queue <= '0;
      lane_head <= 1'b0;
      lane_tail <= '0;
      return_count <= '0;
    end else begin
      if (guard_take) begin
        lane_queue[lane_head] <= next_retire[0];
        pair_queue[lane_head] <= next_retire[4:1];
        lane_head <= !lane_head;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (rd_valid[b]) begin
          return_count[b] <= return_count[b] + 4'd1;
          if (return_count[b] == 4'd15) begin
            lane_tail[b] <= !lane_tail[b];
          end
        end
      end
    end
  end

  // test parameters of the row that has started, until its test starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (pending_load) begin
      pending_valid <= 1'b1;
    end else if (test_start) begin
      pending_valid <= 1'b0;
    end
  end

  assign pending_load = row_start && (voted_row || border_row);

  always_ff @(posedge clk) begin
    if (pending_load) begin
      pending_zero_source <= border_row;
      pending_row <= 10'(next_retire - 11'd1);
      pending_swap <= next_retire[1];
      pending_guard_lo <= border_row ? 8'd0 : guard_slot_lo;
      pending_guard_hi <= border_row ? 8'd0 : guard_slot_hi;
    end
  end

  // staging: each bank returns its words in issue order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_wr <= '0;
      stage_rd <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (rd_valid[b]) begin
          stage_wr[b] <= stage_wr[b] + 1'b1;
        end
      end
      if (step_go && !test_zero_source) begin
        stage_rd <= stage_rd + 1'b1;
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_stage
    for (genvar e = 0; e < STAGE_DEPTH; e++) begin : g_entry
      logic entry_clk;
      logic [15:0] entry_q;

      rml_clock_gate u_gate (
        .clk         (clk),
        .enable      (rd_valid[b] && (stage_wr[b][STAGE_BITS-1:0] == STAGE_BITS'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= lane_queue[lane_tail[b]] ? rd_word[b][31:16] : rd_word[b][15:0];
      end

      assign stage_word[b][e] = entry_q;
    end

    assign stage_count[b] = stage_wr[b] - stage_rd;
    assign stage_head[b] = stage_word[b][stage_rd[STAGE_BITS-1:0]];

    // Returned words belong to the row being filled. The check samples at the
    // falling edge, by which the reset synchronizer has acted. At the first
    // rising edge after a random start with rst_n already low, the reset has
    // not reached these flops yet, and a flag flop would be random too.
    assert property (@(negedge clk) disable iff (!rst_n)
                     rd_valid[b] |-> (rd_addr[b] == {pair_queue[lane_tail[b]], return_count[b]}));
  end

  // Bank b holds tile column 4i + (b ^ 2 ty[0]) of the row, so the four
  // heads are put back in column order here.
  always_comb begin
    logic [1:0] source;
    logic [1:0] east_source;
    logic [STAGE_BITS-1:0] next_entry;
    stage_ready = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (last_step) begin
        stage_ready = stage_ready && (stage_count[b] != '0);
      end else begin
        stage_ready = stage_ready && (stage_count[b] > (STAGE_BITS+1)'(1));
      end
    end
    for (int t = 0; t < BANKS; t++) begin
      source = 2'(t) ^ {test_swap, 1'b0};
      group_below[16*t +: 16] = test_zero_source ? 16'd0 : stage_head[source];
    end
    east_source = {test_swap, 1'b0};
    next_entry = stage_rd[STAGE_BITS-1:0] + 1'b1;
    stage_east = stage_word[east_source][next_entry][7:0];
  end

  // Guard store, cleared when its row retires. Columns -1 and 128 never take
  // votes in the same cycle, so the two counts of a slot share one incrementer.
  // The store is also cleared through its clock gates while the unit is in
  // reset. A reset that is already low when the simulation starts gives these
  // gated flops no edge, and they would keep their start values otherwise.
  assign guard_slot_lo = guard_count_lo[next_retire[4:0]];
  assign guard_slot_hi = guard_count_hi[next_retire[4:0]];

  for (genvar i = 0; i < SLOTS; i++) begin : g_guard
    logic       clear;
    logic       open;
    logic [7:0] count;
    logic [7:0] write;
    logic       lo_clk;
    logic       hi_clk;
    logic [7:0] lo_q;
    logic [7:0] hi_q;

    assign clear = !rst_n || (guard_take && (next_retire[4:0] == 5'(i)));
    assign count = guard_hi[i] ? hi_q : lo_q;
    assign open = count != 8'hFF;
    assign write = clear ? 8'd0 : count + 8'd1;

    rml_clock_gate u_gate_lo (
      .clk         (clk),
      .enable      (clear || (guard_lo[i] && open)),
      .test_enable (scan_en),
      .gated_clk   (lo_clk)
    );

    rml_clock_gate u_gate_hi (
      .clk         (clk),
      .enable      (clear || (guard_hi[i] && open)),
      .test_enable (scan_en),
      .gated_clk   (hi_clk)
    );

    always_ff @(posedge lo_clk or negedge rst_n) begin
      if (!rst_n) begin
        lo_q <= '0;
      end else begin
        lo_q <= write;
      end
    end

    always_ff @(posedge hi_clk or negedge rst_n) begin
      if (!rst_n) begin
        hi_q <= '0;
      end else begin
        hi_q <= write;
      end
    end

    assign guard_count_lo[i] = lo_q;
    assign guard_count_hi[i] = hi_q;
  end

  // test sequencer: one group of 8 columns a step, 16 steps a row
  assign last_step = test_step == 4'd15;
  assign step_go = test_active && (test_zero_source || stage_ready) && report_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_active <= 1'b0;
      test_step <= '0;
      test_zero_source <= 1'b0;
      test_swap <= 1'b0;
      test_row <= '0;
    end else if (test_start) begin
      test_active <= 1'b1;
      test_step <= '0;
      test_zero_source <= pending_zero_source;
      test_swap <= pending_swap;
      test_row <= pending_row;
    end else if (step_go) begin
      test_active <= !last_step;
      test_step <= test_step + 4'd1;
    end
  end

  rml_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (test_start || step_go),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    if (test_start) begin
      test_guard_lo <= pending_guard_lo;
      test_guard_hi <= pending_guard_hi;
      west_older <= older_zero ? 8'd0 : older_guard_lo;
      west_newer <= newer_zero ? 8'd0 : newer_guard_lo;
      west_below <= pending_guard_lo;
    end else begin
      west_older <= group_older[63:56];
      west_newer <= group_newer[63:56];
      west_below <= group_below[63:56];
    end
  end

  // the group under test and the column east of it
  always_comb begin
    group_older = older_zero ? 64'd0 : older_bins[0];
    group_newer = newer_zero ? 64'd0 : newer_bins[0];
    if (last_step) begin
      east_older = older_zero ? 8'd0 : older_guard_hi;
      east_newer = newer_zero ? 8'd0 : newer_guard_hi;
      east_below = test_guard_hi;
    end else begin
      east_older = older_zero ? 8'd0 : older_bins[1][7:0];
      east_newer = newer_zero ? 8'd0 : newer_bins[1][7:0];
      east_below = test_zero_source ? 8'd0 : stage_east;
    end
  end

  // peak rule: strict to the west and north, not strict to the east and south
  always_comb begin
    logic [9:0][7:0] line;
    logic [8:0]      rises;
    logic [7:0]      centre;
    logic [7:0]      north_west;
    logic [7:0]      north_east;
    logic [7:0]      south_west;
    logic [7:0]      south_east;
    line[0] = west_newer;
    for (int c = 0; c < GROUP_BINS; c++) begin
      line[c+1] = group_newer[8*c +: 8];
    end
    line[9] = east_newer;
    for (int i = 0; i < 9; i++) begin
      rises[i] = line[i+1] > line[i];
    end
    for (int c = 0; c < GROUP_BINS; c++) begin
      centre = line[c+1];
      north_west = (c == 0) ? west_older : group_older[8*c-8 +: 8];
      north_east = (c == GROUP_BINS - 1) ? east_older : group_older[8*c+8 +: 8];
      south_west = (c == 0) ? west_below : group_below[8*c-8 +: 8];
      south_east = (c == GROUP_BINS - 1) ? east_below : group_below[8*c+8 +: 8];
      peak[c] = (centre >= cfg_threshold)
             && rises[c]
             && !rises[c+1]
             && (centre > north_west)
             && (centre > group_older[8*c +: 8])
             && (centre > north_east)
             && (centre >= south_west)
             && (centre >= group_below[8*c +: 8])
             && (centre >= south_east);
    end
  end

  // line buffers shift one group a step: the newer row moves into the older
  // buffer and the row below into the newer one
  rml_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (step_go),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    older_bins <= {newer_bins[0], older_bins[GROUPS-1:1]};
    newer_bins <= {group_below, newer_bins[GROUPS-1:1]};
  end

  rml_clock_gate u_guard_gate (
    .clk         (clk),
    .enable      (step_go && last_step),
    .test_enable (scan_en),
    .gated_clk   (row_end_clk)
  );

  always_ff @(posedge row_end_clk) begin
    older_guard_lo <= newer_guard_lo;
    older_guard_hi <= newer_guard_hi;
    newer_guard_lo <= test_guard_lo;
    newer_guard_hi <= test_guard_hi;
  end

  // Rows that were never voted read as zero: a flag masks each buffer
  // instead of clearing it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_zero <= 1'b1;
      newer_zero <= 1'b1;
    end else if (row_start && !voted_row && !border_row) begin
      older_zero <= 1'b1;
      newer_zero <= 1'b1;
    end else if (eof_push) begin
      older_zero <= 1'b1;
      newer_zero <= 1'b1;
    end else if (step_go && last_step) begin
      older_zero <= newer_zero;
      newer_zero <= 1'b0;
    end
  end

  // candidate stage, one candidate a cycle
  always_comb begin
    report_first = '0;
    for (int c = GROUP_BINS - 1; c >= 0; c--) begin
      if (report_flags[c]) begin
        report_first = 3'(c);
      end
    end
  end

  assign report_single = (report_flags & (report_flags - 8'd1)) == 8'd0;
  assign report_free = report_single && ((report_flags == 8'd0) || !cand_full);
  assign report_push = (report_flags != 8'd0) && !cand_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_flags <= '0;
    end else if (step_go) begin
      report_flags <= peak;
    end else if (report_push) begin
      report_flags[report_first] <= 1'b0;
    end
  end

  always_ff @(posedge shift_clk) begin
    report_counts <= group_newer;
    report_group <= test_step;
    report_row <= test_row;
  end

  assign cand_push = report_push || eof_push;
  assign cand_eof = eof_push;
  assign cand_word = eof_push ? {parity, 27'd0}
                              : {parity, report_counts[report_first], report_row,
                                 part_id, report_group, report_first};

endmodule
