// Ring decoder

module rml_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [27:0] candidate,
  input  logic [11:0] support,
  input  logic [7:0]  ring_min,
  input  logic [3:0]  min_rings,
  input  logic [4:0]  code_split,
  output logic [4:0]  read_bin,
  input  logic [7:0]  count0,
  input  logic [7:0]  count1,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,
  output logic        checked,
  output logic        rejected,
  output logic        done
);

  typedef enum logic [1:0] {
    IDLE,
    WALK,
    FINISH,
    EMIT
  } state_t;

  state_t      state;
  logic [27:0] candidate_q;
  logic [11:0] support_q;
  logic [7:0]  ring_min_q;
  logic [3:0]  min_rings_q;
  logic [4:0]  code_split_q;
  logic [4:0]  bin;
  logic [3:0]  rings;
  logic        in_run;
  logic        run_polarity;
  logic        last_polarity;
  logic [4:0]  last_radius;
  logic        inner_polarity;
  logic [4:0]  inner_radius;
  logic [7:0]  code;
  logic        error;

  logic        active;
  logic        polarity;
  logic        boundary;
  logic [4:0]  gap;
  logic [2:0]  code_index;

  // one radial bin a cycle, from the centre outwards
  assign read_bin = bin;
  assign active = (count0 >= ring_min_q) | (count1 >= ring_min_q);
  assign polarity = count1 > count0;
  assign boundary = active & (~in_run | (polarity != run_polarity));
  assign gap = bin - last_radius;
  assign code_index = 3'(rings - 4'd1);

  always_ff @(posedge clk) begin
    if (start) begin
      candidate_q <= candidate;
      support_q <= support;
      ring_min_q <= ring_min;
      min_rings_q <= min_rings;
      code_split_q <= code_split;
      bin <= 5'd0;
      rings <= 4'd0;
      in_run <= 1'b0;
      run_polarity <= 1'b0;
      last_polarity <= 1'b0;
      last_radius <= 5'd0;
      inner_polarity <= 1'b0;
      inner_radius <= 5'd0;
      code <= 8'd0;
      error <= 1'b0;
    end else if (state == WALK) begin
      bin <= bin + 5'd1;
      in_run <= active;
      run_polarity <= polarity;
      if (boundary) begin
        if (rings != 4'd0 && polarity == last_polarity) begin
          error <= 1'b1;
        end
        if (rings != 4'd0 && rings <= 4'd8) begin
          code[code_index] <= gap > code_split_q;
        end
        if (rings == 4'd0) begin
          inner_polarity <= polarity;
          inner_radius <= bin;
        end
        if (rings != 4'd15) begin
          rings <= rings + 4'd1;
        end
        last_polarity <= polarity;
        last_radius <= bin;
      end
    end
  end

  // walk, then emit a record or count a rejection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      checked <= 1'b0;
      rejected <= 1'b0;
      done <= 1'b0;
    end else begin
      checked <= 1'b0;
      rejected <= 1'b0;
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= WALK;
          end
        end
        WALK: begin
          if (bin == 5'd31) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (!error && rings >= min_rings_q) begin
            state <= EMIT;
          end else begin
            state <= IDLE;
            checked <= 1'b1;
            rejected <= 1'b1;
            done <= 1'b1;
          end
        end
        EMIT: begin
          if (out_ready) begin
            state <= IDLE;
            checked <= 1'b1;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign out_valid = state == EMIT;
  assign out_data = {6'd0, inner_radius, inner_polarity, candidate_q[27], support_q, code, rings,
                     candidate_q[26:19], candidate_q[18:9], candidate_q[8:0]};

endmodule
