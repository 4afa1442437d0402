// rml_vote ordering testbench
`timescale 1ns/1ps
module rml_vote_order_tb;
  import rml_tb_pkg::*;

  localparam int BC_CREDITS = 8;
  localparam int CAND_CREDITS = 2;
  localparam int SWEEP_CYCLES = 256;
  localparam int ROWS = 1024;
  localparam int COLUMNS = 512;
  localparam int THRESHOLD = 1;
  localparam int SETTLE_CYCLES = 60;
  localparam int RESUME_LIMIT = 3000;

  // Bank 2 holds W (tile column 0, tile row 1), X (tile column 4, tile row
  // 1) and Y (tile column 62, tile row 2). Rows r = 2 and s = 3 are the rows
  // of W and X.
  localparam int HELD = 2;
  localparam logic [7:0] WORD_W = 8'd16;
  localparam logic [7:0] WORD_X = 8'd17;
  localparam logic [7:0] WORD_Y = 8'd47;
  localparam logic [3:0] ROW_R = 4'b0011;
  localparam logic [3:0] ROW_S = 4'b1100;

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
  logic [7:0]  cfg_threshold = 8'(THRESHOLD);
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

  string test_name = "";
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

  always @(negedge rst_n or posedge rst_n)
    reset_epoch++;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $realtime, message);
  endfunction

  task automatic finish();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
    #(drive_ns);
  endtask

  function automatic string lanes_text(input logic [31:0] word);
    return $sformatf("(%0d %0d %0d %0d)", word[7:0], word[15:8], word[23:16], word[31:24]);
  endfunction

  // Reference counts by absolute bin row, guard columns included
  int counts [ROWS][130];
  int expected_dropped = 0;
  int frame_top = 0;

  function automatic int part_base();
    return 128 * int'(part_id);
  endfunction

  // Votes of one edge by the step rule, for the directions that the tests use
  function automatic void add_edge(input int x, input int y, input int direction);
    bit x_major;
    int slope;
    int sign_x;
    int sign_y;
    int row;
    case (direction)
      0:   begin x_major = 1; slope = 0;   sign_x = 1;  sign_y = 1;  end
      16:  begin x_major = 1; slope = 256; sign_x = 1;  sign_y = 1;  end
      32:  begin x_major = 0; slope = 0;   sign_x = 1;  sign_y = 1;  end
      48:  begin x_major = 1; slope = 256; sign_x = -1; sign_y = 1;  end
      64:  begin x_major = 1; slope = 0;   sign_x = -1; sign_y = 1;  end
      80:  begin x_major = 1; slope = 256; sign_x = -1; sign_y = -1; end
      96:  begin x_major = 0; slope = 0;   sign_x = 1;  sign_y = -1; end
      112: begin x_major = 1; slope = 256; sign_x = 1;  sign_y = -1; end
      default: begin
        fail($sformatf("direction %0d has no step entry in the bench", direction));
        return;
      end
    endcase
    row = y >>> 2;
    if (row > frame_top)
      frame_top = row;
    for (int step = 1; step <= 16; step++) begin
      int column;
      int bin_row;
      int local_column;
      if (x_major) begin
        column = (x >>> 2) + sign_x * step;
        bin_row = (256 * y + 128 + sign_y * 4 * step * slope) >>> 10;
      end else begin
        bin_row = row + sign_y * step;
        column = (256 * x + 128 + sign_x * 4 * step * slope) >>> 10;
      end
      local_column = column - part_base();
      if (column < 0 || column >= COLUMNS || bin_row < 0 || bin_row >= ROWS)
        continue;
      if (local_column < -1 || local_column > 128)
        continue;
      if (bin_row >= row + 16) begin
        expected_dropped++;
        continue;
      end
      if (counts[bin_row][local_column + 1] < 255)
        counts[bin_row][local_column + 1]++;
    end
  endfunction

  function automatic int count_at(input int bin_row, input int local_column);
    if (bin_row < 0 || bin_row >= ROWS || local_column < -1 || local_column > 128)
      return 0;
    return counts[bin_row][local_column + 1];
  endfunction

  // Candidates of the frame by the peak rule, then its end-of-frame
  logic [28:0] expected_messages [$];

  function automatic void expect_frame();
    expected_messages.delete();
    for (int bin_row = 0; bin_row < ROWS; bin_row++) begin
      for (int column = 0; column < 128; column++) begin
        int here;
        here = count_at(bin_row, column);
        if (here >= THRESHOLD
            && here > count_at(bin_row - 1, column - 1) && here > count_at(bin_row - 1, column)
            && here > count_at(bin_row - 1, column + 1) && here > count_at(bin_row, column - 1)
            && here >= count_at(bin_row, column + 1) && here >= count_at(bin_row + 1, column - 1)
            && here >= count_at(bin_row + 1, column) && here >= count_at(bin_row + 1, column + 1))
          expected_messages.push_back({1'b0, 1'b0, 8'(here), 10'(bin_row), 9'(column + part_base())});
      end
    end
    expected_messages.push_back({1'b1, 1'b0, 27'd0});
  endfunction

  function automatic string message_text(input logic [28:0] message);
    if (message[28])
      return $sformatf("end of frame, parity %0d", message[27]);
    return $sformatf("column %0d row %0d count %0d parity %0d", message[8:0], message[18:9], message[26:19],
                     message[27]);
  endfunction

  // Broadcast link
  logic [32:0] outgoing [$];
  int          credits_returned = 0;
  int          messages_sent = 0;
  longint      last_credit_cycle = 0;
  bit          linking = 1'b0;

  always @(posedge clk) begin
    if (linking && rst_n === 1'b1 && bc_credit === 1'b1) begin
      credits_returned++;
      last_credit_cycle = cycle;
      if (credits_returned - messages_sent > BC_CREDITS)
        fail("more broadcast credits held than the FIFO's 8");
    end
  end

  // Send each queued message as soon as a credit allows
  initial begin
    forever begin
      @(posedge clk);
      #(drive_ns);
      if (linking && outgoing.size() > 0 && credits_returned > messages_sent) begin
        logic [32:0] message;
        message = outgoing.pop_front();
        bc_valid = 1'b1;
        bc_flush = message[32];
        bc_data = message[31:0];
        messages_sent++;
      end else begin
        bc_valid = 1'b0;
        bc_flush = 1'b0;
      end
    end
  end

  // Queue an edge record of frame parity 0 and add its votes to the reference
  function automatic void send_edge(input int x, input int y, input int direction);
    outgoing.push_back({1'b0, 1'b0, 1'b0, 7'(direction), 12'(y), 11'(x)});
    add_edge(x, y, direction);
  endfunction

  function automatic void send_flush();
    outgoing.push_back({1'b1, 32'd0});
  endfunction

  task automatic wait_sent();
    while (outgoing.size() > 0)
      @(posedge clk);
    #(drive_ns);
  endtask

  // Candidate link: take every message and return its credit a cycle later
  logic [28:0] received [$];
  int          credits_free = CAND_CREDITS;
  int          credit_due = 0;

  always @(posedge clk) begin
    if (linking && rst_n === 1'b1 && cand_valid === 1'b1) begin
      if ($isunknown({cand_eof, cand_data}))
        fail("candidate message unknown while cand_valid is high");
      if (credits_free == 0)
        fail("a candidate-link message was sent without a credit");
      else
        credits_free--;
      received.push_back({cand_eof, cand_data});
      $display("%0t: message %s", $realtime, message_text({cand_eof, cand_data}));
      credit_due++;
    end
    if (credit_due > 0) begin
      credit_due--;
      cand_credit <= 1'b1;
      credits_free++;
    end else begin
      cand_credit <= 1'b0;
    end
  end

  // Operations that the held bank accepts, and the words that it returns
  typedef struct {
    longint     cycle;
    bit         retire;
    logic [7:0] addr;
    logic [3:0] mask;
    bit         busy;
  } operation_t;

  operation_t  taken [$];
  logic [7:0]  return_addr [$];
  logic [31:0] return_word [$];
  int          old_votes_while_busy = 0;

  always @(posedge clk) begin
    if (linking && rst_n === 1'b1) begin
      bit take0;
      bit take1;
      logic [1:0] valid;
      logic [1:0] room;
      valid = dut.g_bank[HELD].u_bank.offer_valid;
      room = dut.g_bank[HELD].u_bank.offer_room;
      take0 = valid[0] && room[0];
      take1 = take0 && valid[1] && room[1] && !dut.g_bank[HELD].u_bank.offer_retire;
      if (dut.g_bank[HELD].u_bank.accept0 !== take0 || dut.g_bank[HELD].u_bank.accept1 !== take1)
        fail("the held bank accepts offers that its room does not allow");
      if (dut.retire_op_ready[HELD] !== room[0])
        fail("the retire unit sees another room than the held bank");
      if (take0)
        taken.push_back('{cycle, dut.g_bank[HELD].u_bank.offer_retire, dut.g_bank[HELD].u_bank.offer_addr[0],
                          dut.g_bank[HELD].u_bank.offer_mask[0], dut.retire_busy[HELD]});
      if (take1)
        taken.push_back('{cycle, 1'b0, dut.g_bank[HELD].u_bank.offer_addr[1],
                          dut.g_bank[HELD].u_bank.offer_mask[1], dut.retire_busy[HELD]});
      if ((take0 && !dut.g_bank[HELD].u_bank.offer_retire || take1) && dut.retire_busy[HELD] === 1'b1)
        old_votes_while_busy++;
      if (dut.g_bank[HELD].u_bank.rd_valid === 1'b1) begin
        return_addr.push_back(dut.g_bank[HELD].u_bank.rd_addr);
        return_word.push_back(dut.g_bank[HELD].u_bank.rd_word);
      end
    end
  end

  // Hold the bank's room at zero, or at one offer, by a force on its port.
  // Its queue pops every cycle, so it never reports a full queue by itself.
  task automatic hold_bank();
    force dut.g_bank[HELD].u_bank.offer_room = 2'b00;
    $display("%0t: bank %0d room held at zero", $realtime, HELD);
  endtask

  task automatic take_one();
    force dut.g_bank[HELD].u_bank.offer_room = 2'b01;
    $display("%0t: bank %0d takes one offer a cycle", $realtime, HELD);
  endtask

  task automatic free_bank();
    release dut.g_bank[HELD].u_bank.offer_room;
    $display("%0t: bank %0d room released", $realtime, HELD);
  endtask

  // The accepted operations of one word, in order
  function automatic string history_of(input logic [7:0] address);
    string text;
    text = "";
    foreach (taken[index])
      if (taken[index].addr == address)
        text = {text, $sformatf(" %s%04b", taken[index].retire ? "R" : "V", taken[index].mask)};
    return text;
  endfunction

  function automatic void expect_history(input string what, input logic [7:0] address, input string expected);
    string seen;
    seen = history_of(address);
    if (seen != expected)
      fail($sformatf("%s: word %0d entered the queue as%s, expected%s", what, address, seen, expected));
    else
      $display("%0t: %s: word %0d entered the queue as%s", $realtime, what, address, seen);
  endfunction

  // The word returned by the n-th retire of a word and row, lanes of that row
  function automatic void expect_return(input string what, input logic [7:0] address, input logic [3:0] mask,
                                        input logic [31:0] lanes);
    int retire_number;
    int found;
    retire_number = 0;
    found = -1;
    foreach (taken[index]) begin
      if (taken[index].retire) begin
        if (taken[index].addr == address && taken[index].mask == mask) begin
          found = retire_number;
          break;
        end
        retire_number++;
      end
    end
    if (found < 0) begin
      fail($sformatf("%s: no retire of word %0d with mask %04b", what, address, mask));
    end else if (found >= return_addr.size()) begin
      fail($sformatf("%s: the retire of word %0d returned no word", what, address));
    end else begin
      logic [31:0] row_bits;
      row_bits = {{8{mask[3]}}, {8{mask[2]}}, {8{mask[1]}}, {8{mask[0]}}};
      if (return_addr[found] !== address || (return_word[found] & row_bits) !== (lanes & row_bits))
        fail($sformatf("%s: retire of word %0d returned %s, expected %s in lanes %04b", what,
                       return_addr[found], lanes_text(return_word[found]), lanes_text(lanes), mask));
      else
        $display("%0t: %s: retire of word %0d returned %s", $realtime, what, address,
                 lanes_text(return_word[found]));
    end
  endfunction

  function automatic logic [31:0] lanes(input int lane0, input int lane1, input int lane2, input int lane3);
    return {8'(lane3), 8'(lane2), 8'(lane1), 8'(lane0)};
  endfunction

  function automatic void expect_memory(input string what, input logic [7:0] address, input logic [31:0] word);
    logic [31:0] stored;
    stored = dut.g_bank[HELD].u_bank.u_sram.u_macro.memory[address];
    if (stored !== word)
      fail($sformatf("%s: word %0d of bank %0d holds %s, expected %s", what, address, HELD, lanes_text(stored),
                     lanes_text(word)));
    else
      $display("%0t: %s: word %0d of bank %0d holds %s", $realtime, what, address, HELD, lanes_text(stored));
  endfunction

  // Reset, then wait for the eight credits of the clear sweep
  task automatic start();
    longint released;
    #1.0;
    rst_n = 1'b0;
    #(10 * period_ns + 0.3);
    rst_n = 1'b1;
    released = cycle;
    linking = 1'b1;
    while (credits_returned < BC_CREDITS && cycle - released < 2 * SWEEP_CYCLES)
      @(posedge clk);
    #(drive_ns);
    if (credits_returned < BC_CREDITS) begin
      fail($sformatf("%0d broadcast credits after the clear sweep, expected %0d", credits_returned, BC_CREDITS));
      finish();
    end
    $display("%0t: %0d credits, %0d cycles after reset", $realtime, credits_returned, cycle - released);
  endtask

  // Flush, then check that edge flow resumed and the frame's candidates
  task automatic end_frame();
    longint waited;
    send_flush();
    expect_frame();
    waited = cycle;
    while ((received.size() < expected_messages.size() || credits_returned < BC_CREDITS + messages_sent
            || outgoing.size() > 0) && cycle - waited < RESUME_LIMIT)
      @(posedge clk);
    wait_cycles(40);
    if (outgoing.size() > 0 || credits_returned < BC_CREDITS + messages_sent)
      fail($sformatf("edge flow did not resume: %0d messages unsent, %0d credits for %0d messages",
                     outgoing.size(), credits_returned, messages_sent));
    else
      $display("%0t: edge flow resumed, %0d messages sent and every credit back", $realtime, messages_sent);
    for (int index = 0; index < expected_messages.size() || index < received.size(); index++) begin
      if (index >= received.size())
        fail($sformatf("missing message %0d: %s", index + 1, message_text(expected_messages[index])));
      else if (index >= expected_messages.size())
        fail($sformatf("extra message %0d: %s", index + 1, message_text(received[index])));
      else if (received[index] !== expected_messages[index])
        fail($sformatf("message %0d is %s, expected %s", index + 1, message_text(received[index]),
                       message_text(expected_messages[index])));
    end
    if (stat_candidates !== 16'(expected_messages.size() - 1))
      fail($sformatf("stat_candidates is %0d, expected %0d", stat_candidates, expected_messages.size() - 1));
    if (stat_dropped !== 16'(expected_dropped))
      fail($sformatf("stat_dropped is %0d, expected %0d", stat_dropped, expected_dropped));
    $display("%0t: %0d messages received, %0d expected", $realtime, received.size(), expected_messages.size());
  endtask

  task automatic settle();
    wait_sent();
    wait_cycles(SETTLE_CYCLES);
  endtask

  // Tests
  task automatic test_late_half();
    bit waited_in_slot;
    hold_bank();
    $display("%0t: two votes to row r of W and one to both rows of X fill the pool, a vote to row s of W follows",
             $realtime);
    send_edge(4, 4, 48);
    send_edge(4, 5, 48);
    send_edge(32, 16, 96);
    send_edge(4, 16, 80);
    $display("%0t: an edge in row 20 retires rows 0 to 3", $realtime);
    send_edge(4, 80, 48);
    wait_sent();
    waited_in_slot = 1'b0;
    repeat (SETTLE_CYCLES) begin
      @(posedge clk);
      if (dut.u_raster.slot_valid === 1'b1 && dut.u_raster.pool_space === 1'b0)
        waited_in_slot = 1'b1;
    end
    #(drive_ns);
    if (!waited_in_slot)
      fail("the fourth half never waited in the slot stage behind a full pool");
    free_bank();
    wait_cycles(100);
    expect_history("W", WORD_W, " V0001 V0001 V0100 R0011 R1100");
    expect_return("row r of W", WORD_W, ROW_R, lanes(2, 0, 0, 0));
    expect_return("row s of W", WORD_W, ROW_S, lanes(0, 0, 1, 0));
    end_frame();
  endtask

  task automatic test_after_old_vote();
    hold_bank();
    $display("%0t: a vote to both rows of W, then an edge in row 19 that retires rows 0 to 2", $realtime);
    send_edge(8, 4, 48);
    send_edge(4, 76, 48);
    settle();
    if (dut.old_pending[HELD] !== 1'b1 || dut.retire_busy[HELD] !== 1'b1)
      fail($sformatf("old_pending %b and retire_busy %b in bank %0d before it takes an offer",
                     dut.old_pending[HELD], dut.retire_busy[HELD], HELD));
    take_one();
    wait_cycles(40);
    expect_history("W", WORD_W, " V0110 R0011");
    expect_return("row r of W", WORD_W, ROW_R, lanes(0, 1, 0, 0));
    free_bank();
    wait_cycles(20);
    expect_memory("after the retirement", WORD_W, lanes(0, 0, 1, 0));
    end_frame();
  endtask

  task automatic test_before_new_vote();
    hold_bank();
    $display("%0t: a vote to row s of W, then an edge in row 20 that retires rows 0 to 3 and votes to rows 34 and 35",
             $realtime);
    send_edge(4, 12, 64);
    send_edge(60, 80, 48);
    settle();
    if (dut.old_pending[HELD] !== 1'b1 || dut.retire_busy[HELD] !== 1'b1)
      fail($sformatf("old_pending %b and retire_busy %b in bank %0d before it takes offers",
                     dut.old_pending[HELD], dut.retire_busy[HELD], HELD));
    free_bank();
    wait_cycles(100);
    expect_history("W", WORD_W, " V0100 R1100 V0110");
    expect_return("row s of W", WORD_W, ROW_S, lanes(0, 0, 1, 0));
    expect_memory("after the retirement", WORD_W, lanes(0, 1, 1, 0));
    end_frame();
  endtask

  task automatic test_old_pool();
    hold_bank();
    $display("%0t: votes to row s of W and to X fill the pool, then an edge in row 20 retires rows 0 to 3",
             $realtime);
    send_edge(4, 12, 64);
    send_edge(32, 16, 96);
    send_edge(544, 16, 64);
    send_edge(4, 80, 48);
    settle();
    if (dut.old_pending[HELD] !== 1'b1 || dut.retire_busy[HELD] !== 1'b1 || dut.u_raster.pool_space !== 1'b0)
      fail($sformatf("old_pending %b, retire_busy %b and a pool with space %b before bank %0d takes offers",
                     dut.old_pending[HELD], dut.retire_busy[HELD], dut.u_raster.pool_space, HELD));
    free_bank();
    $display("%0t: later edges in rows 22 and 23", $realtime);
    send_edge(4, 88, 64);
    send_edge(32, 92, 64);
    wait_cycles(100);
    if (old_votes_while_busy == 0)
      fail($sformatf("no OLD vote entered bank %0d while retire_busy was high", HELD));
    else
      $display("%0t: %0d votes entered bank %0d while retire_busy was high", $realtime, old_votes_while_busy,
               HELD);
    expect_history("W", WORD_W, " V0100 R1100");
    expect_history("X", WORD_X, " V0101 R0011 R1100");
    expect_history("Y", WORD_Y, " V0011 R0011");
    expect_return("row s of W", WORD_W, ROW_S, lanes(0, 0, 1, 0));
    expect_return("row s of X", WORD_X, ROW_S, lanes(0, 0, 1, 0));
    end_frame();
  endtask

  initial begin
    real watchdog_us;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    watchdog_us = 200.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    $display("rml_vote_order_tb: test %s, partition %0d, threshold %0d, clk %0.3f ns", test_name, part_id,
             THRESHOLD, period_ns);
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
        finish();
      end
    join_none

    start();
    case (test_name)
      "retire_late_half": test_late_half();
      "retire_after_old_vote": test_after_old_vote();
      "retire_before_new_vote": test_before_new_vote();
      "retire_old_pool": test_old_pool();
      default: fail({"unknown test ", test_name});
    endcase
    $display("%0d operations entered bank %0d, %0d words returned", taken.size(), HELD, return_addr.size());
    finish();
  end

endmodule
