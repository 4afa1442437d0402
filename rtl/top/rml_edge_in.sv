// Edge input buffer

module rml_edge_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        soft_flush,
  output logic        flush_room,
  input  logic        edge_valid,
  output logic        edge_ready,
  input  logic [47:0] edge_data,
  output logic        accepted,
  output logic        out_valid,
  output logic        out_flush,
  output logic [47:0] out_data,
  input  logic        out_ready
);

  logic [48:0] entry [2];
  logic [1:0]  entry_clk;
  logic        write_index;
  logic        read_index;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [1:0]  flush_waiting;
  logic [1:0]  flush_waiting_next;
  logic        push;
  logic        insert;
  logic        pop;

  // A software flush enters the buffer as a token between the edges, so
  // that it ends the frame after every edge accepted before it. The port
  // is held for the cycle in which the token takes its place.
  assign push = edge_valid & edge_ready;
  assign pop = out_valid & out_ready;
  assign insert = (flush_waiting != 2'd0) & ~push & ((count != 2'd2) | pop);
  assign count_next = count + {1'b0, push | insert} - {1'b0, pop};

  // Up to three flushes wait while the buffer is full. A flush write holds
  // its acknowledge until there is room, so none is lost.
  assign flush_waiting_next = flush_waiting - {1'b0, insert} + {1'b0, soft_flush};
  assign flush_room = flush_waiting_next != 2'd3;

  // entries load straight from the pins
  for (genvar index = 0; index < 2; index++) begin : g_entry
    localparam logic INDEX = index == 1;
    logic [48:0] data_q;

    rml_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push | insert) & (write_index == INDEX)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      data_q <= {insert, edge_data};
    end

    assign entry[index] = data_q;
  end

  // pointers and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      count <= 2'd0;
      flush_waiting <= 2'd0;
      edge_ready <= 1'b0;
      accepted <= 1'b0;
    end else begin
      write_index <= write_index ^ (push | insert);
      read_index <= read_index ^ pop;
      count <= count_next;
      flush_waiting <= flush_waiting_next;
      edge_ready <= enable & (count_next != 2'd2) & (flush_waiting_next == 2'd0);
      accepted <= push;
    end
  end

  assign out_valid = count != 2'd0;
  assign out_flush = entry[read_index][48];
  assign out_data = entry[read_index][47:0];

endmodule
