// Vote rasterizer

module rml_raster
  import rml_tables_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           part_id,
  input  logic                 msg_valid,
  input  logic                 msg_flush,
  input  logic [31:0]          msg_data,
  output logic                 msg_ready,
  output logic                 win_req,
  output logic [9:0]           win_row,
  output logic                 win_flush,
  input  logic                 win_ack,
  output logic [3:0][1:0]      op_valid,
  output logic [3:0][1:0][7:0] op_addr,
  output logic [3:0][1:0][3:0] op_mask,
  input  logic [3:0][1:0]      op_room,
  output logic [3:0]           old_pending,
  input  logic [3:0]           retire_busy,
  input  logic                 retire_idle,
  output logic                 mark_valid,
  output logic [3:0]           mark_group,
  output logic [31:0]          mark_rows_lo,
  output logic [31:0]          mark_rows_hi,
  output logic [31:0]          guard_lo,
  output logic [31:0]          guard_hi,
  output logic                 drop_pulse
);

  localparam int HALF_STEPS = 8;
  localparam int SPAN = HALF_STEPS + 2;
  localparam int POOL_HALVES = 3;
  localparam int BANKS = 4;

  // gated stage clocks
  logic        input_clk;
  logic        lookup_clk;
  logic        window_clk;
  logic        offset_clk;
  logic        slot_clk;

  // message stage
  logic        running;
  logic        input_valid;
  logic        input_flush;
  logic [29:0] input_record;
  logic [1:0]  unused_record;
  logic        input_advance;
  logic        input_load;

  // table stage
  logic        lookup_valid;
  logic        lookup_flush;
  logic [10:0] lookup_x;
  logic [11:0] lookup_y;
  logic        lookup_x_major;
  logic [8:0]  lookup_slope;
  logic        lookup_neg_x;
  logic        lookup_neg_y;
  logic        lookup_ready;
  logic        lookup_advance;

  // window stage
  logic        window_valid;
  logic        window_flush;
  logic        window_reach;
  logic [9:0]  window_row;
  logic [6:0]  window_column;
  logic signed [5:0] window_to_guard_lo;
  logic signed [5:0] window_to_guard_hi;
  logic signed [5:0] window_to_top;
  logic signed [5:0] window_to_bottom;
  logic        window_x_major;
  logic        window_neg_major;
  logic        window_neg_minor;
  logic [8:0]  window_slope;
  logic [1:0]  window_frac;
  logic [13:0] window_base;
  logic        window_ready;
  logic        window_advance;
  logic        window_pass;
  logic        window_needed;
  logic        window_request;
  logic        win_req_q;
  logic [9:0]  win_row_q;
  logic        win_flush_q;
  logic        row_any;
  logic [9:0]  row_high;

  // step stage
  logic        offset_valid;
  logic        offset_half;
  logic [6:0]  offset_column;
  logic [4:0]  offset_row;
  logic signed [5:0] offset_to_guard_lo;
  logic signed [5:0] offset_to_guard_hi;
  logic signed [5:0] offset_to_top;
  logic signed [5:0] offset_to_bottom;
  logic        offset_x_major;
  logic        offset_neg_major;
  logic        offset_neg_minor;
  logic [8:0]  offset_slope;
  logic [1:0]  offset_frac;
  logic [13:0] offset_base;
  logic        offset_ready;
  logic        offset_load;
  logic        offset_step;
  logic [13:0] offset_start;
  logic [5:0]  offset_steps [SPAN];

  // slot stage
  logic        slot_valid;
  logic        slot_half;
  logic [5:0]  slot_offsets [SPAN];
  logic [6:0]  slot_column;
  logic [4:0]  slot_row;
  logic signed [5:0] slot_to_guard_lo;
  logic signed [5:0] slot_to_guard_hi;
  logic signed [5:0] slot_to_top;
  logic signed [5:0] slot_to_bottom;
  logic [SPAN-1:0] slot_x_major;
  logic        slot_neg_major;
  logic        slot_neg_minor;
  logic        slot_ready;
  logic        slot_advance;

  // slot stage results
  logic [6:0]         step_col [SPAN];
  logic [4:0]         step_row [SPAN];
  logic [SPAN-1:0]    step_own;
  logic [SPAN-1:0]    step_guard_lo;
  logic [SPAN-1:0]    step_guard_hi;
  logic [SPAN-1:0]    step_drop;
  logic [SPAN-2:0]    step_pair;
  logic [HALF_STEPS-1:0]       new_valid;
  logic [HALF_STEPS-1:0][1:0]  new_bank;
  logic [HALF_STEPS-1:0][7:0]  new_addr;
  logic [HALF_STEPS-1:0][3:0]  new_mask;
  logic [31:0] new_guard;
  logic        guard_load;
  logic        guard_sent;
  logic        guard_clk;
  logic        mark_load;
  logic        mark_clk;
  logic        new_guard_hi;
  logic        new_drop;
  logic [3:0]       new_group_first;
  logic [3:0]       new_group_last;
  logic [3:0]       new_group_low;
  logic             new_west;
  logic [1:0][31:0] new_parity_rows;
  logic [31:0]      new_rows_lo;
  logic [31:0]      new_rows_hi;

  // pool of half-edges
  logic [POOL_HALVES-1:0][HALF_STEPS-1:0]      pool_valid;
  logic [POOL_HALVES-1:0][HALF_STEPS-1:0][1:0] pool_bank;
  logic [POOL_HALVES-1:0][HALF_STEPS-1:0][7:0] pool_addr;
  logic [POOL_HALVES-1:0][HALF_STEPS-1:0][3:0] pool_mask;
  logic [POOL_HALVES-1:0][POOL_HALVES-1:0]     pool_older;
  logic [POOL_HALVES-1:0]                      pool_old;
  logic [POOL_HALVES-1:0]                      pool_empty;
  logic [POOL_HALVES-1:0]                      pool_insert;
  logic [POOL_HALVES-1:0][HALF_STEPS-1:0]      pool_clear;
  logic                                        pool_space;

  // offers from the pool
  logic [BANKS-1:0][POOL_HALVES-1:0][HALF_STEPS-1:0] eligible;
  logic [BANKS-1:0][POOL_HALVES-1:0][HALF_STEPS-1:0] pick_first;
  logic [BANKS-1:0][POOL_HALVES-1:0][HALF_STEPS-1:0] pick_second;
  logic [BANKS-1:0][POOL_HALVES-1:0] half_one;
  logic [BANKS-1:0][POOL_HALVES-1:0] half_two;
  logic [BANKS-1:0][POOL_HALVES-1:0] older_one;
  logic [BANKS-1:0][POOL_HALVES-1:0] older_two;

  // stripe bounds, guard columns included
  logic signed [11:0] stripe_first;
  logic signed [11:0] stripe_last;
  logic signed [11:0] guard_lo_col;
  logic signed [11:0] guard_hi_col;

  assign guard_lo_col = $signed({3'b000, part_id, 7'd0}) - 12'sd1;
  assign guard_hi_col = $signed({3'b000, part_id, 7'd0}) + 12'sd128;
  assign stripe_first = (part_id == 2'd0) ? 12'sd0 : guard_lo_col;
  assign stripe_last = (part_id == 2'd3) ? 12'sd511 : guard_hi_col;

  // A step lies at most 17 bins from its edge, so a limit further out than
  // that can be held as 24 without changing a compare.
  function automatic logic signed [5:0] near_limit(input logic signed [11:0] value);
    if (value > 12'sd24) begin
      return 6'sd24;
    end else if (value < -12'sd24) begin
      return -6'sd24;
    end
    return 6'(value);
  endfunction

  // message stage, closed until the first cycle after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign msg_ready = running && (!input_valid || input_advance);
  assign input_load = msg_valid && msg_ready;
  assign input_advance = input_valid && lookup_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else if (msg_ready) begin
      input_valid <= msg_valid;
    end
  end

  rml_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (input_load),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_flush <= msg_flush;
    input_record <= msg_data[29:0];
  end

  // polarity and frame parity are not needed for voting
  assign unused_record = msg_data[31:30];

  // table stage
  assign lookup_ready = !lookup_valid || lookup_advance;
  assign lookup_advance = lookup_valid && window_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (lookup_ready) begin
      lookup_valid <= input_valid;
    end
  end

  rml_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (input_advance),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_flush <= input_flush;
    lookup_x <= input_record[10:0];
    lookup_y <= input_record[22:11];
    lookup_x_major <= step_x_major(input_record[29:23]);
    lookup_slope <= step_slope(input_record[29:23]);
    lookup_neg_x <= step_neg_x(input_record[29:23]);
    lookup_neg_y <= step_neg_y(input_record[29:23]);
  end

  // reach of the edge's 16 columns, as offsets from its own column
  logic               lookup_neg_major;
  logic               lookup_neg_minor;
  logic [1:0]         lookup_frac;
  logic signed [13:0] lookup_frac_start;
  logic signed [13:0] lookup_first;
  logic signed [13:0] lookup_last;
  logic signed [13:0] lookup_half_base;
  logic signed [11:0] lookup_column;
  logic signed [11:0] lookup_near;
  logic signed [11:0] lookup_far;
  logic signed [11:0] lookup_low;
  logic signed [11:0] lookup_high;
  logic signed [11:0] lookup_to_first;
  logic signed [11:0] lookup_to_last;
  logic signed [11:0] lookup_to_guard_lo;
  logic signed [11:0] lookup_to_guard_hi;
  logic signed [11:0] lookup_to_top;
  logic signed [11:0] lookup_to_bottom;
  logic               lookup_reach;

  always_comb begin
    lookup_neg_major = lookup_x_major ? lookup_neg_x : lookup_neg_y;
    lookup_neg_minor = lookup_x_major ? lookup_neg_y : lookup_neg_x;
    lookup_frac = lookup_x_major ? lookup_y[1:0] : lookup_x[1:0];
    lookup_frac_start = $signed({6'd0, lookup_frac, 6'd32});

    // first and last minor offsets, and the start of the second half
    if (lookup_neg_minor) begin
      lookup_first = lookup_frac_start - $signed({5'd0, lookup_slope});
      lookup_last = lookup_frac_start - $signed({1'b0, lookup_slope, 4'd0});
      lookup_half_base = lookup_frac_start - $signed({2'd0, lookup_slope, 3'd0});
    end else begin
      lookup_first = lookup_frac_start + $signed({5'd0, lookup_slope});
      lookup_last = lookup_frac_start + $signed({1'b0, lookup_slope, 4'd0});
      lookup_half_base = lookup_frac_start + $signed({2'd0, lookup_slope, 3'd0});
    end

    // column offsets of steps 1 and 16
    if (lookup_x_major) begin
      lookup_near = lookup_neg_x ? -12'sd1 : 12'sd1;
      lookup_far = lookup_neg_x ? -12'sd16 : 12'sd16;
    end else begin
      lookup_near = 12'(lookup_first >>> 8);
      lookup_far = 12'(lookup_last >>> 8);
    end
    lookup_low = lookup_neg_x ? lookup_far : lookup_near;
    lookup_high = lookup_neg_x ? lookup_near : lookup_far;

    // the stripe and guard columns as offsets, formed beside the sums above
    lookup_column = $signed({3'd0, lookup_x[10:2]});
    lookup_to_first = stripe_first - lookup_column;
    lookup_to_last = stripe_last - lookup_column;
    lookup_to_guard_lo = guard_lo_col - lookup_column;
    lookup_to_guard_hi = guard_hi_col - lookup_column;
    lookup_to_top = -$signed({2'd0, lookup_y[11:2]});
    lookup_to_bottom = 12'sd1023 - $signed({2'd0, lookup_y[11:2]});
    lookup_reach = (lookup_high >= lookup_to_first) && (lookup_low <= lookup_to_last);
  end

  // Window stage. The edge that asked for the window waits here for win_ack,
  // so that its marks and guard votes reach the retire unit only after the
  // rows that it reuses have been taken from the slot map and guard store.
  assign window_needed = window_flush || !row_any || (window_row > row_high);
  assign window_pass = window_valid && !window_needed && (!win_req_q || win_ack);
  assign window_request = window_valid && window_needed && !offset_valid && !slot_valid
                       && retire_idle && !win_req_q;
  assign window_advance = (window_valid && window_flush && win_ack && win_flush_q)
                       || (window_pass && (!window_reach || offset_ready));
  assign window_ready = !window_valid || window_advance;
  assign offset_load = window_pass && window_reach && offset_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else if (window_ready) begin
      window_valid <= lookup_valid;
    end
  end

  rml_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (lookup_advance),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_flush <= lookup_flush;
    window_reach <= lookup_reach;
    window_row <= lookup_y[11:2];
    window_column <= lookup_x[8:2];
    window_to_guard_lo <= near_limit(lookup_to_guard_lo);
    window_to_guard_hi <= near_limit(lookup_to_guard_hi);
    window_to_top <= near_limit(lookup_to_top);
    window_to_bottom <= near_limit(lookup_to_bottom);
    window_x_major <= lookup_x_major;
    window_neg_major <= lookup_neg_major;
    window_neg_minor <= lookup_neg_minor;
    window_slope <= lookup_slope;
    window_frac <= lookup_frac;
    window_base <= lookup_half_base;
  end

  // Raise the request once every earlier half-edge is in the pool, where it
  // is tagged as old in the same cycle. A mark or guard pulse sent in the
  // cycle that the slot stage empties is applied before the retire unit sees
  // win_req.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_req_q <= 1'b0;
      win_row_q <= '0;
      win_flush_q <= 1'b0;
    end else if (window_request) begin
      win_req_q <= 1'b1;
      win_row_q <= window_row;
      win_flush_q <= window_flush;
    end else if (win_ack) begin
      win_req_q <= 1'b0;
    end
  end

  // highest edge row of the frame, moved on as soon as the request is out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_any <= 1'b0;
      row_high <= 10'd0;
    end else if (window_request) begin
      row_any <= !window_flush;
      row_high <= window_flush ? 10'd0 : window_row;
    end
  end

  assign win_req = win_req_q;
  assign win_row = win_row_q;
  assign win_flush = win_flush_q;

  // step stage, two half-edges
  assign offset_step = offset_valid && slot_ready;
  assign offset_ready = !offset_valid || (offset_half && offset_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
      offset_half <= 1'b0;
    end else if (offset_load) begin
      offset_valid <= 1'b1;
      offset_half <= 1'b0;
    end else if (offset_step) begin
      offset_valid <= !offset_half;
      offset_half <= !offset_half;
    end
  end

  rml_clock_gate u_c_gate (
    .clk         (clk),
    .enable      (offset_load),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    offset_column <= window_column;
    offset_row <= window_row[4:0];
    offset_to_guard_lo <= window_to_guard_lo;
    offset_to_guard_hi <= window_to_guard_hi;
    offset_to_top <= window_to_top;
    offset_to_bottom <= window_to_bottom;
    offset_x_major <= window_x_major;
    offset_neg_major <= window_neg_major;
    offset_neg_minor <= window_neg_minor;
    offset_slope <= window_slope;
    offset_frac <= window_frac;
    offset_base <= window_base;
  end

  // minor offsets of steps 8h to 8h + 9
  always_comb begin
    logic [11:0] product;
    logic [13:0] sum;
    offset_start = offset_half ? offset_base : {6'd0, offset_frac, 6'd32};
    for (int j = 0; j < SPAN; j++) begin
      product = 12'(j) * {3'd0, offset_slope};
      sum = offset_neg_minor ? offset_start - {2'd0, product} : offset_start + {2'd0, product};
      offset_steps[j] = 6'(sum >> 8);
    end
  end

  // slot stage
  assign slot_advance = slot_valid && pool_space;
  assign slot_ready = !slot_valid || slot_advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (slot_ready) begin
      slot_valid <= offset_valid;
    end
  end

  rml_clock_gate u_d_gate (
    .clk         (clk),
    .enable      (offset_step),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  // The axis flag is held once for each step, so that no step waits for a
  // buffer tree on a select that drives over a hundred pins.
  always_ff @(posedge slot_clk) begin
    slot_half <= offset_half;
    slot_offsets <= offset_steps;
    slot_column <= offset_column;
    slot_row <= offset_row;
    slot_to_guard_lo <= offset_to_guard_lo;
    slot_to_guard_hi <= offset_to_guard_hi;
    slot_to_top <= offset_to_top;
    slot_to_bottom <= offset_to_bottom;
    slot_x_major <= {SPAN{offset_x_major}};
    slot_neg_major <= offset_neg_major;
    slot_neg_minor <= offset_neg_minor;
  end

  // Bins of the half's steps, with one step of context on each side. Each
  // step is tested by its offset from the edge's own bin against limits that
  // the table stage worked out, and only the low bits of its bin are formed.
  always_comb begin
    logic [4:0]        step;
    logic              counted;
    logic signed [5:0] along;
    logic signed [5:0] across;
    logic signed [5:0] to_col;
    logic signed [5:0] to_row;
    logic              in_image;
    logic              beyond;
    logic              owned;
    logic              guard_lo_hit;
    logic              guard_hi_hit;
    for (int j = 0; j < SPAN; j++) begin
      step = slot_half ? 5'(j + HALF_STEPS) : 5'(j);
      counted = (step >= 5'd1) && (step <= 5'd16);
      along = slot_neg_major ? -$signed({1'b0, step}) : $signed({1'b0, step});
      across = $signed(slot_offsets[j]);
      to_col = slot_x_major[j] ? along : across;
      to_row = slot_x_major[j] ? across : along;
      step_col[j] = slot_column + 7'(to_col);
      step_row[j] = slot_row + 5'(to_row);

      // window rule: only a step 16 rows down is beyond the live rows
      beyond = to_row >= 6'sd16;
      in_image = (to_row >= slot_to_top) && (to_row <= slot_to_bottom);
      owned = (to_col > slot_to_guard_lo) && (to_col < slot_to_guard_hi);
      guard_lo_hit = (part_id != 2'd0) && (to_col == slot_to_guard_lo);
      guard_hi_hit = (part_id != 2'd3) && (to_col == slot_to_guard_hi);
      step_own[j] = counted && in_image && !beyond && owned;
      step_guard_lo[j] = counted && in_image && !beyond && guard_lo_hit;
      step_guard_hi[j] = counted && in_image && !beyond && guard_hi_hit;
      step_drop[j] = counted && in_image && beyond && (owned || guard_lo_hit || guard_hi_hit);
    end

    // two owned steps in one 2 x 2 tile
    for (int j = 0; j < SPAN - 1; j++) begin
      logic same_major;
      logic same_minor;
      if (slot_x_major[j]) begin
        same_major = step_col[j][0] == slot_neg_major;
        same_minor = (step_row[j][0] == step_row[j+1][0]) || (step_row[j][0] == slot_neg_minor);
      end else begin
        same_major = step_row[j][0] == slot_neg_major;
        same_minor = (step_col[j][0] == step_col[j+1][0]) || (step_col[j][0] == slot_neg_minor);
      end
      step_pair[j] = step_own[j] && step_own[j+1] && same_major && same_minor;
    end
  end

  // one update per word, at the first step that reaches it
  always_comb begin
    logic [3:0] lane;
    logic [3:0] next_lane;
    new_guard = '0;
    new_guard_hi = 1'b0;
    new_drop = 1'b0;
    for (int s = 0; s < HALF_STEPS; s++) begin
      lane = 4'b0001 << {step_row[s+1][0], step_col[s+1][0]};
      next_lane = 4'b0001 << {step_row[s+2][0], step_col[s+2][0]};
      new_valid[s] = step_own[s+1] && !step_pair[s];
      new_mask[s] = step_pair[s+1] ? (lane | next_lane) : lane;
      new_bank[s] = {step_col[s+1][2] ^ step_row[s+1][1], step_col[s+1][1]};
      new_addr[s] = {step_row[s+1][4:1], step_col[s+1][6:3]};
      if (step_guard_lo[s+1] || step_guard_hi[s+1]) begin
        new_guard[step_row[s+1][4:0]] = 1'b1;
      end
      new_guard_hi = new_guard_hi || step_guard_hi[s+1];
      new_drop = new_drop || step_drop[s+1];
    end
  end

  // Guard votes and drops leave as one-cycle pulses. Columns -1 and 128 are
  // too far apart for one edge to reach both, so one mask serves either side.
  // The guard masks are clocked only to load a vote and to clear it again,
  // and in reset, so that a reset that is low from the start reaches them.
  assign guard_load = slot_advance && (new_guard != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_sent <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      guard_sent <= guard_load;
      drop_pulse <= slot_advance && new_drop;
    end
  end

  rml_clock_gate u_guard_gate (
    .clk         (clk),
    .enable      (!rst_n || guard_load || guard_sent),
    .test_enable (scan_en),
    .gated_clk   (guard_clk)
  );

  always_ff @(posedge guard_clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_lo <= '0;
      guard_hi <= '0;
    end else begin
      guard_lo <= (guard_load && !new_guard_hi) ? new_guard : '0;
      guard_hi <= (guard_load && new_guard_hi) ? new_guard : '0;
    end
  end

  // Slot map marks of the half. A step moves at most one column, so the
  // updates of a half lie in at most nine adjacent columns and touch at most
  // two groups. Their rows are gathered by the parity of the group, and the
  // lowest group is that of the first update, or of the last on a line that
  // runs west.
  always_comb begin
    logic found;
    new_group_first = '0;
    new_group_last = '0;
    new_parity_rows = '0;
    found = 1'b0;
    for (int s = 0; s < HALF_STEPS; s++) begin
      if (new_valid[s] && !found) begin
        new_group_first = new_addr[s][3:0];
      end
      if (new_valid[s]) begin
        new_group_last = new_addr[s][3:0];
      end
      found = found || new_valid[s];
      if (new_valid[s] && (new_mask[s][1:0] != 2'd0)) begin
        new_parity_rows[new_addr[s][0]][{new_addr[s][7:4], 1'b0}] = 1'b1;
      end
      if (new_valid[s] && (new_mask[s][3:2] != 2'd0)) begin
        new_parity_rows[new_addr[s][0]][{new_addr[s][7:4], 1'b1}] = 1'b1;
      end
    end
  end

  assign new_west = slot_x_major[0] ? slot_neg_major : slot_neg_minor;
  assign new_group_low = new_west ? new_group_last : new_group_first;
  assign new_rows_lo = new_parity_rows[new_group_low[0]];
  assign new_rows_hi = new_parity_rows[!new_group_low[0]];

  // Send the marks with the guard pulses. The mark fields are clocked only
  // to load a mark and to clear it again, and are read only with mark_valid.
  assign mark_load = slot_advance && (new_valid != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= mark_load;
    end
  end

  rml_clock_gate u_mark_gate (
    .clk         (clk),
    .enable      (!rst_n || mark_load || mark_valid),
    .test_enable (scan_en),
    .gated_clk   (mark_clk)
  );

  always_ff @(posedge mark_clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_group <= '0;
      mark_rows_lo <= '0;
      mark_rows_hi <= '0;
    end else begin
      mark_group <= mark_load ? new_group_low : '0;
      mark_rows_lo <= mark_load ? new_rows_lo : '0;
      mark_rows_hi <= mark_load ? new_rows_hi : '0;
    end
  end

  // check that every update lies in the two groups sent
  for (genvar s = 0; s < HALF_STEPS; s++) begin : g_group_check
    assert property (@(negedge clk) disable iff (!rst_n)
                     (slot_advance && new_valid[s])
                     |-> (({1'b0, new_addr[s][3:0]} - {1'b0, new_group_low}) <= 5'd1));
  end

  // check that a request finds the offset and slot stages empty
  assert property (@(negedge clk) disable iff (!rst_n) win_req_q |-> (!offset_valid && !slot_valid));

  // Pool: a half-edge enters the first place that was empty. A half with no
  // update is written too, so that the choice waits for no merge result. Its
  // place stays empty, and the age of an empty place is never read.
  for (genvar h = 0; h < POOL_HALVES; h++) begin : g_empty
    assign pool_empty[h] = !(|pool_valid[h]);
  end

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int h = 0; h < POOL_HALVES; h++) begin
      pool_insert[h] = 1'b0;
      if (pool_empty[h] && !taken) begin
        pool_insert[h] = slot_advance;
        taken = 1'b1;
      end
    end
  end

  assign pool_space = |pool_empty;

  // While the retire unit works in bank b, only halves that were in the pool
  // when the request was raised may offer to bank b.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int h = 0; h < POOL_HALVES; h++) begin
        for (int s = 0; s < HALF_STEPS; s++) begin
          eligible[b][h][s] = pool_valid[h][s] && (pool_bank[h][s] == 2'(b))
                           && (pool_old[h] || !retire_busy[b]);
        end
      end
    end
  end

  // find the first two eligible slots of each half
  always_comb begin
    logic one;
    logic two;
    for (int b = 0; b < BANKS; b++) begin
      for (int h = 0; h < POOL_HALVES; h++) begin
        one = 1'b0;
        two = 1'b0;
        for (int s = 0; s < HALF_STEPS; s++) begin
          pick_first[b][h][s] = eligible[b][h][s] && !one;
          pick_second[b][h][s] = eligible[b][h][s] && one && !two;
          two = two || (eligible[b][h][s] && one);
          one = one || eligible[b][h][s];
        end
        half_one[b][h] = one;
        half_two[b][h] = two;
      end
    end
  end

  // count eligible slots in older halves, up to two
  always_comb begin
    logic one;
    logic two;
    for (int b = 0; b < BANKS; b++) begin
      for (int h = 0; h < POOL_HALVES; h++) begin
        one = 1'b0;
        two = 1'b0;
        for (int g = 0; g < POOL_HALVES; g++) begin
          if (g != h && pool_older[g][h] && half_one[b][g]) begin
            two = two || one || half_two[b][g];
            one = 1'b1;
          end
        end
        older_one[b][h] = one;
        older_two[b][h] = two;
      end
    end
  end

  // Offer the first two eligible slots of each bank in age order, and clear
  // the slots that the bank takes.
  always_comb begin
    logic take_first;
    logic take_second;
    pool_clear = '0;
    for (int b = 0; b < BANKS; b++) begin
      op_valid[b][0] = |half_one[b];
      op_valid[b][1] = 1'b0;
      op_addr[b] = '0;
      op_mask[b] = '0;
      for (int h = 0; h < POOL_HALVES; h++) begin
        for (int s = 0; s < HALF_STEPS; s++) begin
          take_first = pick_first[b][h][s] && !older_one[b][h];
          take_second = (pick_second[b][h][s] && !older_one[b][h])
                     || (pick_first[b][h][s] && older_one[b][h] && !older_two[b][h]);
          if (take_first) begin
            op_addr[b][0] = op_addr[b][0] | pool_addr[h][s];
            op_mask[b][0] = op_mask[b][0] | pool_mask[h][s];
          end
          if (take_second) begin
            op_valid[b][1] = 1'b1;
            op_addr[b][1] = op_addr[b][1] | pool_addr[h][s];
            op_mask[b][1] = op_mask[b][1] | pool_mask[h][s];
          end
          pool_clear[h][s] = pool_clear[h][s]
                          | (take_first && op_room[b][0])
                          | (take_second && op_room[b][0] && op_room[b][1]);
        end
      end
    end
  end

  // tell the retire unit which banks still wait for old slots
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      old_pending[b] = 1'b0;
      for (int h = 0; h < POOL_HALVES; h++) begin
        for (int s = 0; s < HALF_STEPS; s++) begin
          old_pending[b] = old_pending[b] || (pool_old[h] && pool_valid[h][s] && (pool_bank[h][s] == 2'(b)));
        end
      end
    end
  end

  // A half is tagged as old when a request is raised, and loses the tag when
  // the place is filled again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_valid <= '0;
      pool_older <= '0;
      pool_old <= '0;
    end else begin
      for (int h = 0; h < POOL_HALVES; h++) begin
        if (pool_insert[h]) begin
          pool_old[h] <= 1'b0;
        end else if (window_request) begin
          pool_old[h] <= !pool_empty[h];
        end
        if (pool_insert[h]) begin
          pool_valid[h] <= new_valid;
          for (int g = 0; g < POOL_HALVES; g++) begin
            pool_older[g][h] <= (g != h);
            pool_older[h][g] <= 1'b0;
          end
        end else begin
          pool_valid[h] <= pool_valid[h] & ~pool_clear[h];
        end
      end
    end
  end

  // slot fields, clocked only when a half-edge enters
  for (genvar h = 0; h < POOL_HALVES; h++) begin : g_pool
    logic                        pool_clk;
    logic [HALF_STEPS-1:0][1:0]  bank_q;
    logic [HALF_STEPS-1:0][7:0]  addr_q;
    logic [HALF_STEPS-1:0][3:0]  mask_q;

    rml_clock_gate u_gate (
      .clk         (clk),
      .enable      (pool_insert[h]),
      .test_enable (scan_en),
      .gated_clk   (pool_clk)
    );

    always_ff @(posedge pool_clk) begin
      bank_q <= new_bank;
      addr_q <= new_addr;
      mask_q <= new_mask;
    end

    assign pool_bank[h] = bank_q;
    assign pool_addr[h] = addr_q;
    assign pool_mask[h] = mask_q;
  end

endmodule
