// Bank queue bound in the partition

// An entry stays mergeable for at most 7 cycles after it is written, and the
// rasterizer's pool holds 3 half-edges and takes in at most one a cycle. A
// half has at most one slot for each word and lane, so it adds at most 1 to a
// lane of an entry. For every mergeable entry, its lane count, the places
// with a pending vote to that lane and its distance from the queue head then
// add up to at most 10. The other terms keep this inductive.
module queue_bound_check #(
  parameter int BANKS = rml_pkg::BANKS,
  parameter int DEPTH = rml_pkg::BANK_QUEUE_DEPTH,
  parameter int HALVES = 3,
  parameter int SLOTS = 8,
  parameter int SPAN = 10
) (
  input logic                                  clk,
  input logic                                  rst_n,
  input logic                                  test_mode,
  input logic                                  scan_en,
  input logic [HALVES-1:0][SLOTS-1:0]          pool_valid,
  input logic [HALVES-1:0][SLOTS-1:0][1:0]     pool_bank,
  input logic [HALVES-1:0][SLOTS-1:0][7:0]     pool_addr,
  input logic [HALVES-1:0][SLOTS-1:0][3:0]     pool_mask,
  input logic [HALVES-1:0][HALVES-1:0]         pool_older,
  input logic                                  slot_valid,
  input logic [SPAN-1:0]                       slot_x_major,
  input logic [BANKS-1:0][DEPTH-1:0]           mergeable,
  input logic [BANKS-1:0][DEPTH-1:0][7:0]      entry_addr,
  input logic [BANKS-1:0][DEPTH-1:0][3:0][3:0] entry_increment,
  input logic [BANKS-1:0][2:0]                 read_ptr,
  input logic [BANKS-1:0][2:0]                 write_ptr,
  input logic [BANKS-1:0][3:0]                 queue_count
);

  logic             started = 1'b0;
  logic             functional;
  logic             reset_first;
  logic             pool_holds;
  logic [BANKS-1:0] queue_holds;
  logic [BANKS-1:0] count_holds;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign functional = !scan_en && !test_mode;
  assign reset_first = started || !rst_n;

  // pool
  always_comb begin
    pool_holds = 1'b1;

    // one slot a half for each word and lane
    for (int half = 0; half < HALVES; half++) begin
      for (int first = 0; first < SLOTS; first++) begin
        for (int second = first + 1; second < SLOTS; second++) begin
          if (pool_valid[half][first] && pool_valid[half][second]
              && pool_bank[half][first] == pool_bank[half][second]
              && pool_addr[half][first] == pool_addr[half][second]
              && (pool_mask[half][first] & pool_mask[half][second]) != 4'd0) begin
            pool_holds = 1'b0;
          end
        end
      end
    end

    // strict age order of the occupied places
    for (int older = 0; older < HALVES; older++) begin
      for (int younger = 0; younger < HALVES; younger++) begin
        if (older != younger && pool_valid[older] != '0 && pool_valid[younger] != '0
            && pool_older[older][younger] == pool_older[younger][older]) begin
          pool_holds = 1'b0;
        end
        for (int third = 0; third < HALVES; third++) begin
          if (third != older && third != younger && older != younger
              && pool_valid[older] != '0 && pool_valid[younger] != '0 && pool_valid[third] != '0
              && pool_older[older][younger] && pool_older[younger][third]
              && !pool_older[older][third]) begin
            pool_holds = 1'b0;
          end
        end
      end
    end

    // one axis for every step of a waiting half
    if (slot_valid && slot_x_major != '0 && slot_x_major != '1) begin
      pool_holds = 1'b0;
    end
  end

  // queues and counts
  always_comb begin
    logic [2:0] distance;
    logic [5:0] total;
    logic       pending;
    queue_holds = '1;
    count_holds = '1;

    for (int bank = 0; bank < BANKS; bank++) begin
      // queue pointers
      if (write_ptr[bank] != read_ptr[bank] + queue_count[bank][2:0] || queue_count[bank] > 4'd8) begin
        queue_holds[bank] = 1'b0;
      end

      for (int entry = 0; entry < DEPTH; entry++) begin
        distance = 3'(entry) - read_ptr[bank];
        if (mergeable[bank][entry]) begin
          // inside the queue and behind its head
          if (distance == 3'd0 || {1'b0, distance} >= queue_count[bank]) begin
            queue_holds[bank] = 1'b0;
          end

          // one mergeable entry a word
          for (int other = entry + 1; other < DEPTH; other++) begin
            if (mergeable[bank][other] && entry_addr[bank][other] == entry_addr[bank][entry]) begin
              queue_holds[bank] = 1'b0;
            end
          end

          // count, pending places and distance
          for (int lane = 0; lane < 4; lane++) begin
            total = 6'(entry_increment[bank][entry][lane]) + 6'(distance);
            for (int half = 0; half < HALVES; half++) begin
              pending = 1'b0;
              for (int slot = 0; slot < SLOTS; slot++) begin
                if (pool_valid[half][slot] && pool_bank[half][slot] == 2'(bank)
                    && pool_addr[half][slot] == entry_addr[bank][entry]
                    && pool_mask[half][slot][lane]) begin
                  pending = 1'b1;
                end
              end
              total = total + 6'(pending);
            end
            if (total > 6'd10) begin
              count_holds[bank] = 1'b0;
            end
          end
        end
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic queue;
    logic count;
    assign queue = queue_holds[bank];
    assign count = count_holds[bank];
  end

endmodule

bind rml_vote queue_bound_check u_queue_bound_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .test_mode       (test_mode),
  .scan_en         (scan_en),
  .pool_valid      (u_raster.pool_valid),
  .pool_bank       (u_raster.pool_bank),
  .pool_addr       (u_raster.pool_addr),
  .pool_mask       (u_raster.pool_mask),
  .pool_older      (u_raster.pool_older),
  .slot_valid      (u_raster.slot_valid),
  .slot_x_major    (u_raster.slot_x_major),
  .mergeable       ({g_bank[3].u_bank.mergeable, g_bank[2].u_bank.mergeable,
                     g_bank[1].u_bank.mergeable, g_bank[0].u_bank.mergeable}),
  .entry_addr      ({g_bank[3].u_bank.entry_addr, g_bank[2].u_bank.entry_addr,
                     g_bank[1].u_bank.entry_addr, g_bank[0].u_bank.entry_addr}),
  .entry_increment ({g_bank[3].u_bank.entry_increment, g_bank[2].u_bank.entry_increment,
                     g_bank[1].u_bank.entry_increment, g_bank[0].u_bank.entry_increment}),
  .read_ptr        ({g_bank[3].u_bank.read_ptr, g_bank[2].u_bank.read_ptr,
                     g_bank[1].u_bank.read_ptr, g_bank[0].u_bank.read_ptr}),
  .write_ptr       ({g_bank[3].u_bank.write_ptr, g_bank[2].u_bank.write_ptr,
                     g_bank[1].u_bank.write_ptr, g_bank[0].u_bank.write_ptr}),
  .queue_count     ({g_bank[3].u_bank.queue_count, g_bank[2].u_bank.queue_count,
                     g_bank[1].u_bank.queue_count, g_bank[0].u_bank.queue_count})
);
