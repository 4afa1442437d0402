// Partition link ends

module rml_vote_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bc_valid,
  input  logic        bc_flush,
  input  logic [31:0] bc_data,
  output logic        bc_credit,
  input  logic        clear_done,
  output logic        msg_valid,
  output logic        msg_flush,
  output logic [31:0] msg_data,
  input  logic        msg_ready,
  input  logic        cand_push,
  input  logic        cand_eof,
  input  logic [27:0] cand_word,
  output logic        cand_full,
  input  logic        cand_credit,
  output logic        send_valid,
  output logic        send_eof,
  output logic [27:0] send_data
);

  import rml_pkg::BC_FIFO_DEPTH;
  import rml_pkg::CAND_FIFO_DEPTH;
  import rml_pkg::CAND_CREDITS;

  logic [2:0] bc_write_ptr;
  logic [2:0] bc_read_ptr;
  logic [3:0] bc_count;
  logic       bc_pop;
  logic [3:0] credit_owed;
  logic       credit_send;

  logic [BC_FIFO_DEPTH-1:0][32:0] bc_entries;
  logic [32:0]                    bc_head;

  logic [1:0] cand_write_ptr;
  logic [1:0] cand_read_ptr;
  logic [2:0] cand_count;
  logic       cand_accept;
  logic [1:0] cand_credits;
  logic       send;

  logic [CAND_FIFO_DEPTH-1:0][28:0] cand_entries;
  logic [28:0]                      cand_head;
  logic                             send_clk;

  // track broadcast FIFO occupancy
  // The top sends only against a credit, so a message never meets a full FIFO.
  assign msg_valid = bc_count != 4'd0;
  assign bc_pop = msg_valid & msg_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_write_ptr <= 3'd0;
      bc_read_ptr <= 3'd0;
      bc_count <= 4'd0;
    end else begin
      if (bc_valid) begin
        bc_write_ptr <= bc_write_ptr + 3'd1;
      end
      if (bc_pop) begin
        bc_read_ptr <= bc_read_ptr + 3'd1;
      end
      bc_count <= bc_count + {3'd0, bc_valid} - {3'd0, bc_pop};
    end
  end

  // hold broadcast messages
  for (genvar entry = 0; entry < BC_FIFO_DEPTH; entry++) begin : g_bc_entry
    logic entry_clk;
    logic [32:0] stored;

    rml_clock_gate u_gate (
      .clk         (clk),
      .enable      (bc_valid && bc_write_ptr == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {bc_flush, bc_data};
    end

    assign bc_entries[entry] = stored;
  end

  assign bc_head = bc_entries[bc_read_ptr];
  assign msg_flush = bc_head[32];
  assign msg_data = bc_head[31:0];

  // return broadcast credits
  // The first eight credits wait for the clear sweep. Nothing can be popped
  // before them, so the owed count starts at the FIFO depth.
  assign credit_send = clear_done & (credit_owed != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_owed <= 4'(BC_FIFO_DEPTH);
      bc_credit <= 1'b0;
    end else begin
      credit_owed <= credit_owed + {3'd0, bc_pop} - {3'd0, credit_send};
      bc_credit <= credit_send;
    end
  end

  // track candidate FIFO occupancy
  assign cand_full = cand_count[2];
  assign cand_accept = cand_push & ~cand_full;
  assign send = (cand_count != 3'd0) & (cand_credits != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_write_ptr <= 2'd0;
      cand_read_ptr <= 2'd0;
      cand_count <= 3'd0;
    end else begin
      if (cand_accept) begin
        cand_write_ptr <= cand_write_ptr + 2'd1;
      end
      if (send) begin
        cand_read_ptr <= cand_read_ptr + 2'd1;
      end
      cand_count <= cand_count + {2'd0, cand_accept} - {2'd0, send};
    end
  end

  // hold candidates
  for (genvar entry = 0; entry < CAND_FIFO_DEPTH; entry++) begin : g_cand_entry
    logic entry_clk;
    logic [28:0] stored;

    rml_clock_gate u_gate (
      .clk         (clk),
      .enable      (cand_accept && cand_write_ptr == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {cand_eof, cand_word};
    end

    assign cand_entries[entry] = stored;
  end

  assign cand_head = cand_entries[cand_read_ptr];

  // count candidate credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_credits <= 2'(CAND_CREDITS);
    end else begin
      cand_credits <= cand_credits + {1'b0, cand_credit} - {1'b0, send};
    end
  end

  // drive the candidate link from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
    end else begin
      send_valid <= send;
    end
  end

  rml_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n) begin
      send_eof <= 1'b0;
    end else begin
      send_eof <= cand_head[28];
    end
  end

  // send only the parity with an end-of-frame
  always_ff @(posedge send_clk) begin
    send_data <= cand_head[28] ? {cand_head[27], 27'd0} : cand_head[27:0];
  end

endmodule
