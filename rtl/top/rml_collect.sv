// Candidate collector

module rml_collect #(
  parameter int COLLECT_LANES = 1,
  parameter int SLOTS = (COLLECT_LANES == 4) ? 2 : 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic [3:0]                     cand_valid,
  input  logic [3:0]                     cand_eof,
  input  logic [3:0][27:0]               cand_data,
  output logic [3:0]                     cand_credit,

  input  logic [12:0]                    write_count,
  input  logic [12:0]                    current_start,
  input  logic [12:0]                    previous_start,
  input  logic [12:0]                    previous_end,
  input  logic                           store_parity,
  output logic                           store_hold,
  output logic [SLOTS-1:0]               rd_valid,
  output logic [SLOTS-1:0][10:0]         rd_word,
  input  logic [SLOTS-1:0]               data_valid,
  input  logic [SLOTS-1:0][63:0]         data_word,

  input  logic [3:0]                     dist_tol,
  output logic                           hist_clear,
  output logic [COLLECT_LANES-1:0]       hit,
  output logic [COLLECT_LANES-1:0]       hit_polarity,
  output logic [COLLECT_LANES-1:0][4:0]  hit_bin,

  output logic                           decode_start,
  output logic [27:0]                    decode_candidate,
  output logic [11:0]                    decode_support,
  input  logic                           decode_done,

  output logic                           frame_done,
  output logic                           busy
);

  localparam int QUEUE_DEPTH = 8;

  // cycles from the last read of a scan until the histogram and the
  // support count hold its last hit
  localparam logic [2:0] DRAIN_CYCLES = (COLLECT_LANES == 1) ? 3'd7 : 3'd6;

  typedef struct packed {
    logic [27:0] candidate;
    logic [12:0] start;
    logic        guard;
  } entry_t;

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    DRAIN,
    DECODE
  } state_t;

  // receive buffers
  logic [3:0][1:0][28:0] receive_entry;
  logic [3:0]            receive_write;
  logic [3:0]            receive_read;
  logic [3:0][1:0]       receive_count;
  logic [3:0]            head_valid;
  logic [3:0]            head_eof;
  logic [3:0][27:0]      head_data;

  // arbitration
  logic [1:0] round_robin;
  logic [3:0] eligible;
  logic [3:0] grant;
  logic       grant_any;
  logic [1:0] grant_index;
  logic       grant_eof;
  logic [27:0] grant_data;

  // queue
  entry_t [QUEUE_DEPTH-1:0] queue_entry;
  logic [QUEUE_DEPTH-1:0]   queue_valid;
  logic [QUEUE_DEPTH-1:0]   queue_clk;
  logic [2:0]               queue_write;
  logic [2:0]               queue_read;
  logic                     queue_full;
  logic                     push;
  logic                     pop;
  entry_t                   push_entry;
  entry_t                   head_entry;
  logic                     head_current;
  logic                     arrival_current;

  // frames
  logic [1:0][2:0] eof_count;
  logic [1:0]      frame_busy;
  logic [1:0]      frame_complete;
  logic [12:0]     write_count_back;
  logic            hazard;

  // active candidate and scan
  state_t      state;
  logic [27:0] active_candidate;
  logic [3:0]  active_dist_tol;
  logic [12:0] active_start;
  logic        active_guard;
  logic [12:0] scan_end;
  logic [11:0] scan_end_word;
  logic [11:0] scan_word;
  logic [11:0] scan_last;
  logic        scan_first;
  logic        start_odd;
  logic        end_odd;
  logic        scan_final;
  logic        issue;
  logic        phase;
  logic [2:0]  drain_count;
  logic [11:0] support;
  logic [12:0] support_sum;
  logic [COLLECT_LANES-1:0] lane_valid;
  logic [COLLECT_LANES-1:0][31:0] lane_record;
  logic [COLLECT_LANES-1:0]       unused_record_parity;
  logic [SLOTS-1:0][1:0] half_ok;
  logic [SLOTS-1:0][1:0] half_ok_delay [3];

  // receive buffers, two entries for each partition
  for (genvar part = 0; part < 4; part++) begin : g_receive
    for (genvar index = 0; index < 2; index++) begin : g_entry
      localparam logic INDEX = index == 1;
      logic        entry_clk;
      logic [28:0] entry_q;

      rml_clock_gate u_gate (
        .clk         (clk),
        .enable      (cand_valid[part] & (receive_write[part] == INDEX)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= {cand_eof[part], cand_data[part]};
      end

      assign receive_entry[part][index] = entry_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        receive_write[part] <= 1'b0;
        receive_read[part] <= 1'b0;
        receive_count[part] <= 2'd0;
      end else begin
        receive_write[part] <= receive_write[part] ^ cand_valid[part];
        receive_read[part] <= receive_read[part] ^ grant[part];
        receive_count[part] <= receive_count[part] + {1'b0, cand_valid[part]} - {1'b0, grant[part]};
      end
    end

    assign head_valid[part] = receive_count[part] != 2'd0;
    assign head_eof[part] = receive_entry[part][receive_read[part]][28];
    assign head_data[part] = receive_entry[part][receive_read[part]][27:0];
    assign eligible[part] = head_valid[part] & (head_eof[part] | ~queue_full);
  end

  assign cand_credit = grant;

  // round-robin arbitration, one message a cycle
  always_comb begin
    grant = '0;
    grant_index = round_robin;
    for (int offset = 3; offset >= 0; offset--) begin
      if (eligible[2'(round_robin + offset[1:0])]) begin
        grant_index = 2'(round_robin + offset[1:0]);
      end
    end
    grant_any = |eligible;
    grant[grant_index] = grant_any;
    grant_eof = head_eof[grant_index];
    grant_data = head_data[grant_index];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_robin <= 2'd0;
    end else if (grant_any) begin
      round_robin <= grant_index + 2'd1;
    end
  end

  // scan range fixed on entry
  assign arrival_current = grant_data[27] == store_parity;
  assign push = grant_any & ~grant_eof;
  assign push_entry.candidate = grant_data;
  assign push_entry.start = arrival_current ? current_start : previous_start;
  assign push_entry.guard = arrival_current | (previous_start != previous_end);

  // candidate queue
  assign queue_full = &queue_valid;
  assign head_entry = queue_entry[queue_read];

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    localparam logic [2:0] INDEX = index;
    rml_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (queue_write == INDEX)),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[index])
    );

    entry_t entry_q;

    always_ff @(posedge queue_clk[index]) begin
      entry_q <= push_entry;
    end

    assign queue_entry[index] = entry_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_valid[index] <= 1'b0;
      end else if (push && queue_write == INDEX) begin
        queue_valid[index] <= 1'b1;
      end else if (pop && queue_read == INDEX) begin
        queue_valid[index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
    end else begin
      queue_write <= queue_write + {2'd0, push};
      queue_read <= queue_read + {2'd0, pop};
    end
  end

  // The next store write must not reach the oldest record of any queued or
  // active range, and no write may pass while a range is being taken.
  assign write_count_back = {~write_count[12], write_count[11:0]};

  always_comb begin
    hazard = (state != IDLE) & active_guard & (active_start == write_count_back);
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (queue_valid[index] && queue_entry[index].guard && queue_entry[index].start == write_count_back) begin
        hazard = 1'b1;
      end
    end
  end

  assign store_hold = hazard | push;

  // frame completion
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      frame_busy[parity] = (state != IDLE) & (active_candidate[27] == parity[0]);
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        if (queue_valid[index] && queue_entry[index].candidate[27] == parity[0]) begin
          frame_busy[parity] = 1'b1;
        end
      end
      frame_complete[parity] = (eof_count[parity] == 3'd4) & ~frame_busy[parity];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eof_count <= '0;
      frame_done <= 1'b0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (frame_complete[parity]) begin
          eof_count[parity] <= 3'd0;
        end else if (grant_any && grant_eof && grant_data[27] == parity[0]) begin
          eof_count[parity] <= eof_count[parity] + 3'd1;
        end
      end
      frame_done <= |frame_complete;
    end
  end

  // start of a scan: the end is the write count for the current frame
  assign head_current = head_entry.candidate[27] == store_parity;
  assign scan_end = head_current ? write_count : previous_end;
  assign scan_end_word = scan_end[12:1] - {11'd0, ~scan_end[0]};
  assign pop = (state == IDLE) & queue_valid[queue_read];
  assign hist_clear = pop;

  // word issue
  assign issue = (state == SCAN) & ((COLLECT_LANES > 1) | ~phase);

  if (SLOTS == 2) begin : g_two_words
    logic [11:0] second_word;

    assign second_word = scan_word + 12'd1;
    assign scan_final = (scan_word == scan_last) | (second_word == scan_last);
    assign rd_valid[0] = issue;
    assign rd_valid[1] = issue & (scan_word != scan_last);
    assign rd_word[0] = scan_word[10:0];
    assign rd_word[1] = second_word[10:0];
    assign half_ok[0][0] = ~(scan_first & start_odd);
    assign half_ok[0][1] = ~((scan_word == scan_last) & end_odd);
    assign half_ok[1][0] = 1'b1;
    assign half_ok[1][1] = ~((second_word == scan_last) & end_odd);
  end else begin : g_one_word
    assign scan_final = scan_word == scan_last;
    assign rd_valid[0] = issue;
    assign rd_word[0] = scan_word[10:0];
    assign half_ok[0][0] = ~(scan_first & start_odd);
    assign half_ok[0][1] = ~(scan_final & end_odd);
  end

  // scan control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= 1'b0;
      drain_count <= 3'd0;
      decode_start <= 1'b0;
    end else begin
      decode_start <= 1'b0;
      case (state)
        IDLE: begin
          if (pop) begin
            state <= (scan_end == head_entry.start) ? DRAIN : SCAN;
            phase <= 1'b0;
            drain_count <= DRAIN_CYCLES;
          end
        end
        SCAN: begin
          phase <= ~phase;
          if (issue && scan_final) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          drain_count <= drain_count - 3'd1;
          if (drain_count == 3'd1) begin
            decode_start <= 1'b1;
            state <= DECODE;
          end
        end
        DECODE: begin
          if (decode_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_guard <= 1'b0;
    end else if (pop) begin
      active_guard <= head_entry.guard & (scan_end != head_entry.start);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      active_candidate <= head_entry.candidate;
      active_dist_tol <= dist_tol;
      active_start <= head_entry.start;
      scan_word <= head_entry.start[12:1];
      scan_last <= scan_end_word;
      scan_first <= 1'b1;
      start_odd <= head_entry.start[0];
      end_odd <= scan_end[0];
    end else if (issue) begin
      scan_word <= scan_word + 12'(SLOTS);
      scan_first <= 1'b0;
    end
  end

  // half-word qualifiers follow the store latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        half_ok_delay[stage] <= '0;
      end
    end else begin
      half_ok_delay[0] <= half_ok;
      half_ok_delay[1] <= half_ok_delay[0];
      half_ok_delay[2] <= half_ok_delay[1];
    end
  end

  // records into the lanes
  if (COLLECT_LANES == 1) begin : g_serial
    logic upper_pending;
    logic upper_ok;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        upper_pending <= 1'b0;
        upper_ok <= 1'b0;
      end else begin
        upper_pending <= data_valid[0];
        upper_ok <= half_ok_delay[2][0][1];
      end
    end

    // the word stays on data_word for the cycle after it arrives
    assign lane_valid[0] = upper_pending ? upper_ok : data_valid[0] & half_ok_delay[2][0][0];
    assign lane_record[0] = upper_pending ? data_word[0][63:32] : data_word[0][31:0];
  end else begin : g_parallel
    for (genvar lane = 0; lane < COLLECT_LANES; lane++) begin : g_lane_input
      assign lane_valid[lane] = data_valid[lane/2] & half_ok_delay[2][lane/2][lane%2];
      assign lane_record[lane] = data_word[lane/2][32*(lane%2) +: 32];
    end
  end

  // the records' own frame parity is not needed, since ranges select frames
  for (genvar lane = 0; lane < COLLECT_LANES; lane++) begin : g_lane
    assign unused_record_parity[lane] = lane_record[lane][31];

    rml_collect_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .in_valid     (lane_valid[lane]),
      .in_record    (lane_record[lane][30:0]),
      .center_x     ({active_candidate[8:0], 2'b10}),
      .center_y     ({active_candidate[18:9], 2'b10}),
      .dist_tol     (active_dist_tol),
      .hit          (hit[lane]),
      .hit_polarity (hit_polarity[lane]),
      .hit_bin      (hit_bin[lane])
    );
  end

  // support count
  always_comb begin
    support_sum = {1'b0, support};
    for (int lane = 0; lane < COLLECT_LANES; lane++) begin
      support_sum = support_sum + {12'd0, hit[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (hist_clear) begin
      support <= 12'd0;
    end else if (support_sum[12]) begin
      support <= 12'hFFF;
    end else begin
      support <= support_sum[11:0];
    end
  end

  assign decode_candidate = active_candidate;
  assign decode_support = support;
  assign busy = (state != IDLE) | (|queue_valid);

endmodule
