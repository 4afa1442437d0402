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
  input  logic             mark_valid,
  input  logic [3:0]       mark_group,
  input  logic [31:0]      mark_rows_lo,
  input  logic [31:0]      mark_rows_hi,
  input  logic [3:0]       old_pending,
  output logic [3:0]       retire_busy,
  output logic             retire_idle,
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
  localparam int STEP_BINS = 16;
  localparam int SLOTS = 32;
  localparam int STAGE_DEPTH = 4;
  localparam int STAGE_BITS = $clog2(STAGE_DEPTH);
  localparam int ROW_QUEUE = 2;

  typedef enum logic [1:0] {
    IDLE,
    START,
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
  logic        skip_row;
  logic        row_start;
  logic        row_take;
  logic        row_last;
  logic        eof_push;

  // slot map
  logic [SLOTS-1:0][GROUPS-1:0] slot_map;
  logic [GROUPS-1:0]            mark_lo_hot;
  logic [GROUPS-1:0]            mark_hi_hot;
  logic [GROUPS-1:0]            row_map;
  logic                         row_voted;
  logic                         last_voted;

  // marked rows waiting for their operations and returns
  logic [ROW_QUEUE-1:0][GROUPS-1:0] queue_map;
  logic [ROW_QUEUE-1:0][4:0]        queue_slot;
  logic [1:0]                       queue_wr;
  logic                             queue_push;
  logic                             queue_full;

  // retire operations
  logic [BANKS-1:0][1:0]          issue_rd;
  logic [BANKS-1:0][GROUPS-1:0]   issue_done;
  logic [BANKS-1:0][GROUPS-1:0]   issue_left;
  logic [BANKS-1:0][GROUPS-1:0]   issue_first;
  logic [BANKS-1:0]               issue_last;
  logic [BANKS-1:0]               issue_open;
  logic [BANKS-1:0]               issue;
  logic [BANKS-1:0][1:0][STAGE_BITS:0] credit;
  logic [BANKS-1:0]               issue_odd;

  // returned words
  logic [BANKS-1:0][1:0]        return_rd;
  logic [BANKS-1:0][GROUPS-1:0] return_done;
  logic [BANKS-1:0][GROUPS-1:0] return_left;
  logic [BANKS-1:0][GROUPS-1:0] return_first;
  logic [BANKS-1:0]             return_last;
  logic [BANKS-1:0]             return_lane;

  // row waiting for its test
  logic              pending_valid;
  logic              pending_test;
  logic              pending_free;
  logic              pending_load;
  logic              pending_clk;
  logic              start_clk;
  logic [GROUPS-1:0] pending_map;
  logic [9:0]        pending_row;
  logic              pending_swap;
  logic [7:0]        pending_guard_lo;
  logic [7:0]        pending_guard_hi;

  // staging of returned lane pairs, even and odd groups apart
  logic [BANKS-1:0][1:0][STAGE_DEPTH-1:0][15:0] stage_word;
  logic [BANKS-1:0][1:0][STAGE_BITS:0]          stage_wr;
  logic [1:0][STAGE_BITS:0]                     stage_rd;
  logic [BANKS-1:0][1:0][STAGE_BITS:0]          stage_count;
  logic                                         stage_ready;

  // guard store
  logic [SLOTS-1:0][7:0] guard_count_lo;
  logic [SLOTS-1:0][7:0] guard_count_hi;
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
  logic                   test_active;
  logic [2:0]             test_step;
  logic [GROUPS-1:0]      test_map;
  logic                   test_swap;
  logic [9:0]             test_row;
  logic [7:0]             test_guard_lo;
  logic [7:0]             test_guard_hi;
  logic [7:0]             west_older;
  logic [7:0]             west_newer;
  logic [7:0]             west_below;
  logic                   test_start;
  logic                   zero_take;
  logic                   step_go;
  logic                   west_clk;
  logic                   last_step;
  logic [127:0]           step_older;
  logic [127:0]           step_newer;
  logic [127:0]           step_below;
  logic [7:0]             east_older;
  logic [7:0]             east_newer;
  logic [7:0]             east_below;
  logic [STEP_BINS-1:0]   peak;

  // candidate stage
  logic [STEP_BINS-1:0] report_flags;
  logic [2:0]           report_step;
  logic [9:0]           report_row;
  logic [3:0]           report_first;
  logic [7:0]           report_count;
  logic                 report_single;
  logic                 report_free;
  logic                 report_push;

  function automatic logic [GROUPS-1:0] lowest_one(input logic [GROUPS-1:0] bits);
    logic [GROUPS-1:0] below;
    below[0] = 1'b0;
    for (int g = 1; g < GROUPS; g++) begin
      below[g] = below[g-1] || bits[g-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [3:0] group_of(input logic [GROUPS-1:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (one_hot[g]) begin
        index = index | 4'(g);
      end
    end
    return index;
  endfunction

  // Row modes. The highest edge row e_cur is held as e_cur + 16, the row at
  // the border of the live window. Rows above it have no vote and are passed
  // over in one step.
  assign skip_row = !has_edge || (next_retire > e_border);
  assign edge_last = {2'b00, win_row} - 12'd17;
  assign rows_wanted = win_flush ? has_edge : (!edge_last[11] && (edge_last[10:0] >= next_retire));

  // Every row hands a record to the test sequencer, and a marked row also
  // needs a place in the row queue, so a row starts only when both are free.
  assign row_start = (state == START) && pending_free && !queue_full;
  assign row_take = row_start && !skip_row;
  assign row_last = skip_row || (next_retire == request_last);
  assign eof_push = (state == FINISH) && !test_active && !pending_valid
                 && (report_flags == '0) && !cand_full;

  // window control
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
            request_end <= {1'b0, win_row} - 11'd16;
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
          if (row_start) begin
            next_retire <= skip_row ? request_end : next_retire + 11'd1;
            if (row_last && request_flush) begin
              state <= FINISH;
            end else if (row_last) begin
              win_ack_q <= 1'b1;
              e_border <= {1'b0, win_row} + 11'd16;
              has_edge <= 1'b1;
              state <= IDLE;
            end
          end
        end
        FINISH: begin
          if (eof_push) begin
            win_ack_q <= 1'b1;
            parity <= !parity;
            next_retire <= '0;
            e_border <= 11'd16;
            has_edge <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign win_ack = win_ack_q;

  // Slot map, one flag for each group of 8 columns in each row slot. A mark
  // that arrives in the cycle that clears its slot is kept: it can only
  // belong to the row that reuses the slot, and a lost mark would leave
  // that row's votes in the banks.
  assign mark_lo_hot = GROUPS'(1) << mark_group;
  assign mark_hi_hot = {mark_lo_hot[GROUPS-2:0], 1'b0};
  assign row_map = slot_map[next_retire[4:0]];

  for (genvar i = 0; i < SLOTS; i++) begin : g_map
    logic              clear;
    logic              marked;
    logic [GROUPS-1:0] mark_bits;
    logic              map_clk;
    logic [GROUPS-1:0] map_q;

    assign clear = row_take && (next_retire[4:0] == 5'(i));
    assign marked = mark_valid && (mark_rows_lo[i] || mark_rows_hi[i]);
    assign mark_bits = ({GROUPS{marked && mark_rows_lo[i]}} & mark_lo_hot)
                     | ({GROUPS{marked && mark_rows_hi[i]}} & mark_hi_hot);

    // The gate also opens in reset, as in the guard store below.
    rml_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || clear || marked),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk or negedge rst_n) begin
      if (!rst_n) begin
        map_q <= '0;
      end else begin
        map_q <= mark_bits | (map_q & ~{GROUPS{clear}});
      end
    end

    assign slot_map[i] = map_q;
  end

  // A row with no vote in its own columns or guard columns reads as zero.
  assign row_voted = (row_map != '0) || (guard_slot_lo != '0) || (guard_slot_hi != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_voted <= 1'b0;
    end else if (eof_push) begin
      last_voted <= 1'b0;
    end else if (row_start) begin
      last_voted <= row_take && row_voted;
    end
  end

  // Row queue. An entry stays until every bank has returned its words, since
  // the returns take their lane half from it.
  assign queue_push = row_take && (row_map != '0);

  always_comb begin
    queue_full = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      queue_full = queue_full || ((queue_wr - return_rd[b]) == 2'(ROW_QUEUE));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_wr <= '0;
    end else if (queue_push) begin
      queue_wr <= queue_wr + 2'd1;
    end
  end

  for (genvar entry = 0; entry < ROW_QUEUE; entry++) begin : g_queue
    logic              entry_clk;
    logic [GROUPS-1:0] map_q;
    logic [4:0]        slot_q;

    rml_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && (queue_wr[0] == entry[0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      map_q <= row_map;
      slot_q <= next_retire[4:0];
    end

    assign queue_map[entry] = map_q;
    assign queue_slot[entry] = slot_q;
  end

  // Retire operations: each bank takes the marked groups of each queued row
  // in ascending order, once the older edges' votes have reached its queue.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      issue_open[b] = issue_rd[b] != queue_wr;
      issue_left[b] = queue_map[issue_rd[b][0]] & ~issue_done[b];
      issue_first[b] = lowest_one(issue_left[b]);
      issue_last[b] = (issue_left[b] & ~issue_first[b]) == '0;
      issue_odd[b] = (issue_first[b] & {GROUPS/2{2'b10}}) != '0;
      op_valid[b] = issue_open[b] && !old_pending[b] && (credit[b][0] != '0) && (credit[b][1] != '0);
      op_addr[b] = {queue_slot[issue_rd[b][0]][4:1], group_of(issue_first[b])};
      op_mask[b] = queue_slot[issue_rd[b][0]][0] ? 4'b1100 : 4'b0011;
      issue[b] = op_valid[b] && op_ready[b];
      retire_busy[b] = (state != IDLE) || issue_open[b];
    end
  end

  assign retire_idle = (state == IDLE) && !(|issue_open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_rd <= '0;
      credit <= {2*BANKS{(STAGE_BITS+1)'(STAGE_DEPTH)}};
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (issue[b] && issue_last[b]) begin
          issue_rd[b] <= issue_rd[b] + 2'd1;
        end
        for (int p = 0; p < 2; p++) begin
          credit[b][p] <= credit[b][p] - (STAGE_BITS+1)'(issue[b] && (issue_odd[b] == p[0]))
                        + (STAGE_BITS+1)'(step_go && test_map[p]);
        end
      end
    end
  end

  // Issued groups of each bank's queued row, clocked only with an issue. The
  // gate also opens in reset, so that a reset that is low from the start
  // still reaches the flops.
  for (genvar b = 0; b < BANKS; b++) begin : g_issue
    logic              issue_clk;
    logic [GROUPS-1:0] done_q;

    rml_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || issue[b]),
      .test_enable (scan_en),
      .gated_clk   (issue_clk)
    );

    always_ff @(posedge issue_clk or negedge rst_n) begin
      if (!rst_n) begin
        done_q <= '0;
      end else if (issue_last[b]) begin
        done_q <= '0;
      end else begin
        done_q <= done_q | issue_first[b];
      end
    end

    assign issue_done[b] = done_q;
  end

  // follow the returns of each bank in issue order
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      return_left[b] = queue_map[return_rd[b][0]] & ~return_done[b];
      return_first[b] = lowest_one(return_left[b]);
      return_last[b] = (return_left[b] & ~return_first[b]) == '0;
      return_lane[b] = queue_slot[return_rd[b][0]][0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_rd <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (rd_valid[b] && return_last[b]) begin
          return_rd[b] <= return_rd[b] + 2'd1;
        end
      end
    end
  end

  // returned groups of each bank's queued row, clocked only with a return
  for (genvar b = 0; b < BANKS; b++) begin : g_return
    logic              return_clk;
    logic [GROUPS-1:0] done_q;

    rml_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || rd_valid[b]),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk or negedge rst_n) begin
      if (!rst_n) begin
        done_q <= '0;
      end else if (return_last[b]) begin
        done_q <= '0;
      end else begin
        done_q <= done_q | return_first[b];
      end
    end

    assign return_done[b] = done_q;
  end

  // test parameters of the row that has started, until its test starts
  assign test_start = pending_valid && pending_test && !test_active;
  assign zero_take = pending_valid && !pending_test && !test_active;
  assign pending_free = !pending_valid || test_start || zero_take;
  assign pending_load = row_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (pending_load) begin
      pending_valid <= 1'b1;
    end else if (test_start || zero_take) begin
      pending_valid <= 1'b0;
    end
  end

  // The test of row r - 1 is needed when row r or row r - 1 had a vote.
  rml_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_load),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_test <= row_take && (row_voted || last_voted);
    pending_map <= row_map;
    pending_row <= 10'(next_retire - 11'd1);
    pending_swap <= next_retire[1];
    pending_guard_lo <= guard_slot_lo;
    pending_guard_hi <= guard_slot_hi;
  end

  // staging: each bank returns its words in issue order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_wr <= '0;
      stage_rd <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (rd_valid[b]) begin
          stage_wr[b][rd_addr[b][0]] <= stage_wr[b][rd_addr[b][0]] + 1'b1;
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (step_go && test_map[p]) begin
          stage_rd[p] <= stage_rd[p] + 1'b1;
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_stage
    for (genvar p = 0; p < 2; p++) begin : g_parity
      for (genvar e = 0; e < STAGE_DEPTH; e++) begin : g_entry
        logic entry_clk;
        logic [15:0] entry_q;

        rml_clock_gate u_gate (
          .clk         (clk),
          .enable      (rd_valid[b] && (rd_addr[b][0] == p[0])
                        && (stage_wr[b][p][STAGE_BITS-1:0] == STAGE_BITS'(e))),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          entry_q <= return_lane[b] ? rd_word[b][31:16] : rd_word[b][15:0];
        end

        assign stage_word[b][p][e] = entry_q;
      end

      assign stage_count[b][p] = stage_wr[b][p] - stage_rd[p];
    end

    // Returned words belong to the queued row and group that come next. The
    // check samples at the falling edge, by which the reset synchronizer has
    // acted. At the first rising edge after a random start with rst_n already
    // low, the reset has not reached these flops yet.
    assert property (@(negedge clk) disable iff (!rst_n)
                     rd_valid[b] |-> ((return_rd[b] != queue_wr)
                                      && (rd_addr[b] == {queue_slot[return_rd[b][0]][4:1],
                                                         group_of(return_first[b])})));
  end

  // Gather the step's two groups. Each marked group has one entry in every
  // bank, and bank b holds tile column 4g + (b ^ 2 ty[0]) of group g, so the
  // heads are put back in column order here. An unmarked group reads as zero.
  // The east column is the even entry after this step's own.
  always_comb begin
    logic [1:0]            source;
    logic [1:0]            east_source;
    logic [STAGE_BITS-1:0] entry;
    stage_ready = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      stage_ready = stage_ready
                 && (stage_count[b][0] >= (STAGE_BITS+1)'({1'b0, test_map[0]} + {1'b0, test_map[2]}))
                 && (stage_count[b][1] >= (STAGE_BITS+1)'(test_map[1]));
    end
    for (int t = 0; t < BANKS; t++) begin
      source = 2'(t) ^ {test_swap, 1'b0};
      step_below[16*t +: 16] = test_map[0] ? stage_word[source][0][stage_rd[0][STAGE_BITS-1:0]] : 16'd0;
      step_below[64 + 16*t +: 16] = test_map[1] ? stage_word[source][1][stage_rd[1][STAGE_BITS-1:0]] : 16'd0;
    end
    east_source = {test_swap, 1'b0};
    entry = stage_rd[0][STAGE_BITS-1:0] + STAGE_BITS'(test_map[0]);
    east_below = last_step ? test_guard_hi
               : (test_map[2] ? stage_word[east_source][0][entry][7:0] : 8'd0);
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

    assign clear = !rst_n || (row_take && (next_retire[4:0] == 5'(i)));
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

  // test sequencer: two groups of 8 columns a step, 8 steps a row
  assign last_step = test_step == 3'd7;
  assign step_go = test_active && stage_ready && report_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_active <= 1'b0;
      test_step <= '0;
    end else if (test_start) begin
      test_active <= 1'b1;
      test_step <= '0;
    end else if (step_go) begin
      test_active <= !last_step;
      test_step <= test_step + 3'd1;
    end
  end

  rml_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (test_start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    test_swap <= pending_swap;
    test_row <= pending_row;
    test_guard_lo <= pending_guard_lo;
    test_guard_hi <= pending_guard_hi;
  end

  rml_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (test_start || step_go),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    if (test_start) begin
      test_map <= pending_map;
      west_older <= older_zero ? 8'd0 : older_guard_lo;
      west_newer <= newer_zero ? 8'd0 : newer_guard_lo;
      west_below <= pending_guard_lo;
    end else begin
      test_map <= {2'b00, test_map[GROUPS-1:2]};
      west_older <= step_older[127:120];
      west_newer <= step_newer[127:120];
      west_below <= step_below[127:120];
    end
  end

  // the two groups under test and the column east of them
  always_comb begin
    step_older = older_zero ? 128'd0 : {older_bins[1], older_bins[0]};
    step_newer = newer_zero ? 128'd0 : {newer_bins[1], newer_bins[0]};
    if (last_step) begin
      east_older = older_zero ? 8'd0 : older_guard_hi;
      east_newer = newer_zero ? 8'd0 : newer_guard_hi;
    end else begin
      east_older = older_zero ? 8'd0 : older_bins[2][7:0];
      east_newer = newer_zero ? 8'd0 : newer_bins[2][7:0];
    end
  end

  // peak rule: strict to the west and north, not strict to the east and south
  always_comb begin
    logic [STEP_BINS+1:0][7:0] line;
    logic [STEP_BINS:0]        rises;
    logic [7:0]                centre;
    logic [7:0]                north_west;
    logic [7:0]                north_east;
    logic [7:0]                south_west;
    logic [7:0]                south_east;
    line[0] = west_newer;
    for (int c = 0; c < STEP_BINS; c++) begin
      line[c+1] = step_newer[8*c +: 8];
    end
    line[STEP_BINS+1] = east_newer;
    for (int i = 0; i <= STEP_BINS; i++) begin
      rises[i] = line[i+1] > line[i];
    end
    for (int c = 0; c < STEP_BINS; c++) begin
      centre = line[c+1];
      north_west = (c == 0) ? west_older : step_older[8*c-8 +: 8];
      north_east = (c == STEP_BINS - 1) ? east_older : step_older[8*c+8 +: 8];
      south_west = (c == 0) ? west_below : step_below[8*c-8 +: 8];
      south_east = (c == STEP_BINS - 1) ? east_below : step_below[8*c+8 +: 8];
      peak[c] = (centre >= cfg_threshold)
             && rises[c]
             && !rises[c+1]
             && (centre > north_west)
             && (centre > step_older[8*c +: 8])
             && (centre > north_east)
             && (centre >= south_west)
             && (centre >= step_below[8*c +: 8])
             && (centre >= south_east);
    end
  end

  // line buffers shift two groups a step: the newer row moves into the older
  // buffer and the row below into the newer one
  rml_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (step_go),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    older_bins <= {newer_bins[1], newer_bins[0], older_bins[GROUPS-1:2]};
    newer_bins <= {step_below, newer_bins[GROUPS-1:2]};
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
    end else if (zero_take || eof_push) begin
      older_zero <= 1'b1;
      newer_zero <= 1'b1;
    end else if (step_go && last_step) begin
      older_zero <= newer_zero;
      newer_zero <= 1'b0;
    end
  end

  // Candidate stage, one candidate a cycle. A flagged count is read from the
  // top of the older buffer, where the tested row stays until the next step.
  always_comb begin
    report_first = '0;
    for (int c = STEP_BINS - 1; c >= 0; c--) begin
      if (report_flags[c]) begin
        report_first = 4'(c);
      end
    end
  end

  assign report_count = older_bins[GROUPS - 2 + int'(report_first[3])][8*report_first[2:0] +: 8];
  assign report_single = report_flags == lowest_one(report_flags);
  assign report_free = report_single && ((report_flags == '0) || !cand_full);
  assign report_push = (report_flags != '0) && !cand_full;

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
    report_step <= test_step;
    report_row <= test_row;
  end

  assign cand_push = report_push || eof_push;
  assign cand_eof = eof_push;
  assign cand_word = eof_push ? {parity, 27'd0}
                              : {parity, report_count, report_row, part_id, report_step, report_first};

endmodule
