// Radial histogram

module rml_histogram #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic [LANES-1:0]      hit,
  input  logic [LANES-1:0]      hit_polarity,
  input  logic [LANES-1:0][4:0] hit_bin,
  input  logic [4:0]            read_bin,
  output logic [7:0]            count0,
  output logic [7:0]            count1
);

  localparam int BINS = 32;
  localparam int GROUP = 8;

  logic [1:0][BINS-1:0][7:0] count;
  logic [1:0][BINS/GROUP-1:0] group_enable;
  logic [1:0][BINS/GROUP-1:0] group_clk;

  // counts are gated in groups of eight bins
  always_comb begin
    for (int polarity = 0; polarity < 2; polarity++) begin
      for (int group = 0; group < BINS / GROUP; group++) begin
        group_enable[polarity][group] = clear;
        for (int lane = 0; lane < LANES; lane++) begin
          if (hit[lane] && hit_polarity[lane] == polarity[0] && hit_bin[lane][4:3] == group[1:0]) begin
            group_enable[polarity][group] = 1'b1;
          end
        end
      end
    end
  end

  for (genvar polarity = 0; polarity < 2; polarity++) begin : g_polarity
    localparam logic POLARITY = polarity == 1;

    for (genvar group = 0; group < BINS / GROUP; group++) begin : g_group
      rml_clock_gate u_gate (
        .clk         (clk),
        .enable      (group_enable[polarity][group]),
        .test_enable (scan_en),
        .gated_clk   (group_clk[polarity][group])
      );

      for (genvar offset = 0; offset < GROUP; offset++) begin : g_bin
        localparam int BIN = GROUP * group + offset;
        logic [7:0] count_q;
        logic [3:0] increment;
        logic [8:0] sum;

        // one step for each lane that hits this bin
        always_comb begin
          increment = 4'd0;
          for (int lane = 0; lane < LANES; lane++) begin
            if (hit[lane] && hit_polarity[lane] == POLARITY && hit_bin[lane] == BIN[4:0]) begin
              increment = increment + 4'd1;
            end
          end
        end

        assign sum = {1'b0, count_q} + {5'd0, increment};

        always_ff @(posedge group_clk[polarity][group]) begin
          if (clear) begin
            count_q <= 8'd0;
          end else if (sum[8]) begin
            count_q <= 8'd255;
          end else begin
            count_q <= sum[7:0];
          end
        end

        assign count[polarity][BIN] = count_q;
      end
    end
  end

  assign count0 = count[0][read_bin];
  assign count1 = count[1][read_bin];

endmodule
