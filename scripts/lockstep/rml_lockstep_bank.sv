// Bank select and return sampler
`timescale 1ns/1ps
module rml_lockstep_bank (
  input logic        clk,
  input logic        rst_n,
  input logic        pop,
  input logic        s2_valid,
  input logic        s2_take_read,
  input logic        rd_valid,
  input logic [7:0]  rd_addr,
  input logic [31:0] rd_word
);

  string scope;
  logic  popped1 = 1'b0;
  logic  popped2 = 1'b0;
  bit    announced = 1'b0;

  initial scope = $sformatf("%m");

  // Note the bank once, then the entries whose select takes the macro's word,
  // each returned word and the reset
  always @(posedge clk) begin
    if (rml_lockstep_pkg::tracing && !announced) begin
      rml_lockstep_pkg::note(scope, "bank");
      announced = 1'b1;
    end
    if (!rst_n)
      rml_lockstep_pkg::note(scope, "reset");
    if (s2_valid && s2_take_read && popped2)
      rml_lockstep_pkg::note(scope, "macro_word");
    if (rd_valid)
      rml_lockstep_pkg::note(scope, $sformatf("return %h %h", rd_addr, rd_word));
    popped1 <= pop;
    popped2 <= popped1;
  end

endmodule
