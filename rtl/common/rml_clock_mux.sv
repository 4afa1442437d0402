// Clock multiplexer

module rml_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // Use a plain mux2 cell, kept by name, because the kit has no clock mux.
  sg13g2_mux2_1 u_cell (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk_out)
  );

endmodule
