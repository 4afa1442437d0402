// Gradient normalizer

module rml_normalize (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_flush,
  input  logic [47:0] in_data,
  output logic        in_ready,
  output logic        zero_dropped,
  output logic        out_valid,
  output logic        out_flush,
  output logic [10:0] out_x,
  output logic [11:0] out_y,
  output logic [6:0]  out_direction,
  output logic        out_polarity,
  input  logic        out_ready
);

  import rml_tables_pkg::*;

  // Stage 1 folds the vector and runs iteration 0, stages 2 to 6 run two
  // iterations each, and stage 7 runs iteration 11 and unfolds the angle.
  // A flush token passes through the stages in its place between the edges.
  localparam int STAGES = 7;
  localparam int ITERATIONS = 12;

  typedef struct packed {
    logic        flush;
    logic [10:0] x;
    logic [11:0] y;
    logic        polarity;
    logic        x_negative;
    logic        y_negative;
    logic        swap;
  } side_t;

  typedef struct packed {
    logic [17:0] x;
    logic [17:0] y;
    logic [15:0] z;
  } vector_t;

  logic [STAGES:1]   valid;
  logic [STAGES+1:1] ready;
  logic [STAGES:1]   stage_in_valid;
  logic [STAGES:1]   load;
  logic [STAGES:1]   stage_clk;

  side_t   side [1:STAGES-1];
  vector_t vector [1:STAGES-1];
  vector_t rotated [2:STAGES];

  logic signed [11:0] grad_x;
  logic signed [11:0] grad_y;
  logic               polarity;
  logic               zero;
  logic [11:0]        abs_x;
  logic [11:0]        abs_y;
  logic [12:0]        sum_ab;
  logic [12:0]        diff_ab;
  logic [12:0]        diff_ba;
  logic [12:0]        min_minus_max;
  side_t              fold_side;
  vector_t            fold_vector;

  logic        unfold_negate;
  logic [15:0] unfold_offset;
  logic [15:0] rounded;
  logic [8:0]  unused_rounded;

  // one vectoring step
  function automatic vector_t rotate(input vector_t value, input int shift);
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic [15:0]        angle;
    vector_t            result;

    x = value.x;
    y = value.y;
    angle = cordic_angle(shift[3:0]);
    if (!y[17]) begin
      result.x = x + (y >>> shift);
      result.y = y - (x >>> shift);
      result.z = value.z + angle;
    end else begin
      result.x = x - (y >>> shift);
      result.y = y + (x >>> shift);
      result.z = value.z - angle;
    end
    return result;
  endfunction

  // fold into the first octant
  assign grad_x = in_data[34:23];
  assign grad_y = in_data[46:35];
  assign polarity = in_data[47];
  assign zero = ~in_flush & (grad_x == 12'sd0) & (grad_y == 12'sd0);
  assign abs_x = grad_x[11] ? 12'd0 - grad_x : grad_x;
  assign abs_y = grad_y[11] ? 12'd0 - grad_y : grad_y;
  assign sum_ab = {1'b0, abs_x} + {1'b0, abs_y};
  assign diff_ab = {1'b0, abs_x} - {1'b0, abs_y};
  assign diff_ba = {1'b0, abs_y} - {1'b0, abs_x};
  assign min_minus_max = diff_ab[12] ? diff_ab : diff_ba;

  assign fold_side.flush = in_flush;
  assign fold_side.x = in_data[10:0];
  assign fold_side.y = in_data[22:11];
  assign fold_side.polarity = polarity;
  assign fold_side.x_negative = polarity ? grad_x[11] : ~grad_x[11] & (grad_x != 12'sd0);
  assign fold_side.y_negative = polarity ? grad_y[11] : ~grad_y[11] & (grad_y != 12'sd0);
  assign fold_side.swap = diff_ab[12];

  // iteration 0 always rotates clockwise, since Y starts at zero or above
  assign fold_vector.x = {2'b00, sum_ab, 3'b000};
  assign fold_vector.y = {{2{min_minus_max[12]}}, min_minus_max, 3'b000};
  assign fold_vector.z = cordic_angle(4'd0);

  // vectoring iterations 1 to 11, two to a stage
  for (genvar stage = 2; stage <= STAGES; stage++) begin : g_iteration
    localparam int FIRST = 2 * stage - 3;
    vector_t first;

    assign first = rotate(vector[stage-1], FIRST);

    if (FIRST + 1 < ITERATIONS) begin : g_second
      assign rotated[stage] = rotate(first, FIRST + 1);
    end else begin : g_last
      assign rotated[stage] = first;
    end
  end

  // unfold octant and quadrant, then round to 1/128 of a turn
  assign unfold_negate = side[STAGES-1].swap ^ side[STAGES-1].x_negative ^ side[STAGES-1].y_negative;
  assign unfold_offset[15] = side[STAGES-1].swap ? side[STAGES-1].y_negative : side[STAGES-1].x_negative;
  assign unfold_offset[14] = side[STAGES-1].swap;
  assign unfold_offset[13:9] = 5'd0;
  assign unfold_offset[8] = 1'b1;
  assign unfold_offset[7:1] = 7'd0;
  assign unfold_offset[0] = unfold_negate;
  assign rounded = (rotated[STAGES].z ^ {16{unfold_negate}}) + unfold_offset;
  assign unused_rounded = rounded[8:0];

  // pipeline control
  assign ready[STAGES+1] = out_ready;
  assign stage_in_valid[1] = in_valid & ~zero;
  assign in_ready = zero | ready[1];

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_control
    if (stage > 1) begin : g_chain
      assign stage_in_valid[stage] = valid[stage-1];
    end
    assign ready[stage] = ~valid[stage] | ready[stage+1];
    assign load[stage] = ready[stage] & stage_in_valid[stage];

    rml_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      zero_dropped <= 1'b0;
    end else begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        if (ready[stage]) begin
          valid[stage] <= stage_in_valid[stage];
        end
      end
      zero_dropped <= in_valid & zero;
    end
  end

  // stage registers
  for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
    side_t   side_q;
    vector_t vector_q;

    if (stage == 1) begin : g_fold
      always_ff @(posedge stage_clk[stage]) begin
        side_q <= fold_side;
        vector_q <= fold_vector;
      end
    end else begin : g_rotate
      always_ff @(posedge stage_clk[stage]) begin
        side_q <= side[stage-1];
        vector_q <= rotated[stage];
      end
    end

    assign side[stage] = side_q;
    assign vector[stage] = vector_q;
  end

  always_ff @(posedge stage_clk[STAGES]) begin
    out_flush <= side[STAGES-1].flush;
    out_x <= side[STAGES-1].x;
    out_y <= side[STAGES-1].y;
    out_polarity <= side[STAGES-1].polarity;
    out_direction <= rounded[15:9];
  end

  assign out_valid = valid[STAGES];

endmodule
