// Top lockstep trace
`timescale 1ns/1ps
module poulton_rml_lockstep (
  input logic        clk,
  input logic        rst_n,
  input logic        presetn,
  input logic        edge_ready,
  input logic        mark_valid,
  input logic [63:0] mark_data,
  input logic [31:0] prdata,
  input logic        pready,
  input logic        pslverr,
  input logic [7:0]  scan_out
);

  bit core_reset_seen = 1'b0;
  bit apb_reset_seen = 1'b0;

  initial rml_lockstep_pkg::open();

  // The APB outputs are sampled on clk too, so that a change on pclk shows in the next clk cycle
  always @(posedge clk)
    rml_lockstep_pkg::note("ports", $sformatf("edge_ready %b mark %b %h apb %h %b %b scan_out %h",
                                              edge_ready, mark_valid, mark_data,
                                              prdata, pready, pslverr, scan_out));

  // Start once both resets have been low and both are high again
  always @(negedge clk) begin
    rml_lockstep_pkg::flush();
    if (!rst_n)
      core_reset_seen = 1'b1;
    if (!presetn)
      apb_reset_seen = 1'b1;
    if (core_reset_seen && apb_reset_seen && rst_n && presetn)
      rml_lockstep_pkg::tracing = 1'b1;
  end

  final rml_lockstep_pkg::close();

endmodule

bind poulton_rml poulton_rml_lockstep u_lockstep (
  .clk        (clk),
  .rst_n      (rst_n),
  .presetn    (presetn),
  .edge_ready (edge_ready),
  .mark_valid (mark_valid),
  .mark_data  (mark_data),
  .prdata     (prdata),
  .pready     (pready),
  .pslverr    (pslverr),
  .scan_out   (scan_out)
);

bind rml_sram_2p rml_lockstep_sram_2p u_lockstep (
  .clk     (clk),
  .rd_en   (rd_en),
  .rd_addr (rd_addr),
  .wr_en   (wr_en),
  .wr_addr (wr_addr),
  .wr_data (wr_data)
);

bind rml_sram_1p rml_lockstep_sram_1p u_lockstep (
  .clk     (clk),
  .enable  (enable),
  .write   (write),
  .addr    (addr),
  .wr_data (wr_data),
  .wr_mask (wr_mask)
);

bind rml_bank rml_lockstep_bank u_lockstep_bank (
  .clk          (clk),
  .rst_n        (rst_n),
  .pop          (pop),
  .s2_valid     (s2_valid),
  .s2_take_read (s2_take_read),
  .rd_valid     (rd_valid),
  .rd_addr      (rd_addr),
  .rd_word      (rd_word)
);
