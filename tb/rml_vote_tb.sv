// rml_vote testbench
`timescale 1ns/1ps
module rml_vote_tb;
  import rml_tb_pkg::*;

  localparam int SWEEP_CYCLES = 256;
  localparam int BC_CREDITS = 8;
  localparam int CAND_CREDITS = 2;
  localparam int VOTE_LOOP_LIMIT = 5;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [1:0]  part_id = '0;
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

  // run settings
  string test_name = "case";
  string case_name = "workload";
  string case_root = "tests/cases";
  int    credit_delay = 0;
  bit    gaps = 1'b0;
  real   period_ns = 8.474;
  real   drive_ns = 8.474 / 8.0;
  int    errors = 0;

  // Generate the clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.474;
    rml_tb_pkg::clock_period_ns = period_ns;
    drive_ns = period_ns / 8.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $realtime, message);
  endfunction

  task automatic finish();
    // Unchanged writes still unmatched at the end read groups never voted
    rml_tb_pkg::retire_expire($realtime, 1'b1);
    $display("retire check: %0d row lanes cleared, %0d unchanged writes matched (latest %0t apart), %0d unmatched",
             rml_tb_pkg::retire_clears, rml_tb_pkg::retire_matched, rml_tb_pkg::retire_skew_max,
             rml_tb_pkg::retire_misses);
    if (rml_tb_pkg::retire_misses != 0)
      fail($sformatf("%0d retire operations read a group that the row never voted",
                     rml_tb_pkg::retire_misses));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Case files
  logic [31:0] config_words [0:5];
  logic [15:0] dropped_words [0:5];
  logic [63:0] message_words [0:MAX_ENTRIES];
  logic [63:0] expected_words [0:MAX_ENTRIES];
  int          message_count = 0;
  int          expected_count = 0;
  int          expected_candidates = 0;

  // Check a file's count against the entries that it holds
  function automatic int counted(input string path, input logic [63:0] words [0:MAX_ENTRIES]);
    int count;
    if ($isunknown(words[0]) || words[0] === WIDE_SENTINEL || words[0] > MAX_ENTRIES) begin
      fail($sformatf("%s is missing or has no count", path));
      return -1;
    end
    count = int'(words[0]);
    if (count > 0 && (words[count] === WIDE_SENTINEL || $isunknown(words[count])))
      fail($sformatf("%s holds fewer entries than its count %0d", path, count));
    if (count < MAX_ENTRIES && words[count + 1] !== WIDE_SENTINEL)
      fail($sformatf("%s holds more entries than its count %0d", path, count));
    return count;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name, "/"};
    $display("loading case %s for partition %0d", name, part_id);
    for (int index = 0; index <= MAX_ENTRIES; index++) begin
      message_words[index] = WIDE_SENTINEL;
      expected_words[index] = WIDE_SENTINEL;
    end
    for (int index = 0; index < 6; index++) begin
      config_words[index] = NARROW_SENTINEL;
      dropped_words[index] = 16'hDEAD;
    end

    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "dropped.hex"}, dropped_words);
    $readmemh({folder, "bcast.hex"}, message_words);
    $readmemh({folder, $sformatf("cands_p%0d.hex", part_id)}, expected_words);

    if (config_words[0] !== 32'd5 || config_words[1] === NARROW_SENTINEL || $isunknown(config_words[1]))
      fail($sformatf("%sconfig.hex is missing or malformed", folder));
    if (dropped_words[0] !== 16'd4 || dropped_words[4] === 16'hDEAD || dropped_words[5] !== 16'hDEAD
        || $isunknown({dropped_words[1], dropped_words[2], dropped_words[3], dropped_words[4]}))
      fail($sformatf("%sdropped.hex is missing or does not hold 4 entries", folder));
    message_count = counted({folder, "bcast.hex"}, message_words);
    expected_count = counted({folder, $sformatf("cands_p%0d.hex", part_id)}, expected_words);
    if (errors > 0 || message_count < 0 || expected_count < 0)
      finish();
    expected_candidates = 0;
    for (int index = 1; index <= expected_count; index++)
      if (expected_words[index][28] == 1'b0)
        expected_candidates++;
    cfg_threshold = config_words[1][7:0];
    $display("case %s: %0d broadcast messages, %0d candidate-link messages, threshold %0d", name,
             message_count, expected_count, cfg_threshold);
  endtask

  // Resets
  bit     core_acted = 1'b0;
  longint release_cycle = 0;
  bit     released = 1'b0;

  // Reads that the memory holds from before the release are dropped too,
  // since flops without a reset can issue one in the first cycles of a
  // netlist run from a random state.
  always @(negedge rst_n or posedge rst_n)
    reset_epoch++;

  // A flop whose reset net starts low from a random state sees no reset edge
  // and is only reset at its next clock edge, so outputs are judged from the
  // first clock edge of the first reset on.
  always @(posedge clk)
    if (rst_n === 1'b0)
      core_acted <= 1'b1;

  task automatic assert_reset();
    rst_n = 1'b0;
    released = 1'b0;
    #0.001;
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
    release_cycle = cycle;
    released = 1'b1;
  endtask

  // Broadcast link
  int     credits_returned = 0;
  int     messages_sent = 0;
  longint first_credit_cycle = -1;
  bit     send_abort = 1'b0;
  bit     sending_done = 1'b0;

  always @(posedge clk) begin
    if (core_acted && rst_n === 1'b1 && bc_credit === 1'b1) begin
      credits_returned++;
      if (first_credit_cycle < 0) begin
        first_credit_cycle = cycle;
        if (cycle - release_cycle < SWEEP_CYCLES)
          fail($sformatf("the first credit came %0d cycles after rst_n, before the clear sweep",
                         cycle - release_cycle));
      end
      if (credits_returned - messages_sent > BC_CREDITS)
        fail($sformatf("%0d credits held, more than the FIFO's %0d", credits_returned - messages_sent,
                       BC_CREDITS));
    end
  end

  // Send each message as soon as a credit allows, with random gaps in some runs
  task automatic send_messages();
    sending_done = 1'b0;
    @(posedge clk);
    #(drive_ns);
    for (int index = 1; index <= message_count && !send_abort; ) begin
      if (credits_returned > messages_sent && !(gaps && $urandom_range(3) == 0)) begin
        bc_valid = 1'b1;
        bc_flush = message_words[index][32];
        bc_data = message_words[index][31:0];
        messages_sent++;
        index++;
        if (index % 2000 == 0)
          $display("%0t: %0d messages sent", $realtime, index);
      end else begin
        bc_valid = 1'b0;
      end
      @(posedge clk);
      #(drive_ns);
    end
    bc_valid = 1'b0;
    bc_flush = 1'b0;
    sending_done = 1'b1;
  endtask

  // Candidate link
  int     credits_free = CAND_CREDITS;
  bit     credit_hold = 1'b0;
  bit     credit_held = 1'b0;
  int     received_count = 0;
  int     received_candidates = 0;
  longint last_receive_cycle = 0;
  longint credit_due [$];

  // Take each message, then return one credit a cycle once it is due. A
  // credit driven at this edge cannot have covered a message sampled at it.
  // With +credit_hold the first credit is kept until the last message has
  // come, so the partition must work with one.
  always @(posedge clk) begin
    if (core_acted && rst_n === 1'b1 && cand_valid === 1'b1) begin
      logic [28:0] message;
      message = {cand_eof, cand_data};
      last_receive_cycle = cycle;
      if (credits_free == 0)
        fail("a candidate-link message was sent without a credit");
      else
        credits_free--;
      received_count++;
      if (cand_eof === 1'b0)
        received_candidates++;
      if (received_count > expected_count)
        fail($sformatf("extra message %s", message_text(message)));
      else if (message !== expected_words[received_count][28:0])
        fail($sformatf("message %0d is %s, expected %s", received_count, message_text(message),
                       message_text(expected_words[received_count][28:0])));
      credit_due.push_back(cycle + (credit_delay > 0 ? $urandom_range(credit_delay) : 0));
    end

    if (rst_n !== 1'b1) begin
      cand_credit <= 1'b0;
    end else if (credit_held && received_count >= expected_count) begin
      credit_held = 1'b0;
      cand_credit <= 1'b1;
      credits_free++;
    end else if (credit_hold && !credit_held && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      credit_held = 1'b1;
      credit_hold = 1'b0;
      cand_credit <= 1'b0;
    end else if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      cand_credit <= 1'b1;
      credits_free++;
    end else begin
      cand_credit <= 1'b0;
    end
  end

  function automatic string message_text(input logic [28:0] message);
    if (message[28])
      return $sformatf("%07h (end of frame, parity %0d)", message, message[27]);
    return $sformatf("%07h (column %0d row %0d count %0d parity %0d)", message, message[8:0],
                     message[18:9], message[26:19], message[27]);
  endfunction

  // Port rules
  always @(posedge clk) begin
    if (core_acted) begin
      if ($isunknown({bc_credit, cand_valid}))
        fail($sformatf("bc_credit %b cand_valid %b unknown after reset", bc_credit, cand_valid));
      if (cand_valid === 1'b1 && $isunknown({cand_eof, cand_data}))
        fail("candidate message unknown while cand_valid is high");
      if ($isunknown({stat_dropped, stat_candidates}))
        fail("statistics unknown after reset");
      if (rst_n === 1'b0) begin
        a_quiet_in_reset: assert (bc_credit === 1'b0 && cand_valid === 1'b0 && stat_dropped === '0
                                  && stat_candidates === '0)
          else $error("bc_credit, cand_valid or a statistic is not 0 while rst_n is low");
      end
    end
  end

  a_eof_clean: assert property (@(posedge clk) disable iff (!rst_n || !core_acted)
                                cand_valid && cand_eof |-> cand_data[26:0] == '0)
    else $error("an end-of-frame message carries more than its parity");

  // Clear the link state at a reset
  task automatic reset_link();
    send_abort = 1'b0;
    credits_returned = 0;
    messages_sent = 0;
    first_credit_cycle = -1;
    credits_free = CAND_CREDITS;
    credit_held = 1'b0;
    credit_due.delete();
    received_count = 0;
    received_candidates = 0;
  endtask

  // Wait for the last message and for every credit, then a quiet spell
  task automatic drain();
    $display("%0t: draining", $realtime);
    forever begin
      repeat (32) @(posedge clk);
      if (sending_done && received_count >= expected_count && credits_returned == BC_CREDITS + messages_sent
          && cycle - last_receive_cycle > 1000)
        break;
      if (sending_done && cycle - last_receive_cycle > 20000)
        break;
    end
    $display("%0t: drained", $realtime);
  endtask

  task automatic check_end();
    if (received_count < expected_count)
      for (int index = received_count + 1; index <= expected_count; index++)
        fail($sformatf("missing message %0d %s", index, message_text(expected_words[index][28:0])));
    if (credits_returned != BC_CREDITS + messages_sent)
      fail($sformatf("%0d broadcast credits returned for %0d messages, expected %0d", credits_returned,
                     messages_sent, BC_CREDITS + messages_sent));
    if (stat_candidates !== 16'(expected_candidates))
      fail($sformatf("stat_candidates is %0d, expected %0d", stat_candidates, expected_candidates));
    if (stat_dropped !== dropped_words[part_id + 1])
      fail($sformatf("stat_dropped is %0d, expected %0d", stat_dropped, dropped_words[part_id + 1]));
    $display("messages: %0d received, %0d expected; stat_candidates %0d, stat_dropped %0d",
             received_count, expected_count, stat_candidates, stat_dropped);
  endtask

  // Tests
  task automatic run_case();
    #1.0;
    assert_reset();
    reset_link();
    #(10 * period_ns + 0.3);
    release_reset();
    send_messages();
    drain();
    check_end();
  endtask

  task automatic test_workload();
    int loop_cycles;
    run_case();

    // The pins count from the read to the write. One cycle more, in which
    // the address is registered, gives the count from leaving the queue.
    if (vote_loop_writes == 0) begin
      fail("no accumulator write followed a read: the vote loop was not measured");
      return;
    end
    loop_cycles = vote_loop_pin_max + 1;
    $display("FIGURE vote_loop_cycles %0d", loop_cycles);
    if (loop_cycles > VOTE_LOOP_LIMIT)
      fail($sformatf("vote loop is %0d cycles, the limit is %0d", loop_cycles, VOTE_LOOP_LIMIT));
  endtask

  // Reset in mid-traffic, then the whole case again
  task automatic test_reset();
    #1.0;
    assert_reset();
    reset_link();
    #(10 * period_ns + 0.3);
    release_reset();
    fork
      send_messages();
    join_none
    wait (messages_sent >= message_count / 2 || sending_done);
    repeat ($urandom_range(7)) @(posedge clk);
    #(period_ns * 0.37);
    $display("%0t: rst_n after %0d messages and %0d candidate-link messages", $realtime, messages_sent,
             received_count);
    assert_reset();
    send_abort = 1'b1;
    wait (sending_done);
    #(6 * period_ns);
    reset_link();
    release_reset();
    $display("%0t: rst_n released, the case again", $realtime);
    send_messages();
    drain();
    check_end();
  endtask

  // Split a comma-separated list of case names
  function automatic void split_list(input string text, ref string names [$]);
    int first;
    first = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text.getc(index) == ",") begin
        if (index > first)
          names.push_back(text.substr(first, index - 1));
        first = index + 1;
      end
    end
  endfunction

  initial begin
    real watchdog_us;
    int part;
    string names [$];
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("credit_delay=%d", credit_delay));
    gaps = $test$plusargs("gaps");
    credit_hold = $test$plusargs("credit_hold");
    part = 0;
    void'($value$plusargs("part=%d", part));
    part_id = 2'(part);
    watchdog_us = 2000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    $display("rml_vote_tb: test %s, case %s, partition %0d, credit delay %0d, credit hold %0d, gaps %0d, clk %0.3f ns",
             test_name, case_name, part_id, credit_delay, credit_hold, gaps, period_ns);
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
        finish();
      end
    join_none

    split_list(case_name, names);
    foreach (names[index]) begin
      load_case(names[index]);
      case (test_name)
        "workload": test_workload();
        "case": run_case();
        "reset_core": test_reset();
        default: fail({"unknown test ", test_name});
      endcase
    end
    finish();
  end

endmodule
