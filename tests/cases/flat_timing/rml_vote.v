// Partition netlist of the flat timing tests
module rml_vote (clk, din, dout);
  input clk;
  input din;
  output dout;

  wire clk_leaf;
  wire clk_gated;
  wire tie;
  wire low;
  wire first_q;
  wire middle;

  sg13g2_buf_4 clock_buffer (.A(clk), .X(clk_leaf));
  sg13g2_slgcp_1 clock_gate (.GATE(tie), .SCE(low), .CLK(clk_leaf), .GCLK(clk_gated));
  sg13g2_tiehi reset_tie (.L_HI(tie));
  sg13g2_tielo enable_tie (.L_LO(low));
  sg13g2_dfrbpq_1 first_reg (.D(din), .CLK(clk_leaf), .RESET_B(tie), .Q(first_q));
  sg13g2_buf_1 middle_buffer (.A(first_q), .X(middle));
  sg13g2_dfrbpq_1 last_reg (.D(middle), .CLK(clk_gated), .RESET_B(tie), .Q(dout));
endmodule
