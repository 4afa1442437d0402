// rml_bank directed testbench
`timescale 1ns/1ps
module rml_bank_tb;
  import rml_tb_pkg::*;

  localparam int WORDS = 256;
  localparam int SWEEP_CYCLES = 256;
  localparam int SWEEP_LIMIT = 300;

  // words of one bank and lane masks of the two rows of a tile
  localparam logic [7:0] WORD_W = 8'h21;
  localparam logic [7:0] WORD_X = 8'h05;
  localparam logic [7:0] WORD_Y = 8'h46;
  localparam logic [7:0] WORD_Z = 8'h87;
  localparam logic [3:0] LANE_R = 4'b0001;
  localparam logic [3:0] LANE_S = 4'b0100;
  localparam logic [3:0] BOTH_ROWS = 4'b0101;
  localparam logic [3:0] ROW_R = 4'b0011;
  localparam logic [3:0] ROW_S = 4'b1100;

  // ports
  logic            clk = 1'b0;
  logic            rst_n = 1'b1;
  logic            scan_en = 1'b0;
  logic [1:0]      offer_valid = '0;
  logic            offer_retire = 1'b0;
  logic [1:0][7:0] offer_addr = '0;
  logic [1:0][3:0] offer_mask = '0;
  logic [1:0]      offer_room;
  logic            rd_valid;
  logic [7:0]      rd_addr;
  logic [31:0]     rd_word;
  logic            clear_done;

  rml_bank dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .offer_valid  (offer_valid),
    .offer_retire (offer_retire),
    .offer_addr   (offer_addr),
    .offer_mask   (offer_mask),
    .offer_room   (offer_room),
    .rd_valid     (rd_valid),
    .rd_addr      (rd_addr),
    .rd_word      (rd_word),
    .clear_done   (clear_done)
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

  function automatic string lanes_text(input logic [31:0] word);
    return $sformatf("(%0d %0d %0d %0d)", word[7:0], word[15:8], word[23:16], word[31:24]);
  endfunction

  // Reference counts, in the order the bank accepts operations
  logic [31:0] model [WORDS];
  logic [31:0] history [WORDS][$];
  int          history_seen [WORDS];
  bit          touched [WORDS];
  logic [7:0]  return_addr [$];
  logic [31:0] return_word [$];
  int          returns_checked = 0;
  int          accepted = 0;
  bit          checking = 1'b0;

  function automatic logic [31:0] add_votes(input logic [31:0] word, input logic [3:0] mask);
    logic [31:0] result;
    result = word;
    for (int lane = 0; lane < 4; lane++)
      if (mask[lane] && result[8 * lane +: 8] != 8'd255)
        result[8 * lane +: 8] = result[8 * lane +: 8] + 8'd1;
    return result;
  endfunction

  function automatic logic [31:0] clear_lanes(input logic [31:0] word, input logic [3:0] mask);
    logic [31:0] result;
    result = word;
    for (int lane = 0; lane < 4; lane++)
      if (mask[lane])
        result[8 * lane +: 8] = 8'd0;
    return result;
  endfunction

  function automatic void apply(input bit retire, input logic [7:0] address, input logic [3:0] mask);
    accepted++;
    touched[address] = 1'b1;
    if (retire) begin
      return_addr.push_back(address);
      return_word.push_back(model[address]);
      model[address] = clear_lanes(model[address], mask);
    end else begin
      model[address] = add_votes(model[address], mask);
    end
    history[address].push_back(model[address]);
  endfunction

  function automatic void reset_model();
    for (int word = 0; word < WORDS; word++) begin
      model[word] = '0;
      history[word].delete();
      history[word].push_back('0);
      history_seen[word] = 0;
      touched[word] = 1'b0;
    end
    return_addr.delete();
    return_word.delete();
  endfunction

  // Take the offers as the bank accepts them: offer 0 first, offer 1 only
  // with room for two and never beside a retire.
  always @(posedge clk) begin
    if (checking && rst_n === 1'b1) begin
      bit take0;
      bit take1;
      take0 = offer_valid[0] && offer_room[0];
      take1 = take0 && offer_valid[1] && offer_room[1] && !offer_retire;
      if (take0)
        apply(offer_retire, offer_addr[0], offer_mask[0]);
      if (take1)
        apply(1'b0, offer_addr[1], offer_mask[1]);
    end
  end

  // Check every returned retire word
  always @(posedge clk) begin
    if (checking && rst_n === 1'b1) begin
      if ($isunknown(rd_valid))
        fail("rd_valid unknown");
      if (rd_valid === 1'b1) begin
        if (return_addr.size() == 0) begin
          fail($sformatf("retire word %02h %s returned without a retire", rd_addr, lanes_text(rd_word)));
        end else begin
          logic [7:0] address;
          logic [31:0] word;
          address = return_addr.pop_front();
          word = return_word.pop_front();
          returns_checked++;
          if (rd_addr !== address || rd_word !== word)
            fail($sformatf("retire returned word %02h %s, expected word %02h %s", rd_addr, lanes_text(rd_word),
                           address, lanes_text(word)));
          else
            $display("%0t: retire of word %02h returned %s", $realtime, rd_addr, lanes_text(rd_word));
        end
      end
    end
  end

  // Every write must leave a count that the accepted votes reach, in order
  logic [7:0]  write_addr [$];
  logic [31:0] write_word [$];
  wire         macro_write = dut.u_sram.u_macro.B_MEN === 1'b1 && dut.u_sram.u_macro.B_WEN === 1'b1;

  always @(posedge clk) begin
    if (checking && rst_n === 1'b1 && macro_write) begin
      logic [7:0] address;
      logic [31:0] data;
      logic [31:0] mask;
      int found;
      address = dut.u_sram.u_macro.B_ADDR;
      data = dut.u_sram.u_macro.B_DIN;
      mask = dut.u_sram.u_macro.B_BM;
      write_addr.push_back(address);
      write_word.push_back(data);
      found = -1;
      if (!$isunknown(address)) begin
        for (int index = history_seen[address]; index < history[address].size(); index++) begin
          if ((history[address][index] & mask) === (data & mask)) begin
            found = index;
            break;
          end
        end
      end
      if (found < 0)
        fail($sformatf("write of word %02h leaves %s, which no prefix of its accepted votes gives", address,
                       lanes_text(data)));
      else
        history_seen[address] = found;
    end
  end

  // Drive one cycle of offers, and fail when the bank does not take them all
  task automatic present(input logic [1:0] valid, input bit retire, input logic [7:0] address0,
                         input logic [3:0] mask0, input logic [7:0] address1, input logic [3:0] mask1,
                         input int waiting = -1);
    offer_valid = valid;
    offer_retire = retire;
    offer_addr[0] = address0;
    offer_mask[0] = mask0;
    offer_addr[1] = address1;
    offer_mask[1] = mask1;
    #(period_ns - 2.0 * drive_ns);
    if ((valid[0] && offer_room[0] !== 1'b1) || (valid[1] && offer_room[1] !== 1'b1))
      fail($sformatf("offers %b not taken in cycle %0d, room %b", valid, cycle, offer_room));
    if (waiting >= 0 && dut.queue_count !== waiting)
      fail($sformatf("queue holds %0d entries in cycle %0d, the scenario needs %0d", dut.queue_count, cycle,
                     waiting));
    @(posedge clk);
    #(drive_ns);
    offer_valid = '0;
    offer_retire = 1'b0;
  endtask

  task automatic vote(input logic [7:0] address, input logic [3:0] mask, input int waiting = -1);
    present(2'b01, 1'b0, address, mask, '0, '0, waiting);
  endtask

  task automatic vote_two(input logic [7:0] address0, input logic [3:0] mask0, input logic [7:0] address1,
                          input logic [3:0] mask1, input int waiting = -1);
    present(2'b11, 1'b0, address0, mask0, address1, mask1, waiting);
  endtask

  task automatic retire(input logic [7:0] address, input logic [3:0] mask, input int waiting = -1);
    present(2'b01, 1'b1, address, mask, '0, '0, waiting);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #(drive_ns);
    end
  endtask

  // Reset, then wait for the clear sweep
  task automatic start();
    longint released;
    reset_model();
    #1.0;
    rst_n = 1'b0;
    #(10 * period_ns + 0.3);
    rst_n = 1'b1;
    released = cycle;
    @(posedge clk);
    #(drive_ns);
    while (clear_done !== 1'b1 && cycle - released < SWEEP_LIMIT) begin
      if (offer_room !== 2'b00)
        fail($sformatf("offer_room %b during the clear sweep", offer_room));
      @(posedge clk);
      #(drive_ns);
    end
    if (clear_done !== 1'b1) begin
      fail($sformatf("clear_done did not rise within %0d cycles", SWEEP_LIMIT));
      finish();
    end
    if (cycle - released < SWEEP_CYCLES)
      fail($sformatf("clear_done rose %0d cycles after reset, before a sweep of %0d", cycle - released,
                     SWEEP_CYCLES));
    $display("%0t: clear sweep done after %0d cycles", $realtime, cycle - released);
    checking = 1'b1;
    idle(4);
    for (int word = 0; word < WORDS; word++)
      if (dut.u_sram.u_macro.known[word] !== '1 || dut.u_sram.u_macro.memory[word] !== '0)
        fail($sformatf("word %02h is %h after the clear sweep", word, dut.u_sram.u_macro.memory[word]));
  endtask

  // Compare every word of the macro with the reference
  task automatic check_memory(input string when);
    int differ;
    idle(8);
    differ = 0;
    for (int word = 0; word < WORDS; word++) begin
      if (dut.u_sram.u_macro.known[word] !== '1 || dut.u_sram.u_macro.memory[word] !== model[word]) begin
        differ++;
        fail($sformatf("%s: word %02h holds %s, expected %s", when, word,
                       lanes_text(dut.u_sram.u_macro.memory[word]), lanes_text(model[word])));
      end
    end
    if (differ == 0)
      $display("%0t: %s: all %0d words as expected", $realtime, when, WORDS);
  endtask

  function automatic logic [31:0] lanes(input int lane0, input int lane1, input int lane2, input int lane3);
    return {8'(lane3), 8'(lane2), 8'(lane1), 8'(lane0)};
  endfunction

  function automatic void expect_word(input string what, input logic [7:0] address, input logic [31:0] word);
    if (model[address] !== word)
      fail($sformatf("%s: reference word %02h is %s, the scenario gives %s", what, address,
                     lanes_text(model[address]), lanes_text(word)));
    if (dut.u_sram.u_macro.memory[address] !== word)
      fail($sformatf("%s: word %02h holds %s, expected %s", what, address,
                     lanes_text(dut.u_sram.u_macro.memory[address]), lanes_text(word)));
  endfunction

  // Read every touched word back through retire operations of both rows
  task automatic read_back();
    int count;
    count = 0;
    for (int word = 0; word < WORDS; word++) begin
      if (touched[word]) begin
        retire(8'(word), ROW_R);
        retire(8'(word), ROW_S);
        count++;
      end
    end
    idle(12);
    $display("%0t: %0d words read back", $realtime, count);
    if (return_addr.size() != 0)
      fail($sformatf("%0d retire words never returned", return_addr.size()));
    check_memory("after read-back");
  endtask

  // Check the first retire word returned after a mark
  int returns_before = 0;

  task automatic mark_returns();
    returns_before = returns_checked;
  endtask

  function automatic void expect_return(input string what, input int expected);
    if (returns_checked - returns_before != expected)
      fail($sformatf("%s: %0d retire words returned, expected %0d", what, returns_checked - returns_before,
                     expected));
  endfunction

  // Tests
  task automatic test_forward_gap();
    logic [31:0] expected [$];
    int writes_of_w;
    for (int gap = 0; gap < 4; gap++) begin
      $display("%0t: vote to W, %0d idle cycles, vote to W", $realtime, gap);
      mark_returns();
      vote(WORD_W, LANE_R);
      idle(gap);
      vote(WORD_W, LANE_R);
      idle(8);
      expect_word($sformatf("gap %0d", gap), WORD_W, lanes(2, 0, 0, 0));
      retire(WORD_W, ROW_R);
      idle(8);
      expect_return($sformatf("gap %0d", gap), 1);
      expected.push_back(lanes(1, 0, 0, 0));
      expected.push_back(lanes(2, 0, 0, 0));
      expected.push_back(lanes(0, 0, 0, 0));
    end

    // each vote must leave its own count
    writes_of_w = 0;
    foreach (write_addr[index]) begin
      if (write_addr[index] == WORD_W) begin
        if (writes_of_w < expected.size() && write_word[index] !== expected[writes_of_w])
          fail($sformatf("write %0d of W left %s, expected %s", writes_of_w + 1, lanes_text(write_word[index]),
                         lanes_text(expected[writes_of_w])));
        writes_of_w++;
      end
    end
    if (writes_of_w != expected.size())
      fail($sformatf("%0d writes of W, expected %0d", writes_of_w, expected.size()));
    else
      $display("%0t: %0d writes of W, each with its count", $realtime, writes_of_w);
    check_memory("after the votes");
    read_back();
  endtask

  task automatic test_forward_newest();
    $display("%0t: vote to X, vote to both rows of W, vote to row r of W, retire of row r of W", $realtime);
    mark_returns();
    vote(WORD_X, LANE_R);
    vote(WORD_W, BOTH_ROWS);
    vote(WORD_W, LANE_R);
    retire(WORD_W, ROW_R);
    idle(8);
    expect_return("retire of row r", 1);
    expect_word("after the retire", WORD_W, lanes(0, 0, 1, 0));
    check_memory("after the retire");
    read_back();
  endtask

  task automatic test_merge_head();
    $display("%0t: two votes to row r of W, then a vote to row s of W as the first entry leaves", $realtime);
    vote_two(WORD_W, LANE_R, WORD_W, LANE_R, 0);
    vote(WORD_W, LANE_S, 1);
    idle(8);
    expect_word("after the votes", WORD_W, lanes(2, 0, 1, 0));
    check_memory("after the votes");
    read_back();
  endtask

  task automatic test_merge_barrier();
    $display("%0t: votes to X and Y, votes to Z and row r of W, retire of row r of W, vote to row r of W",
             $realtime);
    mark_returns();
    vote_two(WORD_X, LANE_R, WORD_Y, LANE_R, 0);
    vote_two(WORD_Z, LANE_R, WORD_W, LANE_R, 2);
    retire(WORD_W, ROW_R, 3);
    vote(WORD_W, LANE_R, 3);
    idle(8);
    expect_return("retire of row r", 1);
    expect_word("after the votes", WORD_W, lanes(1, 0, 0, 0));
    check_memory("after the votes");
    read_back();
  endtask

  task automatic test_merge_limit();
    int count;
    $display("%0t: fill the queue with seven other words, then vote twice a cycle to row r of W", $realtime);
    count = 0;
    vote_two(8'h30, LANE_R, 8'h31, LANE_R, count);
    count = 2;
    for (int cycle_index = 1; cycle_index < 6; cycle_index++) begin
      vote_two(8'h30 + 8'(2 * cycle_index), LANE_R, 8'h31 + 8'(2 * cycle_index), LANE_R, count);
      count++;
    end

    // W enters as the eighth entry, behind seven others
    vote_two(8'h3c, LANE_R, WORD_W, LANE_R, 7);
    vote(WORD_W, LANE_R, 8);
    for (int cycle_index = 0; cycle_index < 8; cycle_index++)
      vote_two(WORD_W, LANE_R, WORD_W, LANE_R);
    idle(8);

    // every vote counts, with 18 votes to one lane in flight
    foreach (write_addr[index])
      if (write_addr[index] == WORD_W)
        $display("W written with %s", lanes_text(write_word[index]));
    expect_word("after the votes", WORD_W, lanes(18, 0, 0, 0));
    check_memory("after the votes");
    read_back();
  endtask

  initial begin
    real watchdog_us;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    watchdog_us = 200.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    $display("rml_bank_tb: test %s, clk %0.3f ns", test_name, period_ns);
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
        finish();
      end
    join_none

    start();
    case (test_name)
      "bank_forward_gap": test_forward_gap();
      "bank_forward_newest": test_forward_newest();
      "bank_merge_head": test_merge_head();
      "bank_merge_barrier": test_merge_barrier();
      "bank_merge_limit": test_merge_limit();
      default: fail({"unknown test ", test_name});
    endcase
    $display("%0d operations accepted, %0d retire words checked", accepted, returns_checked);
    finish();
  end

endmodule
