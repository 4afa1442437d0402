// APB bridge

module rml_apb_bridge (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        core_rst_pin_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [7:0]  req_wdata,
  input  logic        ack,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  logic ack_sync;
  logic core_up_sync;
  logic core_up_delay;
  logic core_up;
  logic pending;
  logic waiting;
  logic take;
  logic start;
  logic pin_up_sync;
  logic [1:0] settle;
  logic settled;
  logic access_clean;
  logic [26:0] unused_bits;

  // The acknowledge and the core-in-reset level come into pclk through
  // synchronizers that only presetn clears, so that every signal the
  // handshake reads changes at pclk edges alone. After presetn the bridge
  // takes the acknowledge as high and the core as down until their
  // synchronizers show otherwise.
  rml_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  rml_sync u_core_up_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_up_sync)
  );

  // two more stages, so that the acknowledge of a reset core has fallen
  // before the flag is released
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      core_up_delay <= 1'b0;
      core_up <= 1'b0;
    end else begin
      core_up_delay <= core_up_sync;
      core_up <= core_up_delay & core_up_sync;
    end
  end

  // No register takes more than eight data bits, and the byte offset is
  // ignored. Every transfer has wait states, so a transfer is taken on psel
  // in either phase, also when its setup phase fell in the bridge's reset.
  assign unused_bits = {pwdata[31:8], paddr[1:0], penable};

  // take a new transfer
  assign take = psel & ~pready & ~pending & ~waiting;

  always_ff @(posedge pclk) begin
    if (take) begin
      req_write <= pwrite;
      req_addr <= paddr[11:2];
      req_wdata <= pwdata[7:0];
    end
  end

  // a new request waits for the acknowledge of the last one to fall
  assign start = pending & core_up & ~ack_sync;

  // A transfer is clean when rst_n stays high from the pclk edge that takes
  // it. The pin reaches the bridge through a synchronizer, so its level at
  // that edge is known two edges later, and the transfer waits for that.
  rml_sync u_pin_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_rst_pin_n),
    .q     (pin_up_sync)
  );

  assign settled = (settle == 2'd0);

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'd0;
      access_clean <= 1'b0;
    end else if (take) begin
      settle <= 2'd2;
      access_clean <= 1'b1;
    end else begin
      if (!settled) begin
        settle <= settle - 2'd1;
      end
      if (!pin_up_sync && settle != 2'd2) begin
        access_clean <= 1'b0;
      end
    end
  end

  // handshake, with the core reset ending any access in an error
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
      pending <= 1'b0;
      waiting <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      if (take) begin
        pending <= 1'b1;
      end
      if (waiting && settled) begin
        if (!access_clean) begin
          req <= 1'b0;
          waiting <= 1'b0;
          pready <= 1'b1;
          pslverr <= 1'b1;
          prdata <= 32'd0;
        end else if (ack_sync) begin
          req <= 1'b0;
          waiting <= 1'b0;
          pready <= 1'b1;
          pslverr <= rsp_error;
          prdata <= rsp_rdata;
        end
      end else if (pending && settled && !access_clean) begin
        pending <= 1'b0;
        pready <= 1'b1;
        pslverr <= 1'b1;
        prdata <= 32'd0;
      end else if (start) begin
        pending <= 1'b0;
        req <= 1'b1;
        waiting <= 1'b1;
      end
    end
  end

endmodule
