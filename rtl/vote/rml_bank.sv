// Accumulator bank

module rml_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        op_valid,
  input  logic        op_kind,
  input  logic [7:0]  op_addr,
  input  logic [3:0]  op_mask,
  output logic        op_ready,
  output logic        rd_valid,
  output logic [7:0]  rd_addr,
  output logic [31:0] rd_word,
  output logic        clear_done
);

  import rml_pkg::BANK_QUEUE_DEPTH;

  localparam int ENTRY_BITS = 13;

  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [3:0] queue_count;
  logic       push;
  logic       pop;

  logic [BANK_QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] entries;
  logic [ENTRY_BITS-1:0] head;
  logic                  head_kind;
  logic [3:0]            head_mask;
  logic [7:0]            head_addr;

  logic [7:0] sweep_addr;

  logic       s1_valid;
  logic       s1_report;
  logic       s1_kind;
  logic [7:0] s1_addr;
  logic [3:0] s1_mask;
  logic       hit1;
  logic       hit2;
  logic       hit3;

  logic        s2_valid;
  logic        s2_report;
  logic        s2_kind;
  logic [7:0]  s2_addr;
  logic [3:0]  s2_mask;
  logic        s2_take1;
  logic        s2_take2;
  logic        s2_take3;
  logic        s2_take_read;
  logic [31:0] read_data;
  logic [31:0] s2_read;
  logic [31:0] s2_base;
  logic [31:0] s2_new;

  logic        s3_valid;
  logic [7:0]  s3_addr;
  logic [31:0] s3_word;
  logic        s4_valid;
  logic [7:0]  s4_addr;
  logic [31:0] s4_word;
  logic [31:0] s5_word;

  logic report_clk;

  // track queue occupancy
  assign op_ready = clear_done & ~queue_count[3];
  assign push = op_valid & op_ready;
  assign pop = queue_count != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      queue_count <= queue_count + {3'd0, push} - {3'd0, pop};
    end
  end

  // hold each entry behind its own clock gate
  for (genvar entry = 0; entry < BANK_QUEUE_DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    rml_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {op_kind, op_mask, op_addr};
    end

    assign entries[entry] = stored;
  end

  assign head = entries[read_ptr];
  assign head_kind = head[12];
  assign head_mask = head[11:8];
  assign head_addr = head[7:0];

  // sweep every word after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_addr <= 8'd0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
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
      s1_report <= pop & head_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_done) begin
      s1_kind <= head_kind;
      s1_mask <= head_mask;
      s1_addr <= head_addr;
    end else begin
      s1_kind <= 1'b1;
      s1_mask <= 4'hf;
      s1_addr <= sweep_addr;
    end
  end

  rml_sram_2p u_sram (
    .clk     (clk),
    .rd_en   (pop),
    .rd_addr (head_addr),
    .rd_data (read_data),
    .wr_en   (s3_valid),
    .wr_addr (s3_addr),
    .wr_data (s3_word)
  );

  // compare with the three operations ahead, a cycle early
  assign hit1 = s2_valid && s2_addr == s1_addr;
  assign hit2 = s3_valid && s3_addr == s1_addr;
  assign hit3 = s4_valid && s4_addr == s1_addr;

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

  always_ff @(posedge clk) begin
    s2_kind <= s1_kind;
    s2_mask <= s1_mask;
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

  // increment or clear each masked lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [7:0] count;
      count = s2_base[8*lane +: 8];
      if (s2_kind) begin
        s2_new[8*lane +: 8] = s2_mask[lane] ? 8'd0 : count;
      end else if (s2_mask[lane] && count != 8'hff) begin
        s2_new[8*lane +: 8] = count + 8'd1;
      end else begin
        s2_new[8*lane +: 8] = count;
      end
    end
  end

  // write on port B and keep the two words before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_addr <= s2_addr;
    s3_word <= s2_new;
    s4_addr <= s3_addr;
    s4_word <= s3_word;
    s5_word <= s4_word;
  end

  // return the word of a retire operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= s2_report;
    end
  end

  rml_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (s2_report),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    rd_addr <= s2_addr;
    rd_word <= s2_base;
  end

endmodule
