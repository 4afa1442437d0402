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
  logic        a_clk;
  logic        b_clk;
  logic        w_clk;
  logic        c_clk;
  logic        d_clk;

  // message stage
  logic        running;
  logic        a_valid;
  logic        a_flush;
  logic [29:0] a_record;
  logic        a_advance;
  logic        a_load;

  // table stage
  logic        b_valid;
  logic        b_flush;
  logic [10:0] b_x;
  logic [11:0] b_y;
  logic        b_x_major;
  logic [8:0]  b_slope;
  logic        b_neg_x;
  logic        b_neg_y;
  logic        b_ready;
  logic        b_advance;

  // window stage
  logic        w_valid;
  logic        w_flush;
  logic        w_reach;
  logic [9:0]  w_row;
  logic [9:0]  w_major;
  logic [9:0]  w_minor;
  logic        w_x_major;
  logic        w_neg_major;
  logic        w_neg_minor;
  logic [8:0]  w_slope;
  logic [1:0]  w_frac;
  logic [13:0] w_base;
  logic        w_ready;
  logic        w_advance;
  logic        w_guard;
  logic        w_pass;
  logic        w_need_window;
  logic        w_request;
  logic        win_req_q;
  logic [9:0]  win_row_q;
  logic        win_flush_q;
  logic        row_any;
  logic [9:0]  row_high;

  // step stage
  logic        c_valid;
  logic        c_half;
  logic [9:0]  c_major;
  logic [9:0]  c_minor;
  logic        c_x_major;
  logic        c_neg_major;
  logic        c_neg_minor;
  logic        c_guard;
  logic [8:0]  c_slope;
  logic [1:0]  c_frac;
  logic [13:0] c_base;
  logic        c_ready;
  logic        c_load;
  logic        c_step;
  logic [13:0] c_start;
  logic [5:0]  c_offset [SPAN];

  // slot stage
  logic        d_valid;
  logic        d_half;
  logic [5:0]  d_offset [SPAN];
  logic [9:0]  d_major;
  logic [9:0]  d_minor;
  logic        d_x_major;
  logic        d_neg_major;
  logic        d_neg_minor;
  logic        d_guard;
  logic        d_ready;
  logic        d_advance;

  // slot stage results
  logic signed [11:0] step_col [SPAN];
  logic signed [11:0] step_row [SPAN];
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

  // message stage, closed until the first cycle after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign msg_ready = running && (!a_valid || a_advance);
  assign a_load = msg_valid && msg_ready;
  assign a_advance = a_valid && b_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (msg_ready) begin
      a_valid <= msg_valid;
    end
  end

  rml_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (a_load),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_flush <= msg_flush;
    a_record <= msg_data[29:0];
  end

  // table stage
  assign b_ready = !b_valid || b_advance;
  assign b_advance = b_valid && w_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (b_ready) begin
      b_valid <= a_valid;
    end
  end

  rml_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (a_advance),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_flush <= a_flush;
    b_x <= a_record[10:0];
    b_y <= a_record[22:11];
    b_x_major <= step_x_major(a_record[29:23]);
    b_slope <= step_slope(a_record[29:23]);
    b_neg_x <= step_neg_x(a_record[29:23]);
    b_neg_y <= step_neg_y(a_record[29:23]);
  end

  // reach of the edge's 16 columns
  logic               b_neg_major;
  logic               b_neg_minor;
  logic [1:0]         b_frac;
  logic signed [13:0] b_frac_start;
  logic signed [13:0] b_first;
  logic signed [13:0] b_last;
  logic signed [13:0] b_half_base;
  logic signed [11:0] b_column;
  logic signed [11:0] b_near;
  logic signed [11:0] b_far;
  logic signed [11:0] b_low;
  logic signed [11:0] b_high;
  logic               b_reach;
  logic               b_guard;

  always_comb begin
    b_neg_major = b_x_major ? b_neg_x : b_neg_y;
    b_neg_minor = b_x_major ? b_neg_y : b_neg_x;
    b_frac = b_x_major ? b_y[1:0] : b_x[1:0];
    b_frac_start = $signed({6'd0, b_frac, 6'd32});

    // first and last minor offsets, and the start of the second half
    if (b_neg_minor) begin
      b_first = b_frac_start - $signed({5'd0, b_slope});
      b_last = b_frac_start - $signed({1'b0, b_slope, 4'd0});
      b_half_base = b_frac_start - $signed({2'd0, b_slope, 3'd0});
    end else begin
      b_first = b_frac_start + $signed({5'd0, b_slope});
      b_last = b_frac_start + $signed({1'b0, b_slope, 4'd0});
      b_half_base = b_frac_start + $signed({2'd0, b_slope, 3'd0});
    end

    // column span of steps 1 and 16
    b_column = $signed({3'd0, b_x[10:2]});
    if (b_x_major) begin
      b_near = b_neg_x ? b_column - 12'sd1 : b_column + 12'sd1;
      b_far = b_neg_x ? b_column - 12'sd16 : b_column + 12'sd16;
    end else begin
      b_near = b_column + 12'(b_first >>> 8);
      b_far = b_column + 12'(b_last >>> 8);
    end
    b_low = b_neg_x ? b_far : b_near;
    b_high = b_neg_x ? b_near : b_far;
    b_reach = (b_high >= stripe_first) && (b_low <= stripe_last);
    b_guard = ((b_low <= guard_lo_col) && (b_high >= guard_lo_col))
           || ((b_low <= guard_hi_col) && (b_high >= guard_hi_col));
  end

  // window stage
  assign w_need_window = w_flush || !row_any || (w_row > row_high);
  assign w_pass = w_valid && !w_need_window;
  assign w_request = w_valid && w_need_window && drained && !win_req_q;
  assign w_advance = (w_valid && w_flush && win_ack && win_flush_q) || (w_pass && (!w_reach || c_ready));
  assign w_ready = !w_valid || w_advance;
  assign c_load = w_pass && w_reach && c_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else if (w_ready) begin
      w_valid <= b_valid;
    end
  end

  rml_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (b_advance),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_flush <= b_flush;
    w_reach <= b_reach;
    w_guard <= b_guard;
    w_row <= b_y[11:2];
    w_major <= b_x_major ? {1'b0, b_x[10:2]} : b_y[11:2];
    w_minor <= b_x_major ? b_y[11:2] : {1'b0, b_x[10:2]};
    w_x_major <= b_x_major;
    w_neg_major <= b_neg_major;
    w_neg_minor <= b_neg_minor;
    w_slope <= b_slope;
    w_frac <= b_frac;
    w_base <= b_half_base;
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
    end else if (w_request) begin
      win_req_q <= 1'b1;
      win_row_q <= w_row;
      win_flush_q <= w_flush;
    end else if (win_ack) begin
      win_req_q <= 1'b0;
    end
  end

  // highest edge row of the frame, moved on as soon as the request is out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_any <= 1'b0;
      row_high <= 10'd0;
    end else if (w_request) begin
      row_any <= !w_flush;
      row_high <= w_flush ? 10'd0 : w_row;
    end
  end

  assign win_req = win_req_q;
  assign win_row = win_row_q;
  assign win_flush = win_flush_q;

  // step stage, two half-edges
  assign c_step = c_valid && d_ready;
  assign c_ready = !c_valid || (c_half && c_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_half <= 1'b0;
    end else if (c_load) begin
      c_valid <= 1'b1;
      c_half <= 1'b0;
    end else if (c_step) begin
      c_valid <= !c_half;
      c_half <= !c_half;
    end
  end

  rml_clock_gate u_c_gate (
    .clk         (clk),
    .enable      (c_load),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_major <= w_major;
    c_minor <= w_minor;
    c_x_major <= w_x_major;
    c_neg_major <= w_neg_major;
    c_neg_minor <= w_neg_minor;
    c_guard <= w_guard;
    c_slope <= w_slope;
    c_frac <= w_frac;
    c_base <= w_base;
  end

  // minor offsets of steps 8h to 8h + 9
  always_comb begin
    logic [11:0] product;
    logic [13:0] sum;
    c_start = c_half ? c_base : {6'd0, c_frac, 6'd32};
    for (int j = 0; j < SPAN; j++) begin
      product = 12'(j) * {3'd0, c_slope};
      sum = c_neg_minor ? c_start - {2'd0, product} : c_start + {2'd0, product};
      c_offset[j] = 6'(sum >> 8);
    end
  end

  // slot stage
  assign d_ready = !d_valid || d_advance;
  // Edges behind a request go on into the pool, but hold their guard votes
  // until win_ack: a vote to row e + 15 shares its slot with row e - 17.
  assign d_advance = d_valid && pool_space && !(win_req_q && d_guard);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else if (d_ready) begin
      d_valid <= c_valid;
    end
  end

  rml_clock_gate u_d_gate (
    .clk         (clk),
    .enable      (c_step),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_half <= c_half;
    d_offset <= c_offset;
    d_major <= c_major;
    d_minor <= c_minor;
    d_x_major <= c_x_major;
    d_neg_major <= c_neg_major;
    d_neg_minor <= c_neg_minor;
    d_guard <= c_guard;
  end

  // bins of the half's steps, with one step of context on each side
  always_comb begin
    logic [4:0]         step;
    logic signed [11:0] major;
    logic signed [11:0] minor;
    logic               counted;
    logic               in_image;
    logic               beyond;
    logic               owned;
    logic               guard_lo_hit;
    logic               guard_hi_hit;
    for (int j = 0; j < SPAN; j++) begin
      step = d_half ? 5'(j + HALF_STEPS) : 5'(j);
      counted = (step >= 5'd1) && (step <= 5'd16);
      major = d_neg_major ? $signed({2'd0, d_major}) - $signed({7'd0, step})
                          : $signed({2'd0, d_major}) + $signed({7'd0, step});
      minor = $signed({2'd0, d_minor}) + 12'($signed(d_offset[j]));
      step_col[j] = d_x_major ? major : minor;
      step_row[j] = d_x_major ? minor : major;

      // window rule: only a step 16 rows down is beyond the live rows
      beyond = d_x_major ? (d_offset[j][5:4] == 2'b01) : (!d_neg_major && step[4]);
      in_image = (step_col[j][11:9] == 3'd0) && (step_row[j][11:10] == 2'd0);
      owned = step_col[j][11:7] == {3'd0, part_id};
      guard_lo_hit = (part_id != 2'd0) && (step_col[j] == guard_lo_col);
      guard_hi_hit = (part_id != 2'd3) && (step_col[j] == guard_hi_col);
      step_own[j] = counted && in_image && !beyond && owned;
      step_guard_lo[j] = counted && in_image && !beyond && guard_lo_hit;
      step_guard_hi[j] = counted && in_image && !beyond && guard_hi_hit;
      step_drop[j] = counted && in_image && beyond && (owned || guard_lo_hit || guard_hi_hit);
    end

    // two owned steps in one 2 x 2 tile
    for (int j = 0; j < SPAN - 1; j++) begin
      logic same_major;
      logic same_minor;
      if (d_x_major) begin
        same_major = step_col[j][0] == d_neg_major;
        same_minor = (step_row[j][0] == step_row[j+1][0]) || (step_row[j][0] == d_neg_minor);
      end else begin
        same_major = step_row[j][0] == d_neg_major;
        same_minor = (step_col[j][0] == step_col[j+1][0]) || (step_col[j][0] == d_neg_minor);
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
      guard_lo <= (d_advance && !new_guard_hi) ? new_guard : '0;
      guard_hi <= (d_advance && new_guard_hi) ? new_guard : '0;
      drop_pulse <= d_advance && new_drop;
    end
  end

  // pool: a half-edge enters the first place that was empty
  for (genvar h = 0; h < HALVES; h++) begin : g_empty
    assign pool_empty[h] = !(|pool_valid[h]);
  end

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int h = 0; h < HALVES; h++) begin
      pool_insert[h] = 1'b0;
      if (pool_empty[h] && !taken) begin
        pool_insert[h] = d_advance && (|new_valid);
        taken = 1'b1;
      end
    end
  end

  assign pool_space = |pool_empty;
  assign drained = !c_valid && !d_valid && (&pool_empty);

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
