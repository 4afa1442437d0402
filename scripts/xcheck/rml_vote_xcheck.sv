// Partition reset check in four states
`timescale 1ns/1ps
module rml_vote_xcheck;

  localparam realtime PERIOD = 8.474;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;
  localparam int CREDITS = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [1:0]  part_id = 2'd1;
  logic        bc_valid = 1'b0;
  logic        bc_flush = 1'b0;
  logic [31:0] bc_data = '0;
  logic        bc_credit;
  logic        cand_valid;
  logic        cand_eof;
  logic [27:0] cand_data;
  logic        cand_credit = 1'b0;
  logic [7:0]  cfg_threshold = 8'd24;
  logic [15:0] stat_dropped;
  logic [15:0] stat_candidates;

  rml_vote dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .part_id         (part_id),
    .bc_valid        (bc_valid),
    .bc_flush        (bc_flush),
    .bc_data         (bc_data),
    .bc_credit       (bc_credit),
    .cand_valid      (cand_valid),
    .cand_eof        (cand_eof),
    .cand_data       (cand_data),
    .cand_credit     (cand_credit),
    .cfg_threshold   (cfg_threshold),
    .stat_dropped    (stat_dropped),
    .stat_candidates (stat_candidates)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Control outputs, checked at every edge once reset has taken hold
  localparam int OUTPUTS = 3;
  string names [OUTPUTS] = '{"bc_credit", "cand_valid", "cand_eof"};
  logic [OUTPUTS-1:0] control;
  assign control = {cand_eof, cand_valid, bc_credit};

  bit checking = 1'b0;
  int checked = 0;
  int unknown = 0;
  int first_unknown [OUTPUTS];

  initial
    foreach (first_unknown[index])
      first_unknown[index] = -1;

  always @(posedge clk)
    if (checking) begin
      checked++;
      for (int index = 0; index < OUTPUTS; index++)
        if ($isunknown(control[index])) begin
          unknown++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = checked;
            $display("XCHECK rml_vote: %s unknown at cycle %0d (%0t)", names[index], checked, $time);
          end
        end
    end

  // Return a candidate credit a few cycles after each message
  int messages = 0;
  int end_of_frames = 0;
  always @(posedge clk)
    if (checking && cand_valid === 1'b1) begin
      messages++;
      end_of_frames += (cand_eof === 1'b1);
      fork
        begin
          repeat (3) @(posedge clk);
          cand_credit <= 1'b1;
          @(posedge clk);
          cand_credit <= 1'b0;
        end
      join_none
    end

  int credits = 0;
  always @(posedge clk)
    if (checking && bc_credit === 1'b1)
      credits++;

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Assert reset for its minimum length and more
    #1 rst_n = 1'b0;
    repeat (2) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    $display("XCHECK rml_vote: reset released at %0t", $time);

    // Wait for the credits of the clear sweep, then send one flush
    repeat (400) begin
      @(posedge clk);
      if (credits >= CREDITS)
        break;
    end
    $display("XCHECK rml_vote: %0d broadcast credits after release, at %0t", credits, $time);
    if (credits > 0) begin
      bc_valid <= 1'b1;
      bc_flush <= 1'b1;
      @(posedge clk);
      bc_valid <= 1'b0;
      bc_flush <= 1'b0;
      $display("XCHECK rml_vote: flush sent at %0t", $time);
    end
    repeat (RUN_CYCLES) @(posedge clk);

    $display("XCHECK rml_vote: %0d cycles, %0d credits, %0d candidate messages, %0d end-of-frame",
             checked, credits, messages, end_of_frames);
    if (unknown > 0)
      $display("XCHECK FAIL rml_vote: %0d unknown control outputs in %0d cycles", unknown, checked);
    else if (credits != CREDITS + 1 || end_of_frames != 1)
      $display("XCHECK FAIL rml_vote: expected %0d credits and one end-of-frame", CREDITS + 1);
    else
      $display("XCHECK PASS rml_vote: no control output unknown in %0d cycles", checked);
    if (unknown > 0 || credits != CREDITS + 1 || end_of_frames != 1)
      $error("the four-state check failed");
    $finish;
  end

endmodule
