// Scan shift through every chain
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 40.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  logic [31:0] prdata;
  logic [63:0] mark_data;
  logic edge_ready;
  logic mark_valid;
  logic pready;
  logic pslverr;

  poulton_rml dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .edge_valid (1'b0),
    .edge_ready (edge_ready),
    .edge_data  (48'd0),
    .mark_valid (mark_valid),
    .mark_ready (1'b1),
    .mark_data  (mark_data),
    .pclk       (1'b0),
    .presetn    (1'b1),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .paddr      (12'd0),
    .pwdata     (32'd0),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  logic bc_credit;
  logic cand_valid;
  logic cand_eof;
  logic [27:0] cand_data;
  logic [15:0] stat_dropped;
  logic [15:0] stat_candidates;

  rml_vote dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .part_id         (2'd0),
    .bc_valid        (1'b0),
    .bc_flush        (1'b0),
    .bc_data         (32'd0),
    .bc_credit       (bc_credit),
    .cand_valid      (cand_valid),
    .cand_eof        (cand_eof),
    .cand_data       (cand_data),
    .cand_credit     (1'b0),
    .cfg_threshold   (8'd0),
    .stat_dropped    (stat_dropped),
    .stat_candidates (stat_candidates)
  );
`endif

  // Shift for longer than the longest chain can be, with a random pattern on each input
  int cycles;
  bit shifted_in [CHAINS][];
  bit shifted_out [CHAINS][];
  int lengths [CHAINS];

  initial begin
    int unsigned state [CHAINS];
    int total;
    bit same;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FAIL: no +cycles");
      $finish;
    end
    foreach (state[chain]) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
      shifted_in[chain] = new[cycles];
      shifted_out[chain] = new[cycles];
    end

    // Drive each input at the falling edge and read each output there
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 2) clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][0];
        shifted_in[chain][cycle] = state[chain][0];
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        shifted_out[chain][cycle] = scan_out[chain];
      #(PERIOD / 2 - 1) clk = 1'b1;
      if (cycle % 1000 == 999)
        $display("SCAN %0d of %0d cycles shifted", cycle + 1, cycles);
    end

    // Each output must repeat its input exactly one chain length later
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = -1;
      for (int delay = 0; delay + 64 <= cycles && lengths[chain] < 0; delay++) begin
        same = 1'b1;
        for (int cycle = delay; cycle < cycles && same; cycle++)
          same = shifted_out[chain][cycle] == shifted_in[chain][cycle - delay];
        if (same)
          lengths[chain] = delay;
      end
      if (lengths[chain] > 0)
        $display("SCAN chain %0d length %0d", chain, lengths[chain]);
      else if (lengths[chain] == 0)
        $display("SCAN chain %0d passes its input through without a flop", chain);
      else
        $display("SCAN chain %0d does not repeat its input within %0d cycles", chain, cycles - 64);
      total += lengths[chain];
    end
    $display("SCAN lengths total %0d", total);
    $finish;
  end

endmodule
