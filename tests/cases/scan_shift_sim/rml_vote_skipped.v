// Stitched partition whose chain 3 skips its first flop
module rml_vote (clk, rst_n, test_mode, scan_en, scan_in, scan_out, part_id, bc_valid, bc_flush, bc_data,
  bc_credit, cand_valid, cand_eof, cand_data, cand_credit, cfg_threshold, stat_dropped, stat_candidates);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input [1:0] part_id;
  input bc_valid;
  input bc_flush;
  input [31:0] bc_data;
  output bc_credit;
  output cand_valid;
  output cand_eof;
  output [27:0] cand_data;
  input cand_credit;
  input [7:0] cfg_threshold;
  output [15:0] stat_dropped;
  output [15:0] stat_candidates;

  wire clk_gated;
  wire reset_n;
  wire low;
  wire chain0_first;
  wire chain0_buffered;
  wire chain1_first;
  wire chain1_buffered;
  wire chain2_first;
  wire chain2_buffered;
  wire chain3_first;
  wire chain3_buffered;
  wire chain4_first;
  wire chain4_buffered;
  wire chain5_first;
  wire chain5_buffered;
  wire chain6_first;
  wire chain6_buffered;
  wire chain7_first;
  wire chain7_buffered;

  // Clock gate open in shift, reset bypassed in test mode
  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_slgcp_1 clock_gate (.GATE(low), .SCE(scan_en), .CLK(clk), .GCLK(clk_gated));
  sg13g2_mux2_1 reset_bypass (.A0(low), .A1(rst_n), .S(test_mode), .X(reset_n));

  sg13g2_sdfrbpq_1 chain0_reg0 (.D(bc_data[0]), .SCD(scan_in[0]), .SCE(scan_en), .CLK(clk_gated), .RESET_B(reset_n), .Q(chain0_first));
  sg13g2_buf_1 chain0_buffer (.A(chain0_first), .X(chain0_buffered));
  sg13g2_sdfrbp_1 chain0_reg1 (.D(bc_data[8]), .SCD(chain0_buffered), .SCE(scan_en), .CLK(clk_gated), .RESET_B(reset_n), .Q(scan_out[0]));
  sg13g2_sdfrbpq_1 chain1_reg0 (.D(bc_data[1]), .SCD(scan_in[1]), .SCE(scan_en), .CLK(clk), .RESET_B(reset_n), .Q(chain1_first));
  sg13g2_buf_1 chain1_buffer (.A(chain1_first), .X(chain1_buffered));
  sg13g2_sdfrbp_1 chain1_reg1 (.D(bc_data[9]), .SCD(chain1_buffered), .SCE(scan_en), .CLK(clk), .RESET_B(reset_n), .Q(scan_out[1]));
  sg13g2_sdfrbpq_1 chain2_reg0 (.D(bc_data[2]), .SCD(scan_in[2]), .SCE(scan_en), .CLK(clk), .RESET_B(reset_n), .Q(chain2_first));
  sg13g2_buf_1 chain2_buffer (.A(chain2_first), .X(chain2_buffered));
  sg13g2_sdfrbp_1 chain2_reg1 (.D(bc_data[10]), .SCD(chain2_buffered), .SCE(scan_en), .CLK(clk), .RESET_B(reset_n), .Q(scan_out[2]));
  sg13g2_sdfrbpq_1 chain3_reg0 (.D(bc_data[3]), .SCD(scan_in[3]), .SCE(scan_en), .CLK(clk), .RESET_B(reset_n), .Q(chain3_first));
  sg13g2_buf_1 chain3_buffer (.A(chain3_first), .X(chain3_buffered));
  sg13g2_sdfrbp_1 chain3_reg1 (.D(bc_data[11]), .SCD(scan_in[3]), .SCE(scan_en), .CLK(clk), .RESET_B(reset_n), .Q(scan_out[3]));
  sg13g2_sdfrbpq_1 chain4_reg0 (.D(bc_data[4]), .SCD(scan_in[4]), .SCE(scan_en), .CLK(clk), .RESET_B(reset_n), .Q(chain4_first));
  sg13g2_buf_1 chain4_buffer (.A(chain4_first), .X(chain4_buffered));
  sg13g2_sdfrbp_1 chain4_reg1 (.D(bc_data[12]), .SCD(chain4_buffered), .SCE(scan_en), .CLK(clk), .RESET_B(reset_n), .Q(scan_out[4]));
  sg13g2_sdfrbpq_1 chain5_reg0 (.D(bc_data[5]), .SCD(scan_in[5]), .SCE(scan_en), .CLK(clk), .RESET_B(reset_n), .Q(chain5_first));
  sg13g2_buf_1 chain5_buffer (.A(chain5_first), .X(chain5_buffered));
  sg13g2_sdfrbp_1 chain5_reg1 (.D(bc_data[13]), .SCD(chain5_buffered), .SCE(scan_en), .CLK(clk), .RESET_B(reset_n), .Q(scan_out[5]));
  sg13g2_sdfrbpq_1 chain6_reg0 (.D(bc_data[6]), .SCD(scan_in[6]), .SCE(scan_en), .CLK(clk), .RESET_B(reset_n), .Q(chain6_first));
  sg13g2_buf_1 chain6_buffer (.A(chain6_first), .X(chain6_buffered));
  sg13g2_sdfrbp_1 chain6_reg1 (.D(bc_data[14]), .SCD(chain6_buffered), .SCE(scan_en), .CLK(clk), .RESET_B(reset_n), .Q(scan_out[6]));
  sg13g2_sdfrbpq_1 chain7_reg0 (.D(bc_data[7]), .SCD(scan_in[7]), .SCE(scan_en), .CLK(clk), .RESET_B(reset_n), .Q(chain7_first));
  sg13g2_buf_1 chain7_buffer (.A(chain7_first), .X(chain7_buffered));
  sg13g2_sdfrbp_1 chain7_reg1 (.D(bc_data[15]), .SCD(chain7_buffered), .SCE(scan_en), .CLK(clk), .RESET_B(reset_n), .Q(scan_out[7]));

  assign bc_credit = 1'b0;
  assign cand_valid = 1'b0;
  assign cand_eof = 1'b0;
  assign cand_data = 28'd0;
  assign stat_dropped = 16'd0;
  assign stat_candidates = 16'd0;
endmodule
