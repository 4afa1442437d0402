// Edge broadcast and frame control

module rml_broadcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_flush,
  input  logic [10:0] in_x,
  input  logic [11:0] in_y,
  input  logic [6:0]  in_direction,
  input  logic        in_polarity,
  output logic        in_ready,
  input  logic [3:0]  credit_return,
  input  logic        store_ready,
  input  logic        frame_done,
  output logic        send_valid,
  output logic        send_flush,
  output logic [31:0] send_data,
  output logic        parity,
  output logic        sweep_done
);

  logic [3:0][3:0] credits;
  logic [3:0]      returned;
  logic [11:0]     last_y;
  logic            frame_open;
  logic            credits_ok;
  logic            y_drop;
  logic            flush_wanted;
  logic            flush_go;
  logic            edge_go;

  // one message needs a credit of every partition and a free store buffer
  always_comb begin
    credits_ok = 1'b1;
    for (int part = 0; part < 4; part++) begin
      if (credits[part] == 4'd0) begin
        credits_ok = 1'b0;
      end
    end
  end

  // a frame ends on a software flush or a drop of y, once for both
  assign y_drop = in_valid & ~in_flush & (in_y < last_y);
  assign flush_wanted = (in_valid & in_flush) | y_drop;

  // a flush waits while the frame before the current one is incomplete
  assign flush_go = flush_wanted & credits_ok & store_ready & ~frame_open;
  assign edge_go = in_valid & ~flush_wanted & credits_ok & store_ready;

  // a flush token leaves with its flush, an edge that dropped y stays
  assign in_ready = edge_go | (flush_go & in_flush);
  assign send_valid = flush_go | edge_go;
  assign send_flush = flush_go;
  assign send_data = flush_go ? 32'd0 : {parity, in_polarity, in_direction, in_y, in_x};

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_y <= 12'd0;
      parity <= 1'b0;
      frame_open <= 1'b0;
    end else begin
      if (flush_go) begin
        last_y <= 12'd0;
      end else if (edge_go) begin
        last_y <= in_y;
      end
      parity <= parity ^ flush_go;
      if (flush_go) begin
        frame_open <= 1'b1;
      end else if (frame_done) begin
        frame_open <= 1'b0;
      end
    end
  end

  // broadcast credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= '0;
      returned <= '0;
      sweep_done <= 1'b0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        credits[part] <= credits[part] + {3'd0, credit_return[part]} - {3'd0, send_valid};
      end
      returned <= returned | credit_return;
      sweep_done <= &returned;
    end
  end

endmodule
