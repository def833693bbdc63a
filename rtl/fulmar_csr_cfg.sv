// Register port on cfg_clk. Addresses 0xF00 and up are answered here from the
// cfg_clk registers. Every other access is held in flops and handed to the core
// side with a request level, and completes when the synchronized acknowledge
// returns, or with an abort when the core's ready level falls first.
module fulmar_csr_cfg (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_en,

  // register port
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // crossing to the core side
  output logic        cross_req,
  output logic        cross_we,
  output logic [9:0]  cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_ready
);

  localparam logic [31:0] ID_VALUE = 32'h464D_0100;

  logic        reset_n;
  logic        ready;
  logic        acked;
  logic        stale;
  logic        reset_n_last;
  logic        idle;
  logic        local_address;
  logic        start_stale;
  logic        start_local;
  logic        start_cross;
  logic        finish_cross;
  logic        abort_cross;
  logic        count_abort;
  logic [15:0] aborts;
  logic [31:0] local_rdata;
  logic        cross_clk;

  // synchronizers
  fulmar_sync u_reset_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (reset_n)
  );

  fulmar_sync u_ready_sync (
    .clk (cfg_clk),
    .d   (core_ready),
    .q   (ready)
  );

  fulmar_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (core_ack),
    .q   (acked)
  );

  // request left over from reset
  // These flops have no reset: they follow csr_req through the reset, so that a
  // request already high when the reset took effect, and held since, is answered
  // afterwards with an abort and never crosses. A request raised during the
  // reset waits and is served normally.
  always_ff @(posedge cfg_clk) begin
    reset_n_last <= reset_n;
    stale <= csr_req & (stale | (~reset_n & reset_n_last));
  end

  // transfer start and end
  assign idle = ~csr_ack & ~cross_req;
  assign local_address = &csr_addr[11:8];
  assign start_stale = idle & csr_req & stale;
  assign start_local = idle & csr_req & ~stale & local_address;
  assign start_cross = idle & csr_req & ~stale & ~local_address & ready & ~acked;
  assign finish_cross = cross_req & acked;
  assign abort_cross = cross_req & ~acked & ~ready;
  assign count_abort = start_stale | abort_cross;

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      csr_ack <= 1'b0;
    end else if (csr_ack) begin
      csr_ack <= csr_req;
    end else begin
      csr_ack <= start_stale | start_local | finish_cross | abort_cross;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      cross_req <= 1'b0;
    end else if (cross_req) begin
      cross_req <= ~finish_cross & ~abort_cross;
    end else begin
      cross_req <= start_cross;
    end
  end

  // local registers
  always_comb begin
    case (csr_addr[7:2])
      6'd0: local_rdata = ID_VALUE;
      6'd1: local_rdata = {16'h0000, aborts};
      6'd2: local_rdata = {31'd0, ready};
      default: local_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      aborts <= 16'd0;
    end else if (count_abort & ~&aborts) begin
      aborts <= aborts + 16'd1;
    end
  end

  // read data
  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      csr_rdata <= 32'd0;
    end else if (start_local) begin
      csr_rdata <= csr_we ? 32'd0 : local_rdata;
    end else if (finish_cross & cross_we) begin
      csr_rdata <= 32'd0;
    end else if (finish_cross) begin
      csr_rdata <= core_rdata;
    end else if (count_abort) begin
      csr_rdata <= 32'd0;
    end
  end

  // held access for the core side
  fulmar_clock_gate u_cross_gate (
    .clk         (cfg_clk),
    .enable      (start_cross | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    if (!reset_n) begin
      cross_we <= 1'b0;
      cross_addr <= 10'd0;
      cross_wdata <= 32'd0;
    end else begin
      cross_we <= csr_we;
      cross_addr <= csr_addr[11:2];
      cross_wdata <= csr_wdata;
    end
  end

endmodule
