// Two-port macro pin sampler
`timescale 1ns/1ps
module rml_lockstep_sram_2p (
  input logic        clk,
  input logic        rd_en,
  input logic [7:0]  rd_addr,
  input logic        wr_en,
  input logic [7:0]  wr_addr,
  input logic [31:0] wr_data
);

  string scope;

  initial scope = $sformatf("%m");

  always @(posedge clk) begin
    if (rd_en)
      rml_lockstep_pkg::note(scope, $sformatf("port_a_read %h", rd_addr));
    if (wr_en)
      rml_lockstep_pkg::note(scope, $sformatf("write %h %h", wr_addr, wr_data));
  end

endmodule
