// Top netlist of the flat timing tests, with four copies of the partition
module poulton_rml (clk, din, dout);
  input clk;
  input din;
  output dout;

  wire clk_trunk;
  wire tie;
  wire low;
  wire first_q;
  wire link01;
  wire link12;
  wire link23;
  wire link3;
  wire clk_read;
  wire [63:0] store_dout;
  wire read_buffered;

  sg13g2_buf_8 clock_buffer (.A(clk), .X(clk_trunk));
  sg13g2_tiehi reset_tie (.L_HI(tie));
  sg13g2_tielo store_tie (.L_LO(low));
  sg13g2_dfrbpq_1 first_reg (.D(din), .CLK(clk_trunk), .RESET_B(tie), .Q(first_q));
  rml_vote u_vote0 (.clk(clk_trunk), .din(first_q), .dout(link01));
  rml_vote u_vote1 (.clk(clk_trunk), .din(link01), .dout(link12));
  rml_vote u_vote2 (.clk(clk_trunk), .din(link12), .dout(link23));
  rml_vote u_vote3 (.clk(clk_trunk), .din(link23), .dout(link3));
  sg13g2_dfrbpq_1 last_reg (.D(link3), .CLK(clk_trunk), .RESET_B(tie), .Q(dout));
  RM_IHPSG13_1P_512x64_c2_bm_bist store (.A_CLK(clk_trunk), .A_MEN(low), .A_WEN(low), .A_REN(low), .A_DLY(tie), .A_DOUT(store_dout));

  // Read registers clocked behind one more buffer than the store
  sg13g2_buf_2 read_clock_buffer (.A(clk_trunk), .X(clk_read));
  sg13g2_dfrbpq_1 direct_read_reg (.D(store_dout[0]), .CLK(clk_read), .RESET_B(tie), .Q());
  sg13g2_buf_1 read_buffer (.A(store_dout[63]), .X(read_buffered));
  sg13g2_dfrbpq_1 buffered_read_reg (.D(read_buffered), .CLK(clk_read), .RESET_B(tie), .Q());
endmodule
