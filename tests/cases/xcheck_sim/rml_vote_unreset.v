// Partition with a candidate valid that no reset reaches
module rml_vote (
  input         clk,
  input         rst_n,
  input         test_mode,
  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out,
  input  [1:0]  part_id,
  input         bc_valid,
  input         bc_flush,
  input  [31:0] bc_data,
  output reg    bc_credit,
  output        cand_valid,
  output        cand_eof,
  output [27:0] cand_data,
  input         cand_credit,
  input  [7:0]  cfg_threshold,
  output [15:0] stat_dropped,
  output [15:0] stat_candidates
);

  reg [3:0] credits;
  reg       pending;

  // Return eight credits after reset and one for each message
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      credits <= 4'd0;
      bc_credit <= 1'b0;
    end else begin
      bc_credit <= credits < 4'd8 || bc_valid;
      if (credits < 4'd8)
        credits <= credits + 4'd1;
    end

  // Hold the message flag without a reset
  always @(posedge clk)
    pending <= pending | bc_valid;

  assign cand_valid = pending;
  assign cand_eof = pending;
  assign cand_data = 28'd0;
  assign scan_out = scan_in;
  assign stat_dropped = 16'd0;
  assign stat_candidates = 16'd0;

endmodule
