// rml_raster directed testbench
`timescale 1ns/1ps
module rml_raster_tb;

  localparam int BANKS = 4;
  localparam int VOTES = 16;
  localparam logic [1:0] PART = 2'd0;

  // an edge at bin column 2, bin row 10, direction 0 (x-major, slope 0)
  localparam int EDGE_X = 8;
  localparam int EDGE_Y = 40;
  localparam int DIRECTION = 0;
  localparam int BUSY_BANK = 3;

  // ports
  logic                 clk = 1'b0;
  logic                 rst_n = 1'b1;
  logic                 scan_en = 1'b0;
  logic                 msg_valid = 1'b0;
  logic                 msg_flush = 1'b0;
  logic [31:0]          msg_data = '0;
  logic                 msg_ready;
  logic                 win_req;
  logic [9:0]           win_row;
  logic                 win_flush;
  logic                 win_ack = 1'b0;
  logic [3:0][1:0]      op_valid;
  logic [3:0][1:0][7:0] op_addr;
  logic [3:0][1:0][3:0] op_mask;
  logic [3:0][1:0]      op_room = '1;
  logic [3:0]           old_pending;
  logic [3:0]           retire_busy = '0;
  logic                 retire_idle = 1'b1;
  logic                 mark_valid;
  logic [3:0]           mark_group;
  logic [31:0]          mark_rows_lo;
  logic [31:0]          mark_rows_hi;
  logic [31:0]          guard_lo;
  logic [31:0]          guard_hi;
  logic                 drop_pulse;

  rml_raster dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .part_id      (PART),
    .msg_valid    (msg_valid),
    .msg_flush    (msg_flush),
    .msg_data     (msg_data),
    .msg_ready    (msg_ready),
    .win_req      (win_req),
    .win_row      (win_row),
    .win_flush    (win_flush),
    .win_ack      (win_ack),
    .op_valid     (op_valid),
    .op_addr      (op_addr),
    .op_mask      (op_mask),
    .op_room      (op_room),
    .old_pending  (old_pending),
    .retire_busy  (retire_busy),
    .retire_idle  (retire_idle),
    .mark_valid   (mark_valid),
    .mark_group   (mark_group),
    .mark_rows_lo (mark_rows_lo),
    .mark_rows_hi (mark_rows_hi),
    .guard_lo     (guard_lo),
    .guard_hi     (guard_hi),
    .drop_pulse   (drop_pulse)
  );

  string test_name = "";
  real   period_ns = 8.474;
  real   drive_ns = 8.474 / 8.0;
  int    errors = 0;

  // Generate the clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.474;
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
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #(drive_ns);
    end
  endtask

  // Word map of the specification
  function automatic int bank_of(input int row, input int column);
    return ((column >> 1) + 2 * ((row % 32) >> 1)) % 4;
  endfunction

  function automatic int address_of(input int row, input int column);
    return (((row % 32) >> 1) << 4) | (((column % 128) >> 1) >> 2);
  endfunction

  function automatic int lane_of(input int row, input int column);
    return 2 * (row % 2) + (column % 2);
  endfunction

  // Votes expected and received, by bank, word and lane
  int expected_votes [BANKS][256][4];
  int received_votes [BANKS][256][4];
  int bank_updates [BANKS];

  // Answer window requests at once, as an idle retire unit does
  always @(posedge clk) begin
    #(drive_ns);
    win_ack = win_req === 1'b1 && win_ack !== 1'b1;
  end

  // Take the offers as a bank does: offer 1 only beside offer 0, with room for two
  longint taken_cycles [BANKS][$];
  int     taken_counts [BANKS][$];

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if ($isunknown(op_valid) || $isunknown(msg_ready) || $isunknown(win_req) || $isunknown(mark_valid))
        fail("a control output is unknown");
      for (int b = 0; b < BANKS; b++) begin
        int taken;
        taken = 0;
        for (int offer = 0; offer < 2; offer++) begin
          if (op_valid[b][offer] === 1'b1 && op_room[b][0] === 1'b1 && (offer == 0 || op_room[b][1] === 1'b1)) begin
            for (int lane = 0; lane < 4; lane++)
              if (op_mask[b][offer][lane])
                received_votes[b][op_addr[b][offer]][lane]++;
            taken++;
          end
        end
        if (taken != 0) begin
          taken_cycles[b].push_back(cycle);
          taken_counts[b].push_back(taken);
          bank_updates[b] += taken;
          $display("%0t: bank %0d takes %0d update%s", $realtime, b, taken, taken > 1 ? "s" : "");
        end
      end
    end
  end

  // Reset the unit
  task automatic start();
    for (int b = 0; b < BANKS; b++) begin
      bank_updates[b] = 0;
      for (int word = 0; word < 256; word++)
        for (int lane = 0; lane < 4; lane++) begin
          expected_votes[b][word][lane] = 0;
          received_votes[b][word][lane] = 0;
        end
    end
    #1.0;
    rst_n = 1'b0;
    #(10 * period_ns + 0.3);
    rst_n = 1'b1;
    idle(4);
    $display("%0t: reset done", $realtime);
  endtask

  // Step table entries of the directions in use, from the specification's rule
  function automatic void step_entry(input int direction, output bit x_major, output int slope, output int sign_x,
                                     output int sign_y);
    case (direction)
      0: begin x_major = 1'b1; slope = 0; sign_x = 1; sign_y = 1; end
      32: begin x_major = 1'b0; slope = 0; sign_x = 1; sign_y = 1; end
      default: begin
        x_major = 1'b1; slope = 0; sign_x = 1; sign_y = 1;
        fail($sformatf("direction %0d is not in the bench's step table", direction));
      end
    endcase
  endfunction

  // Send one edge record and add its votes by the step rule
  task automatic send_edge(input int x, input int y, input int direction);
    int waited;
    bit x_major;
    int slope;
    int sign_x;
    int sign_y;
    step_entry(direction, x_major, slope, sign_x, sign_y);
    for (int k = 1; k <= VOTES; k++) begin
      int column;
      int row;
      if (x_major) begin
        column = (x >> 2) + sign_x * k;
        row = (256 * y + 128 + sign_y * 4 * k * slope) >>> 10;
      end else begin
        row = (y >> 2) + sign_y * k;
        column = (256 * x + 128 + sign_x * 4 * k * slope) >>> 10;
      end
      if (row >= 0 && row <= 1023 && row < (y >> 2) + 16 && column >= 128 * PART && column < 128 * (PART + 1))
        expected_votes[bank_of(row, column)][address_of(row, column)][lane_of(row, column)]++;
    end
    msg_valid = 1'b1;
    msg_flush = 1'b0;
    msg_data = {1'b0, 1'b0, 7'(direction), 12'(y), 11'(x)};
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (msg_ready !== 1'b1 && waited < 100);
    @(posedge clk);
    #(drive_ns);
    msg_valid = 1'b0;
    if (waited >= 100)
      fail("the edge was not taken within 100 cycles");
    $display("%0t: edge at (%0d, %0d), direction %0d, sent", $realtime, x, y, direction);
  endtask

  // Compare every vote with the step rule
  task automatic check_votes();
    int differ;
    differ = 0;
    for (int b = 0; b < BANKS; b++)
      for (int word = 0; word < 256; word++)
        for (int lane = 0; lane < 4; lane++)
          if (received_votes[b][word][lane] != expected_votes[b][word][lane]) begin
            differ++;
            fail($sformatf("bank %0d word %02h lane %0d got %0d votes, expected %0d", b, word, lane,
                           received_votes[b][word][lane], expected_votes[b][word][lane]));
          end
    if (differ == 0)
      $display("%0t: every vote in its bin", $realtime);
  endtask

  // Wait for the next cycle in which a bank takes updates
  task automatic next_take(input int bank, output int taken, output longint when);
    int seen;
    int waited;
    seen = taken_counts[bank].size();
    waited = 0;
    while (taken_counts[bank].size() == seen && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    #(drive_ns);
    if (taken_counts[bank].size() == seen) begin
      fail($sformatf("bank %0d took no update within 100 cycles", bank));
      taken = 0;
      when = cycle;
    end else begin
      taken = taken_counts[bank][seen];
      when = taken_cycles[bank][seen];
    end
  endtask

  // Check the cycles in which one bank took its updates
  task automatic check_bank_pace(input int bank, input int updates, input int cycles);
    longint span;
    if (bank_updates[bank] != updates) begin
      fail($sformatf("bank %0d took %0d updates, expected %0d", bank, bank_updates[bank], updates));
    end else begin
      span = taken_cycles[bank][taken_cycles[bank].size() - 1] - taken_cycles[bank][0] + 1;
      if (span != cycles)
        fail($sformatf("bank %0d took its %0d updates over %0d cycles, expected %0d", bank, updates, span, cycles));
      else
        $display("%0t: bank %0d took its %0d updates in %0d cycles", $realtime, bank, updates, cycles);
    end
  endtask

  // Tests
  // The edge votes in bin columns 3 to 18 of bin row 10, tiles 1 to 9. Tile 5
  // holds steps 8 and 9, one update of the first half-edge, so bank 3 gets
  // tiles 1 and 5 from the first half and tile 9 from the second. Halves
  // enter the pool one a cycle, and the pool offers each bank up to two
  // updates a cycle, so bank 3 must be done in two cycles.
  task automatic test_two_offers();
    $display("%0t: one edge with three updates for bank %0d, room for two in every bank", $realtime, BUSY_BANK);
    send_edge(EDGE_X, EDGE_Y, DIRECTION);
    idle(20);
    check_votes();
    check_bank_pace(BUSY_BANK, 3, 2);
  endtask

  // Bank 3 takes one offer in the cycle of its first offer, as with a full
  // queue, so that tile 5 of the older half is left beside tile 9 of the
  // younger half. The two must then leave together in the next cycle.
  task automatic test_two_offers_mixed();
    $display("%0t: the same edge, bank %0d with room for one until it takes its first update", $realtime,
             BUSY_BANK);
    op_room[BUSY_BANK] = 2'b01;
    fork
      begin
        send_edge(EDGE_X, EDGE_Y, DIRECTION);
      end
      begin
        while (taken_cycles[BUSY_BANK].size() == 0)
          @(posedge clk);
        #(drive_ns);
        op_room[BUSY_BANK] = 2'b11;
      end
    join
    idle(20);
    check_votes();
    check_bank_pace(BUSY_BANK, 3, 2);
    if (taken_counts[BUSY_BANK].size() >= 2 && taken_counts[BUSY_BANK][1] != 2)
      fail($sformatf("bank %0d took %0d updates in its second cycle, expected 2", BUSY_BANK,
                     taken_counts[BUSY_BANK][1]));
  endtask

  // For every bank B and pool place P, a half-edge with two updates for B
  // (tiles T and T + 4 of bin row 1022) enters place P, behind P single
  // votes in bin row 1023 whose banks have no room, as when the retire unit
  // holds offer 0 of a bank. With room for two, B must take both updates of
  // the half in one cycle. In the second pass B takes one of them first and
  // then has no room until the next half-edge, which holds a third update
  // for B, is in the pool. The older update and the younger one must then
  // leave together.
  task automatic test_offer_places();
    for (int pass = 0; pass < 2; pass++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int place = 0; place < 3; place++) begin
          int held [$];
          int taken;
          longint when;
          int base;
          base = 16 * (3 * bank + place) % 96;
          $display("%0t: %s, bank %0d, place %0d", $realtime, pass == 0 ? "two updates of one half" :
                   "older and younger half", bank, place);

          // hold P single votes in banks other than B
          for (int filler = 0; filler < place; filler++) begin
            int other;
            other = (bank + 1 + filler) % BANKS;
            held.push_back(other);
            op_room[other] = 2'b00;
            send_edge(4 * (base + 2 * ((other + 2) % 4)), 4 * 1022, 32);
          end
          idle(2);

          // send the half-edge with two updates for B
          op_room[bank] = pass == 0 ? 2'b11 : 2'b01;
          send_edge(4 * (base + 2 * ((bank + 2) % 4)), 4 * 1022, DIRECTION);
          next_take(bank, taken, when);
          if (pass == 0) begin
            if (taken != 2)
              fail($sformatf("bank %0d took %0d update of a half with two, room for two", bank, taken));
          end else begin
            op_room[bank] = 2'b00;
            foreach (held[index])
              op_room[held[index]] = 2'b11;
            idle(6);
            op_room[bank] = 2'b11;
            next_take(bank, taken, when);
            if (taken != 2)
              fail($sformatf("bank %0d took %0d update of an older and a younger half, room for two", bank,
                             taken));
          end
          op_room = '1;
          idle(12);
        end
      end
    end
    check_votes();
  endtask

  initial begin
    real watchdog_us;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    watchdog_us = 100.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    $display("rml_raster_tb: test %s, clk %0.3f ns", test_name, period_ns);
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
        finish();
      end
    join_none

    start();
    case (test_name)
      "raster_two_offers": test_two_offers();
      "raster_two_offers_mixed": test_two_offers_mixed();
      "raster_offer_places": test_offer_places();
      default: fail({"unknown test ", test_name});
    endcase
    finish();
  end

endmodule
