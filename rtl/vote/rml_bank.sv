// Accumulator bank

module rml_bank (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [1:0]      offer_valid,
  input  logic            offer_retire,
  input  logic [1:0][7:0] offer_addr,
  input  logic [1:0][3:0] offer_mask,
  output logic [1:0]      offer_room,
  output logic            rd_valid,
  output logic [7:0]      rd_addr,
  output logic [31:0]     rd_word,
  output logic            clear_done
);

  import rml_pkg::BANK_QUEUE_DEPTH;

  localparam int DEPTH = BANK_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int ENTRY_BITS = 25;

  logic [POINTER_BITS-1:0] write_ptr;
  logic [POINTER_BITS-1:0] read_ptr;
  logic [POINTER_BITS:0]   queue_count;
  logic                    pop;
  logic [POINTER_BITS-1:0] next_head;

  logic [DEPTH-1:0][ENTRY_BITS-1:0] entries;
  logic [DEPTH-1:0][7:0]            entry_addr;
  logic [DEPTH-1:0][3:0][3:0]       entry_increment;
  logic [DEPTH-1:0]                 mergeable;
  logic [DEPTH-1:0]                 open;

  logic                    accept0;
  logic                    accept1;
  logic                    same_word;
  logic                    separate1;
  logic [3:0][3:0]         add0;
  logic [3:0][3:0]         add1;
  logic [DEPTH-1:0]        match0;
  logic [DEPTH-1:0]        match1;
  logic                    merge0;
  logic                    merge1;
  logic                    append0;
  logic                    append1;
  logic                    append_retire;
  logic [POINTER_BITS-1:0] tail1;
  logic [DEPTH-1:0]        write0;
  logic [DEPTH-1:0]        write1;
  logic [3:0][3:0]         target0;
  logic [3:0][3:0]         target1;
  logic [3:0][3:0]         result0;
  logic [3:0][3:0]         result1;

  logic [ENTRY_BITS-1:0] head;
  logic                  head_retire;
  logic [3:0][3:0]       head_increment;
  logic [7:0]            head_addr;
  logic [3:0]            head_clear;

  logic [7:0] sweep_addr;
  logic       sweep_clk;
  logic       s1_clk;
  logic       s2_clk;
  logic       s3_clk;
  logic       s5_clk;
  logic       s4_keep;
  logic       s4_word_clk;
  logic       head_hit1;
  logic       head_hit2;
  logic       head_hit3;
  logic       read_needed;

  logic            s1_valid;
  logic            s1_report;
  logic [7:0]      s1_addr;
  logic [3:0]      s1_clear;
  logic [3:0][3:0] s1_add;
  logic            s1_hit1;
  logic            s1_hit2;
  logic            s1_hit3;
  logic            hit1;
  logic            hit2;
  logic            hit3;

  logic            s2_valid;
  logic            s2_report;
  logic [7:0]      s2_addr;
  logic [3:0]      s2_clear;
  logic [3:0][3:0] s2_add;
  logic            s2_take1;
  logic            s2_take2;
  logic            s2_take3;
  logic            s2_take_read;
  logic [31:0]     read_data;
  logic [31:0]     s2_read;
  logic [31:0]     s2_base;
  logic [31:0]     s2_new;

  logic        s3_valid;
  logic [7:0]  s3_addr;
  logic [31:0] s3_word;
  logic [31:0] s4_word;
  logic [31:0] s5_word;

  // offer room from occupancy alone
  // The head leaves in every cycle in which the queue holds an entry, so a full
  // queue still takes one offer, which is written into the head's place.
  assign offer_room[0] = clear_done;
  assign offer_room[1] = clear_done && queue_count != (POINTER_BITS + 1)'(DEPTH);

  // accept offers in order
  assign accept0 = offer_valid[0] & offer_room[0];
  assign accept1 = accept0 & offer_valid[1] & offer_room[1] & ~offer_retire;
  assign append_retire = accept0 & offer_retire;

  // combine two votes to one word
  assign same_word = accept1 && offer_addr[0] == offer_addr[1];
  assign separate1 = accept1 & ~same_word;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      add0[lane] = {3'd0, offer_mask[0][lane]} + {3'd0, same_word & offer_mask[1][lane]};
      add1[lane] = {3'd0, offer_mask[1][lane]};
    end
  end

  // close an entry to merges once a lane reaches 14
  // An offer adds at most 2 a lane, so no lane passes 15. The test is made on
  // the stored increments, in parallel with the address compares, so that it
  // stays out of the path that places an offer.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      open[entry] = mergeable[entry];
      for (int lane = 0; lane < 4; lane++) begin
        open[entry] = open[entry] && entry_increment[entry][lane] <= 4'd13;
      end
    end
  end

  // find the open entry of each word
  // The head is never mergeable, so the entry leaving the queue is never a
  // target. A word has at most one open entry, so each match is one-hot.
  always_comb begin
    target0 = '0;
    target1 = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      match0[entry] = !offer_retire && open[entry] && entry_addr[entry] == offer_addr[0];
      match1[entry] = open[entry] && entry_addr[entry] == offer_addr[1];
      target0 = target0 | ({16{match0[entry]}} & entry_increment[entry]);
      target1 = target1 | ({16{match1[entry]}} & entry_increment[entry]);
    end
  end

  assign merge0 = accept0 & (|match0);
  assign merge1 = separate1 & (|match1);
  assign append0 = accept0 & ~merge0;
  assign append1 = separate1 & ~merge1;
  assign tail1 = write_ptr + POINTER_BITS'(append0);

  // add each offer to its target, or to zero when it has none
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      result0[lane] = target0[lane] + add0[lane];
      result1[lane] = target1[lane] + add1[lane];
    end
  end

  // place each offer in its target or at the tail
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      write0[entry] = merge0 ? match0[entry] : append0 && write_ptr == POINTER_BITS'(entry);
      write1[entry] = merge1 ? match1[entry] : append1 && tail1 == POINTER_BITS'(entry);
    end
  end

  // track queue occupancy
  assign pop = queue_count != '0;
  assign next_head = read_ptr + POINTER_BITS'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      queue_count <= '0;
    end else begin
      write_ptr <= write_ptr + POINTER_BITS'(append0) + POINTER_BITS'(append1);
      read_ptr <= next_head;
      queue_count <= queue_count + (POINTER_BITS + 1)'(append0) + (POINTER_BITS + 1)'(append1) - (POINTER_BITS + 1)'(pop);
    end
  end

  // mark vote entries mergeable until a retire entry follows
  // A retire entry clears every flag, so no later vote merges past it. The
  // entry that becomes the head is cleared too, since it leaves next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mergeable <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (append_retire || next_head == POINTER_BITS'(entry)) begin
          mergeable[entry] <= 1'b0;
        end else if (write0[entry] || write1[entry]) begin
          mergeable[entry] <= 1'b1;
        end
      end
    end
  end

  // hold each entry behind its own clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    rml_clock_gate u_gate (
      .clk         (clk),
      .enable      (write0[entry] | write1[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write0[entry]) begin
        stored <= {offer_retire, result0, offer_addr[0]};
      end else begin
        stored <= {1'b0, result1, offer_addr[1]};
      end
    end

    assign entries[entry] = stored;
    assign entry_addr[entry] = stored[7:0];
    assign entry_increment[entry] = stored[23:8];
  end

  assign head = entries[read_ptr];
  assign head_retire = head[24];
  assign head_increment = head[23:8];
  assign head_addr = head[7:0];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      head_clear[lane] = head_retire && head_increment[lane] != 4'd0;
    end
  end

  // Sweep every word after reset. The gate opens in reset too, so that a
  // reset that is low from the start still clears clear_done.
  rml_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (~rst_n | ~clear_done),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_addr <= 8'd0;
      clear_done <= 1'b0;
    end else begin
      sweep_addr <= sweep_addr + 8'd1;
      clear_done <= sweep_addr == 8'hff;
    end
  end

  // read on port A
  // The sweep enters here as clear operations of every lane, so that the
  // forwarding compares cover its last writes like those of any operation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_report <= 1'b0;
    end else begin
      s1_valid <= pop | ~clear_done;
      s1_report <= pop & head_retire;
    end
  end

  // load stage 1 only for an operation or a sweep write
  rml_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (pop | ~clear_done),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    if (clear_done) begin
      s1_clear <= head_clear;
      s1_add <= head_retire ? '0 : head_increment;
      s1_addr <= head_addr;
    end else begin
      s1_clear <= 4'hf;
      s1_add <= '0;
      s1_addr <= sweep_addr;
    end
  end

  // read only an entry whose word no operation ahead will forward
  // The head is compared with the operations that will be in cycles 2 to 4
  // when it reaches cycle 1, so a read is skipped exactly when the select
  // stage takes another copy. The compares are registered for that select.
  assign head_hit1 = s1_valid && s1_addr == head_addr;
  assign head_hit2 = s2_valid && s2_addr == head_addr;
  assign head_hit3 = s3_valid && s3_addr == head_addr;
  assign read_needed = pop && !head_hit1 && !head_hit2 && !head_hit3;

  rml_sram_2p u_sram (
    .clk     (clk),
    .rd_en   (read_needed),
    .rd_addr (head_addr),
    .rd_data (read_data),
    .wr_en   (s3_valid),
    .wr_addr (s3_addr),
    .wr_data (s3_word)
  );

  // keep the compares with cycle 1's operation
  // Sweep addresses never repeat within the pipeline, so a sweep step has no match.
  always_ff @(posedge s1_clk) begin
    s1_hit1 <= clear_done & head_hit1;
    s1_hit2 <= clear_done & head_hit2;
    s1_hit3 <= clear_done & head_hit3;
  end

  assign hit1 = s1_valid && s1_hit1;
  assign hit2 = s1_valid && s1_hit2;
  assign hit3 = s1_valid && s1_hit3;

  // select the newest copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_report <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_report <= s1_report;
    end
  end

  rml_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_clear <= s1_clear;
    s2_add <= s1_add;
    s2_addr <= s1_addr;
    s2_take1 <= hit1;
    s2_take2 <= ~hit1 & hit2;
    s2_take3 <= ~hit1 & ~hit2 & hit3;
    s2_take_read <= ~hit1 & ~hit2 & ~hit3;
    s2_read <= read_data;
  end

  assign s2_base = ({32{s2_take1}} & s3_word)
                 | ({32{s2_take2}} & s4_word)
                 | ({32{s2_take3}} & s5_word)
                 | ({32{s2_take_read}} & s2_read);

  // add each lane's increment with saturation, or clear it
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [8:0] total;
      total = {1'b0, s2_base[8*lane +: 8]} + {5'd0, s2_add[lane]};
      if (s2_clear[lane]) begin
        s2_new[8*lane +: 8] = 8'd0;
      end else if (total[8]) begin
        s2_new[8*lane +: 8] = 8'hff;
      end else begin
        s2_new[8*lane +: 8] = total[7:0];
      end
    end
  end

  // write on port B and keep the two words before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  rml_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_addr <= s2_addr;
    s3_word <= s2_new;
  end

  // The first older copy is read through s2_take2 in the next cycle, or
  // becomes the oldest copy for the head that may enter cycle 1 now, so it
  // loads only when one of those two has its address. Sweep addresses never
  // repeat within the pipeline, so the sweep needs no compare.
  assign s4_keep = hit2 || head_hit3;

  rml_clock_gate u_s4_word_gate (
    .clk         (clk),
    .enable      (s4_keep),
    .test_enable (scan_en),
    .gated_clk   (s4_word_clk)
  );

  always_ff @(posedge s4_word_clk) begin
    s4_word <= s3_word;
  end

  // The oldest copy is read only through s2_take3, which is registered from
  // the same match, so it loads only on that match.
  rml_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (hit3),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_word <= s4_word;
  end

  // return the word of a retire operation
  // The word leaves from the select stage unregistered, and the retire unit
  // registers the half that it keeps.
  assign rd_valid = s2_report;
  assign rd_addr = s2_addr;
  assign rd_word = s2_base;

endmodule
