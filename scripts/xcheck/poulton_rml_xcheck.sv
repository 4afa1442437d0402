// Top reset check in four states
`timescale 1ns/1ps
module poulton_rml_xcheck;

  localparam realtime PERIOD = 8.474;
  localparam realtime APB_PERIOD = 20.0;
  localparam int RESET_CYCLES = 16;
  localparam int READY_LIMIT = 1000;
  localparam int RUN_CYCLES = 600;
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_ID = 12'h0FC;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        edge_valid = 1'b0;
  logic        edge_ready;
  logic [47:0] edge_data = '0;
  logic        mark_valid;
  logic        mark_ready = 1'b1;
  logic [63:0] mark_data;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  poulton_rml dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .edge_valid (edge_valid),
    .edge_ready (edge_ready),
    .edge_data  (edge_data),
    .mark_valid (mark_valid),
    .mark_ready (mark_ready),
    .mark_data  (mark_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  // Control outputs of the top and of each partition, checked at every core edge
  localparam int OUTPUTS = 16;
  string names [OUTPUTS] = '{"edge_ready", "mark_valid", "pready", "pslverr",
                             "u_vote0.bc_credit", "u_vote0.cand_valid", "u_vote0.cand_eof",
                             "u_vote1.bc_credit", "u_vote1.cand_valid", "u_vote1.cand_eof",
                             "u_vote2.bc_credit", "u_vote2.cand_valid", "u_vote2.cand_eof",
                             "u_vote3.bc_credit", "u_vote3.cand_valid", "u_vote3.cand_eof"};
  logic [OUTPUTS-1:0] control;
  assign control = {dut.u_vote3.cand_eof, dut.u_vote3.cand_valid, dut.u_vote3.bc_credit,
                    dut.u_vote2.cand_eof, dut.u_vote2.cand_valid, dut.u_vote2.bc_credit,
                    dut.u_vote1.cand_eof, dut.u_vote1.cand_valid, dut.u_vote1.bc_credit,
                    dut.u_vote0.cand_eof, dut.u_vote0.cand_valid, dut.u_vote0.bc_credit,
                    pslverr, pready, mark_valid, edge_ready};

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
            $display("XCHECK poulton_rml: %s unknown at cycle %0d (%0t)", names[index], checked, $time);
          end
        end
    end

  // One APB access, with the number of pclk cycles it took
  int apb_cycles;
  logic apb_error;
  bit apb_ok;
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    psel <= 1'b1;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    apb_cycles = 0;
    do begin
      @(posedge pclk);
      apb_cycles++;
    end while (pready !== 1'b1 && apb_cycles < 100);
    apb_error = pslverr;
    apb_ok = (pready === 1'b1);
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
  endtask

  int ready_cycle = -1;
  bit apb_done;
  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Assert both resets for their minimum lengths and more
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (2) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    presetn <= 1'b1;
    $display("XCHECK poulton_rml: resets released at %0t", $time);

    // Wait for the partitions' clear sweeps to raise edge_ready
    for (int cycle = 0; cycle < READY_LIMIT; cycle++) begin
      @(posedge clk);
      if (edge_ready === 1'b1) begin
        ready_cycle = cycle;
        break;
      end
    end
    $display("XCHECK poulton_rml: edge_ready high %0d cycles after release", ready_cycle);

    // Read the identity register, then write a flush
    apb(1'b0, ADDR_ID, '0);
    apb_done = apb_ok;
    $display("XCHECK poulton_rml: ID read as %h in %0d pclk cycles, pslverr %b", prdata, apb_cycles, apb_error);
    apb(1'b1, ADDR_CTRL, 32'd1);
    $display("XCHECK poulton_rml: flush written in %0d pclk cycles, pslverr %b", apb_cycles, apb_error);
    apb_done &= apb_ok;
    repeat (RUN_CYCLES) @(posedge clk);

    $display("XCHECK poulton_rml: %0d cycles checked", checked);
    if (unknown > 0)
      $display("XCHECK FAIL poulton_rml: %0d unknown control outputs in %0d cycles", unknown, checked);
    else if (ready_cycle < 0 || !apb_done)
      $display("XCHECK FAIL poulton_rml: edge_ready never rose or an APB access did not complete");
    else
      $display("XCHECK PASS poulton_rml: no control output unknown in %0d cycles", checked);
    if (unknown > 0 || ready_cycle < 0 || !apb_done)
      $error("the four-state check failed");
    $finish;
  end

endmodule
