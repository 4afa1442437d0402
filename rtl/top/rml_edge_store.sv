// Edge store

module rml_edge_store #(
  parameter int SLOTS = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   wr_valid,
  input  logic                   wr_flush,
  input  logic [31:0]            wr_record,
  output logic                   wr_ready,
  input  logic                   hold,
  input  logic [SLOTS-1:0]       rd_valid,
  input  logic [SLOTS-1:0][10:0] rd_word,
  output logic [SLOTS-1:0]       data_valid,
  output logic [SLOTS-1:0][63:0] data_word,
  output logic [12:0]            write_count,
  output logic [12:0]            current_start,
  output logic [12:0]            previous_start,
  output logic [12:0]            previous_end,
  output logic                   parity
);

  localparam int MACROS = 4;

  logic [31:0] buffer;
  logic        buffer_valid;
  logic        buffer_clk;
  logic        buffer_load;
  logic        flush_take;

  logic [1:0]  write_macro;
  logic [12:0] write_count_back;
  logic        conflict;
  logic        commit;
  logic        current_full;
  logic        previous_reached;

  logic [MACROS-1:0]            macro_enable;
  logic [MACROS-1:0]            macro_write;
  logic [MACROS-1:0]            macro_half;
  logic [MACROS-1:0][8:0]       macro_addr;
  logic [MACROS-1:0][63:0]      macro_dout;
  logic [MACROS-1:0][63:0]      dout_q;
  logic [MACROS-1:0][SLOTS-1:0] read_hit;
  logic [MACROS-1:0][SLOTS-1:0] read_done;

  logic [SLOTS-1:0]       tag_valid [3];
  logic [SLOTS-1:0][1:0]  tag_macro [3];

  // one-entry write buffer, which also drives the macros' data pins
  assign wr_ready = ~buffer_valid;
  assign buffer_load = wr_valid & ~wr_flush & wr_ready;
  assign flush_take = wr_valid & wr_flush & wr_ready;

  rml_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_load),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer <= wr_record;
  end

  // write when the collector leaves the record's macro free
  assign write_macro = write_count[2:1];
  assign write_count_back = {~write_count[12], write_count[11:0]};

  always_comb begin
    conflict = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rd_valid[slot] && rd_word[slot][1:0] == write_macro) begin
        conflict = 1'b1;
      end
    end
  end

  assign commit = buffer_valid & ~hold & ~conflict;

  // frame ranges, kept as start pointers
  assign current_full = current_start == write_count_back;
  assign previous_reached = (previous_start != previous_end) & (previous_start == write_count_back);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      write_count <= 13'd0;
      current_start <= 13'd0;
      previous_start <= 13'd0;
      previous_end <= 13'd0;
      parity <= 1'b0;
    end else begin
      if (buffer_load) begin
        buffer_valid <= 1'b1;
      end else if (commit) begin
        buffer_valid <= 1'b0;
      end

      if (flush_take) begin
        previous_end <= write_count;
        previous_start <= current_start;
        current_start <= write_count;
        parity <= ~parity;
      end else if (commit) begin
        write_count <= write_count + 13'd1;
        if (current_full) begin
          current_start <= current_start + 13'd1;
        end
        if (previous_reached) begin
          previous_start <= previous_start + 13'd1;
        end
      end
    end
  end

  // macro input registers
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        read_hit[macro][slot] = rd_valid[slot] & (rd_word[slot][1:0] == macro[1:0]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= '0;
      macro_write <= '0;
    end else begin
      for (int macro = 0; macro < MACROS; macro++) begin
        macro_enable[macro] <= (commit & (write_macro == macro[1:0])) | (|read_hit[macro]);
        macro_write[macro] <= commit & (write_macro == macro[1:0]);
      end
    end
  end

  // macros, with their outputs registered next to the pins
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic        access;
    logic        access_clk;
    logic        read_clk;
    logic        half_q;
    logic [8:0]  addr_q;
    logic [63:0] read_q;

    // load the address and half only for an access of this macro
    assign access = (commit && write_macro == macro[1:0]) || (|read_hit[macro]);

    rml_clock_gate u_access_gate (
      .clk         (clk),
      .enable      (access),
      .test_enable (scan_en),
      .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
      half_q <= write_count[0];
      if (commit && write_macro == macro[1:0]) begin
        addr_q <= write_count[11:3];
      end else if (SLOTS > 1 && read_hit[macro][SLOTS-1]) begin
        addr_q <= rd_word[SLOTS-1][10:2];
      end else begin
        addr_q <= rd_word[0][10:2];
      end
    end

    assign macro_half[macro] = half_q;
    assign macro_addr[macro] = addr_q;

    rml_sram_1p u_sram (
      .clk     (clk),
      .enable  (macro_enable[macro]),
      .write   (macro_write[macro]),
      .addr    (macro_addr[macro]),
      .wr_data ({buffer, buffer}),
      .wr_mask ({{32{macro_half[macro]}}, {32{~macro_half[macro]}}}),
      .rd_data (macro_dout[macro])
    );

    // Register the read word in the cycle after the macro's read edge, the
    // only cycle in which data_valid follows it.
    rml_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (|read_done[macro]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_q <= macro_dout[macro];
    end

    assign dout_q[macro] = read_q;
  end

  // reads whose word is on the macro outputs in this cycle
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        read_done[macro][slot] = tag_valid[1][slot] && (tag_macro[1][slot] == macro[1:0]);
      end
    end
  end

  // read tags follow the macro latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        tag_valid[stage] <= '0;
      end
    end else begin
      tag_valid[0] <= rd_valid;
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];
    end
  end

  // The macro tag only moves with a read, so that a word stays selected
  // until the next one arrives.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rd_valid[slot]) begin
        tag_macro[0][slot] <= rd_word[slot][1:0];
      end
      if (tag_valid[0][slot]) begin
        tag_macro[1][slot] <= tag_macro[0][slot];
      end
      if (tag_valid[1][slot]) begin
        tag_macro[2][slot] <= tag_macro[1][slot];
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      data_valid[slot] = tag_valid[2][slot];
      data_word[slot] = dout_q[tag_macro[2][slot]];
    end
  end

endmodule
