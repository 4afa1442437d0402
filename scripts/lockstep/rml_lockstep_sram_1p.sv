// Single-port macro pin sampler
`timescale 1ns/1ps
module rml_lockstep_sram_1p (
  input logic        clk,
  input logic        enable,
  input logic        write,
  input logic [8:0]  addr,
  input logic [63:0] wr_data,
  input logic [63:0] wr_mask
);

  string scope;

  initial scope = $sformatf("%m");

  // Sample the data and mask on writes only, because a read ignores them
  always @(posedge clk) begin
    if (enable && write)
      rml_lockstep_pkg::note(scope, $sformatf("write %h %h %h", addr, wr_data, wr_mask));
    else if (enable)
      rml_lockstep_pkg::note(scope, $sformatf("read %h", addr));
  end

endmodule
