// Collector distance lane

module rml_collect_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [30:0] in_record,
  input  logic [10:0] center_x,
  input  logic [11:0] center_y,
  input  logic [3:0]  dist_tol,
  output logic        hit,
  output logic        hit_polarity,
  output logic [4:0]  hit_bin
);

  import rml_tables_pkg::*;

  logic               valid_a;
  logic               near_a;
  logic signed [7:0]  offset_x;
  logic signed [7:0]  offset_y;
  logic signed [8:0]  unit_x_a;
  logic signed [8:0]  unit_y_a;
  logic               polarity_a;

  logic               valid_b;
  logic signed [16:0] along;
  logic signed [16:0] perp;
  logic               polarity_b;

  logic [11:0]        full_x;
  logic [12:0]        full_y;
  logic               near;
  logic signed [16:0] along_sum;
  logic signed [16:0] perp_sum;
  logic signed [16:0] tolerance;
  logic               supports;
  logic [7:0]         unused_along;

  // offset to the centre and unit vector of the direction
  assign full_x = {1'b0, center_x} - {1'b0, in_record[10:0]};
  assign full_y = {1'b0, center_y} - {1'b0, in_record[22:11]};

  // A supporting record lies within 66 pixels of the centre, because
  // along^2 + perp^2 = |v|^2 |u|^2 and every unit vector of the table has
  // |u|^2 of at least 16,253. So the products need only 8-bit offsets, and
  // a record outside that window never supports.
  assign near = ((full_x[11:7] == 5'b00000) | (full_x[11:7] == 5'b11111))
              & ((full_y[12:7] == 6'b000000) | (full_y[12:7] == 6'b111111));

  always_ff @(posedge clk) begin
    near_a <= near;
    offset_x <= full_x[7:0];
    offset_y <= full_y[7:0];
    unit_x_a <= unit_x(in_record[29:23]);
    unit_y_a <= unit_y(in_record[29:23]);
    polarity_a <= in_record[30];
  end

  // distance along the gradient line and across it
  assign along_sum = offset_x * unit_x_a + offset_y * unit_y_a;
  assign perp_sum = offset_x * unit_y_a - offset_y * unit_x_a;

  always_ff @(posedge clk) begin
    along <= along_sum;
    perp <= perp_sum;
    polarity_b <= polarity_a;
  end

  // support test and radial bin
  assign tolerance = {6'd0, dist_tol, 7'd0};
  assign supports = (perp <= tolerance) & (perp >= -tolerance) & (along[16:13] == 4'd0);
  assign unused_along = along[7:0];

  always_ff @(posedge clk) begin
    hit_polarity <= polarity_b;
    hit_bin <= along[12:8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      hit <= 1'b0;
    end else begin
      valid_a <= in_valid;
      valid_b <= valid_a & near_a;
      hit <= valid_b & supports;
    end
  end

endmodule
