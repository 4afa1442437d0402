// Partition lockstep trace
`timescale 1ns/1ps
module rml_vote_lockstep (
  input logic        clk,
  input logic        rst_n,
  input logic [7:0]  scan_out,
  input logic        bc_credit,
  input logic        cand_valid,
  input logic        cand_eof,
  input logic [27:0] cand_data,
  input logic [15:0] stat_dropped,
  input logic [15:0] stat_candidates
);

  bit reset_seen = 1'b0;

  initial rml_lockstep_pkg::open();

  always @(posedge clk)
    rml_lockstep_pkg::note("ports", $sformatf("bc_credit %b cand %b %b %h stat %h %h scan_out %h",
                                              bc_credit, cand_valid, cand_eof, cand_data,
                                              stat_dropped, stat_candidates, scan_out));

  // Start at the first clock after rst_n has been low and is high again
  always @(negedge clk) begin
    rml_lockstep_pkg::flush();
    if (!rst_n)
      reset_seen = 1'b1;
    else if (reset_seen)
      rml_lockstep_pkg::tracing = 1'b1;
  end

  final rml_lockstep_pkg::close();

endmodule

bind rml_vote rml_vote_lockstep u_lockstep (
  .clk             (clk),
  .rst_n           (rst_n),
  .scan_out        (scan_out),
  .bc_credit       (bc_credit),
  .cand_valid      (cand_valid),
  .cand_eof        (cand_eof),
  .cand_data       (cand_data),
  .stat_dropped    (stat_dropped),
  .stat_candidates (stat_candidates)
);

bind rml_sram_2p rml_lockstep_sram_2p u_lockstep (
  .clk     (clk),
  .rd_en   (rd_en),
  .rd_addr (rd_addr),
  .wr_en   (wr_en),
  .wr_addr (wr_addr),
  .wr_data (wr_data)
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
