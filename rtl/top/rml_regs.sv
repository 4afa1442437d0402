// Control and status registers

module rml_regs (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           req,
  input  logic           req_write,
  input  logic [9:0]     req_addr,
  input  logic [7:0]     req_wdata,
  output logic           ack,
  output logic [31:0]    rsp_rdata,
  output logic           rsp_error,

  output logic           soft_flush,
  input  logic           flush_room,
  output logic [7:0]     peak_threshold,
  output logic [3:0]     dist_tol,
  output logic [7:0]     ring_min,
  output logic [3:0]     min_rings,
  output logic [4:0]     code_split,

  input  logic           edge_accepted,
  input  logic           zero_dropped,
  input  logic           checked,
  input  logic           marker_sent,
  input  logic           rejected,
  input  logic [3:0][3:0] dropped_low,
  input  logic           frame_parity,
  input  logic           sweep_done,
  input  logic           collector_busy
);

  import rml_pkg::*;

  // word addresses
  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_PEAK_THRESHOLD = 10'h001;
  localparam logic [9:0] ADDR_DIST_TOL = 10'h002;
  localparam logic [9:0] ADDR_RING_MIN = 10'h003;
  localparam logic [9:0] ADDR_MIN_RINGS = 10'h004;
  localparam logic [9:0] ADDR_CODE_SPLIT = 10'h005;
  localparam logic [9:0] ADDR_STAT_EDGES = 10'h008;
  localparam logic [9:0] ADDR_STAT_ZERO = 10'h009;
  localparam logic [9:0] ADDR_STAT_CANDIDATES = 10'h00A;
  localparam logic [9:0] ADDR_STAT_MARKERS = 10'h00B;
  localparam logic [9:0] ADDR_STAT_REJECTED = 10'h00C;
  localparam logic [9:0] ADDR_STAT_DROPPED = 10'h00D;
  localparam logic [9:0] ADDR_STATUS = 10'h00E;
  localparam logic [9:0] ADDR_ID = 10'h03F;

  logic        req_sync;
  logic        req_seen;
  logic        req_rise;
  logic        ack_pending;
  logic        write_access;
  logic        flush_write;
  logic        flush_held;
  logic        flush_issue;
  logic        access_done;
  logic [31:0] read_value;
  logic        known;
  logic        response_clk;

  logic [31:0] stat_edges;
  logic [31:0] stat_zero;
  logic [31:0] stat_candidates;
  logic [31:0] stat_markers;
  logic [31:0] stat_rejected;
  logic [31:0] stat_dropped;
  logic [3:0][3:0] dropped_seen;
  logic [4:0]        stat_events;
  logic [4:0][31:0]  stat_counts;
  logic              drop_seen;
  logic              drop_clk;
  logic [5:0]  dropped_step;

  // The history starts at 1, so that a request held across a core reset
  // is never taken for a new one.
  rml_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  assign req_rise = req_sync & ~req_seen;
  assign write_access = req_rise & req_write;

  // A flush write waits while the input buffer holds three flushes, and is
  // acknowledged once its flush is issued. It is dropped if the request
  // falls first, which only presetn can cause.
  assign flush_write = write_access & (req_addr == ADDR_CTRL) & req_wdata[0];
  assign flush_issue = (flush_write | (flush_held & req_sync)) & flush_room;
  assign access_done = (req_rise & ~flush_write) | flush_issue;

  // read data settles a cycle before the acknowledge rises
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b1;
      ack_pending <= 1'b0;
      ack <= 1'b0;
      soft_flush <= 1'b0;
      flush_held <= 1'b0;
    end else begin
      req_seen <= req_sync;
      ack_pending <= access_done;
      ack <= req_sync & (ack | ack_pending);
      soft_flush <= flush_issue;
      flush_held <= req_sync & (flush_write | flush_held) & ~flush_room;
    end
  end

  // register map
  always_comb begin
    known = 1'b1;
    read_value = 32'd0;
    case (req_addr)
      ADDR_CTRL: begin
        read_value = 32'd0;
      end
      ADDR_PEAK_THRESHOLD: begin
        read_value = {24'd0, peak_threshold};
      end
      ADDR_DIST_TOL: begin
        read_value = {28'd0, dist_tol};
      end
      ADDR_RING_MIN: begin
        read_value = {24'd0, ring_min};
      end
      ADDR_MIN_RINGS: begin
        read_value = {28'd0, min_rings};
      end
      ADDR_CODE_SPLIT: begin
        read_value = {27'd0, code_split};
      end
      ADDR_STAT_EDGES: begin
        read_value = stat_edges;
      end
      ADDR_STAT_ZERO: begin
        read_value = stat_zero;
      end
      ADDR_STAT_CANDIDATES: begin
        read_value = stat_candidates;
      end
      ADDR_STAT_MARKERS: begin
        read_value = stat_markers;
      end
      ADDR_STAT_REJECTED: begin
        read_value = stat_rejected;
      end
      ADDR_STAT_DROPPED: begin
        read_value = stat_dropped;
      end
      ADDR_STATUS: begin
        read_value = {29'd0, collector_busy, sweep_done, frame_parity};
      end
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  rml_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (req_rise),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_rdata <= read_value;
    rsp_error <= ~known;
  end

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_threshold <= PEAK_THRESHOLD_RESET;
      dist_tol <= DIST_TOL_RESET;
      ring_min <= RING_MIN_RESET;
      min_rings <= MIN_RINGS_RESET;
      code_split <= CODE_SPLIT_RESET;
    end else if (write_access) begin
      case (req_addr)
        ADDR_PEAK_THRESHOLD: begin
          peak_threshold <= req_wdata[7:0];
        end
        ADDR_DIST_TOL: begin
          dist_tol <= req_wdata[3:0];
        end
        ADDR_RING_MIN: begin
          ring_min <= req_wdata[7:0];
        end
        ADDR_MIN_RINGS: begin
          min_rings <= req_wdata[3:0];
        end
        ADDR_CODE_SPLIT: begin
          code_split <= req_wdata[4:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Each partition counts its drops in 16 bits and drops at most one vote a
  // cycle, so the low four bits of its count are enough to follow it.
  always_comb begin
    dropped_step = 6'd0;
    for (int part = 0; part < 4; part++) begin
      dropped_step = dropped_step + {2'd0, 4'(dropped_low[part] - dropped_seen[part])};
    end
  end

  // Statistics. Each counter is clocked only in the cycles in which its event
  // is counted, and in reset, so that a reset that is low from the start
  // still clears it.
  assign stat_events = {edge_accepted, zero_dropped, checked, marker_sent, rejected};

  for (genvar index = 0; index < 5; index++) begin : g_stat
    logic        stat_clk;
    logic [31:0] count_q;

    rml_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || stat_events[index]),
      .test_enable (scan_en),
      .gated_clk   (stat_clk)
    );

    always_ff @(posedge stat_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= 32'd0;
      end else begin
        count_q <= count_q + 32'd1;
      end
    end

    assign stat_counts[index] = count_q;
  end

  assign stat_edges = stat_counts[4];
  assign stat_zero = stat_counts[3];
  assign stat_candidates = stat_counts[2];
  assign stat_markers = stat_counts[1];
  assign stat_rejected = stat_counts[0];

  // count drops and follow each partition's count while it moves
  assign drop_seen = dropped_step != 6'd0;

  rml_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (!rst_n || drop_seen),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_dropped <= 32'd0;
      dropped_seen <= '0;
    end else begin
      stat_dropped <= stat_dropped + {26'd0, dropped_step};
      dropped_seen <= dropped_low;
    end
  end

endmodule
