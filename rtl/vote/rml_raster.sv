// Vote rasterizer

module rml_raster
  import rml_tables_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       part_id,
  input  logic             msg_valid,
  input  logic             msg_flush,
  input  logic [31:0]      msg_data,
  output logic             msg_ready,
  output logic             win_req,
  output logic [9:0]       win_row,
  output logic             win_flush,
  input  logic             win_ack,
  output logic [3:0]       op_valid,
  output logic [3:0][7:0]  op_addr,
  output logic [3:0][3:0]  op_mask,
  input  logic [3:0]       op_ready,
  output logic [31:0]      guard_lo,
  output logic [31:0]      guard_hi,
  output logic             drop_pulse
);

  localparam int HALF_STEPS = 8;
  localparam int SPAN = HALF_STEPS + 2;
  localparam int HALVES = 3;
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
  logic        window_guard;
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
  logic        offset_guard;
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
  logic        slot_guard;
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
  logic        new_guard_hi;
  logic        new_drop;

  // pool of half-edges
  logic [HALVES-1:0][HALF_STEPS-1:0]      pool_valid;
  logic [HALVES-1:0][HALF_STEPS-1:0][1:0] pool_bank;
  logic [HALVES-1:0][HALF_STEPS-1:0][7:0] pool_addr;
  logic [HALVES-1:0][HALF_STEPS-1:0][3:0] pool_mask;
  logic [HALVES-1:0][HALVES-1:0]          pool_older;
  logic [HALVES-1:0] pool_empty;
  logic [HALVES-1:0] pool_insert;
  logic [HALVES-1:0][HALF_STEPS-1:0] pool_clear;
  logic [BANKS-1:0][HALVES-1:0][HALF_STEPS-1:0] pick;
  logic [BANKS-1:0][HALVES-1:0] pick_any;
  logic [BANKS-1:0][HALVES-1:0] pick_win;
  logic        pool_space;
  logic        drained;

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
  logic               lookup_guard;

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
    lookup_guard = ((lookup_low <= lookup_to_guard_lo) && (lookup_high >= lookup_to_guard_lo))
           || ((lookup_low <= lookup_to_guard_hi) && (lookup_high >= lookup_to_guard_hi));
  end

  // window stage
  assign window_needed = window_flush || !row_any || (window_row > row_high);
  assign window_pass = window_valid && !window_needed;
  assign window_request = window_valid && window_needed && drained && !win_req_q;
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
    window_guard <= lookup_guard;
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

  // Raise the request only once the pipeline behind is empty, so that the
  // retire operations enter the bank queues after every earlier vote. A guard
  // pulse sent in the cycle that drained rises is applied before the retire
  // unit sees win_req.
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
    offset_guard <= window_guard;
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

  // Edges behind a request go on into the pool, but hold their guard votes
  // until win_ack: a vote to row e + 15 shares its slot with row e - 17.
  assign slot_advance = slot_valid && pool_space && !(win_req_q && slot_guard);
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
    slot_guard <= offset_guard;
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_lo <= '0;
      guard_hi <= '0;
      drop_pulse <= 1'b0;
    end else begin
      guard_lo <= (slot_advance && !new_guard_hi) ? new_guard : '0;
      guard_hi <= (slot_advance && new_guard_hi) ? new_guard : '0;
      drop_pulse <= slot_advance && new_drop;
    end
  end

  // Pool: a half-edge enters the first place that was empty. A half with no
  // update is written too, so that the choice waits for no merge result. Its
  // place stays empty, and the age of an empty place is never read.
  for (genvar h = 0; h < HALVES; h++) begin : g_empty
    assign pool_empty[h] = !(|pool_valid[h]);
  end

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int h = 0; h < HALVES; h++) begin
      pool_insert[h] = 1'b0;
      if (pool_empty[h] && !taken) begin
        pool_insert[h] = slot_advance;
        taken = 1'b1;
      end
    end
  end

  assign pool_space = |pool_empty;
  assign drained = !offset_valid && !slot_valid && (&pool_empty);

  // each bank takes the first slot of the oldest half that has one
  always_comb begin
    logic found;
    for (int b = 0; b < BANKS; b++) begin
      for (int h = 0; h < HALVES; h++) begin
        found = 1'b0;
        for (int s = 0; s < HALF_STEPS; s++) begin
          pick[b][h][s] = !found && pool_valid[h][s] && (pool_bank[h][s] == 2'(b));
          found = found || pick[b][h][s];
        end
        pick_any[b][h] = found;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int h = 0; h < HALVES; h++) begin
        pick_win[b][h] = pick_any[b][h];
        for (int g = 0; g < HALVES; g++) begin
          if (g != h && pick_any[b][g] && pool_older[g][h]) begin
            pick_win[b][h] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    pool_clear = '0;
    for (int b = 0; b < BANKS; b++) begin
      op_valid[b] = (|pick_any[b]) && !win_req_q;
      op_addr[b] = '0;
      op_mask[b] = '0;
      for (int h = 0; h < HALVES; h++) begin
        for (int s = 0; s < HALF_STEPS; s++) begin
          if (pick_win[b][h] && pick[b][h][s]) begin
            op_addr[b] = op_addr[b] | pool_addr[h][s];
            op_mask[b] = op_mask[b] | pool_mask[h][s];
            pool_clear[h][s] = pool_clear[h][s] | (op_ready[b] && !win_req_q);
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_valid <= '0;
      pool_older <= '0;
    end else begin
      for (int h = 0; h < HALVES; h++) begin
        if (pool_insert[h]) begin
          pool_valid[h] <= new_valid;
          for (int g = 0; g < HALVES; g++) begin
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
  for (genvar h = 0; h < HALVES; h++) begin : g_pool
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
