// Bank on the withdrawn macro

module accumulator_bank (
  input  wire        clk,
  input  wire  [8:0] addr,
  output wire [31:0] data
);

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK  (clk),
    .A_ADDR (addr),
    .A_DOUT (data)
  );

endmodule
