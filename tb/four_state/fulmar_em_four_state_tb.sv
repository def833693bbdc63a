`timescale 1ns/1ps

// Four-state reset check: every control output is 0 or 1 after reset, and stays known under traffic
module fulmar_em_four_state_tb;

  reg core_clk;
  reg cfg_clk;
  reg core_rst_n;
  reg cfg_rst_n;
  reg csr_req;
  reg csr_we;
  reg [11:0] csr_addr;
  reg [31:0] csr_wdata;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire [8:0] scan_out;

  reg [3:0] req_valid;
  reg [3:0] rsp_ready;
  reg [103:0] req_key [0:3];
  reg [7:0] req_tag [0:3];
  wire [3:0] req_ready;
  wire [3:0] rsp_valid;
  wire [3:0] rsp_hit;
  wire [19:0] rsp_action [0:3];
  wire [7:0] rsp_tag [0:3];

  integer errors;
  integer cycle;
  integer cfg_edges;
  integer responses;
  integer scan_unknown;

  fulmar_em dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out),
    .lk0_req_valid  (req_valid[0]),
    .lk0_req_ready  (req_ready[0]),
    .lk0_req_key    (req_key[0]),
    .lk0_req_tag    (req_tag[0]),
    .lk0_rsp_valid  (rsp_valid[0]),
    .lk0_rsp_ready  (rsp_ready[0]),
    .lk0_rsp_hit    (rsp_hit[0]),
    .lk0_rsp_action (rsp_action[0]),
    .lk0_rsp_tag    (rsp_tag[0]),
    .lk1_req_valid  (req_valid[1]),
    .lk1_req_ready  (req_ready[1]),
    .lk1_req_key    (req_key[1]),
    .lk1_req_tag    (req_tag[1]),
    .lk1_rsp_valid  (rsp_valid[1]),
    .lk1_rsp_ready  (rsp_ready[1]),
    .lk1_rsp_hit    (rsp_hit[1]),
    .lk1_rsp_action (rsp_action[1]),
    .lk1_rsp_tag    (rsp_tag[1]),
    .lk2_req_valid  (req_valid[2]),
    .lk2_req_ready  (req_ready[2]),
    .lk2_req_key    (req_key[2]),
    .lk2_req_tag    (req_tag[2]),
    .lk2_rsp_valid  (rsp_valid[2]),
    .lk2_rsp_ready  (rsp_ready[2]),
    .lk2_rsp_hit    (rsp_hit[2]),
    .lk2_rsp_action (rsp_action[2]),
    .lk2_rsp_tag    (rsp_tag[2]),
    .lk3_req_valid  (req_valid[3]),
    .lk3_req_ready  (req_ready[3]),
    .lk3_req_key    (req_key[3]),
    .lk3_req_tag    (req_tag[3]),
    .lk3_rsp_valid  (rsp_valid[3]),
    .lk3_rsp_ready  (rsp_ready[3]),
    .lk3_rsp_hit    (rsp_hit[3]),
    .lk3_rsp_action (rsp_action[3]),
    .lk3_rsp_tag    (rsp_tag[3]),
    .csr_req        (csr_req),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata)
  );

  // clocks
  initial begin
    core_clk = 1'b0;
    forever begin
      #0.472 core_clk = 1'b1;
      #0.471 core_clk = 1'b0;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #0.317;
    forever #4.0 cfg_clk = ~cfg_clk;
  end

  // lookup traffic, known values only
  integer p;
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    for (p = 0; p < 4; p = p + 1) begin
      if (!req_valid[p] || req_ready[p] === 1'b1) begin
        req_valid[p] <= core_rst_n && ($random & 1);
        req_key[p] <= {$random, $random, $random, $random};
        req_tag[p] <= req_tag[p] + 8'd1;
      end
      rsp_ready[p] <= ($random & 3) != 0;
      if (rsp_valid[p] === 1'b1 && rsp_ready[p]) responses = responses + 1;
    end
  end

  // At gate level each scan output shows the last flop of its chain, which
  // may be a data flop without reset, so there it is counted and not checked.
`ifdef GATE_LEVEL
  wire [8:0] scan_checked = 9'd0;
`else
  wire [8:0] scan_checked = scan_out;
`endif

  // Every control output is known once the reset has passed its synchronizer,
  // the reset tree and one flop, well before the reset ends.
  always @(posedge core_clk) begin
    if (cycle >= 10) begin
      if (^scan_out === 1'bx) scan_unknown = scan_unknown + 1;
      if (^{req_ready, rsp_valid, scan_checked} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10) $display("FOUR-STATE unknown at cycle %0d: req_ready %b rsp_valid %b scan_out %b",
                                   cycle, req_ready, rsp_valid, scan_out);
      end
      for (p = 0; p < 4; p = p + 1) begin
        if (rsp_valid[p] === 1'b1 && ^{rsp_hit[p], rsp_action[p], rsp_tag[p]} === 1'bx) begin
          errors = errors + 1;
          if (errors <= 10) $display("FOUR-STATE unknown response on port %0d at cycle %0d", p, cycle);
        end
      end
    end
  end

  always @(posedge cfg_clk) begin
    cfg_edges = cfg_edges + 1;
    if (cfg_edges >= 4) begin
      if (csr_ack === 1'bx || csr_ack === 1'bz || (csr_ack === 1'b1 && ^csr_rdata === 1'bx)) begin
        errors = errors + 1;
        if (errors <= 10) $display("FOUR-STATE unknown csr_ack %b rdata %h at cycle %0d", csr_ack, csr_rdata, cycle);
      end
    end
  end

  // register transfer
  task csr_access(input write, input [11:0] address, input [31:0] data);
    integer waited;
    begin
      @(posedge cfg_clk);
      csr_we <= write;
      csr_addr <= address;
      csr_wdata <= data;
      csr_req <= 1'b1;
      waited = 0;
      @(posedge cfg_clk);
      while (csr_ack !== 1'b1 && waited < 400) begin
        @(posedge cfg_clk);
        waited = waited + 1;
      end
      csr_req <= 1'b0;
      waited = 0;
      @(posedge cfg_clk);
      while (csr_ack !== 1'b0 && waited < 400) begin
        @(posedge cfg_clk);
        waited = waited + 1;
      end
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    cfg_edges = 0;
    responses = 0;
    scan_unknown = 0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = 12'd0;
    csr_wdata = 32'd0;
    req_valid = 4'd0;
    rsp_ready = 4'hf;
    for (p = 0; p < 4; p = p + 1) begin
      req_key[p] = 104'd0;
      req_tag[p] = 8'd0;
    end

    // both resets at their minimum lengths
    #(48 * 0.943);
    core_rst_n = 1'b1;
    #(65.5 - 48 * 0.943);
    cfg_rst_n = 1'b1;

    // inserts and reads while lookups run
    csr_access(1'b0, 12'hF00, 32'd0);
    csr_access(1'b1, 12'h010, 32'h1234_5678);
    csr_access(1'b1, 12'h014, 32'h9abc_def0);
    csr_access(1'b1, 12'h018, 32'h0f1e_2d3c);
    csr_access(1'b1, 12'h01C, 32'h0000_004b);
    csr_access(1'b1, 12'h020, 32'h0005_a5a5);
    csr_access(1'b1, 12'h030, 32'h0000_0001);
    csr_access(1'b0, 12'h034, 32'd0);
    csr_access(1'b0, 12'h000, 32'd0);
    repeat (400) @(posedge core_clk);

    if (responses == 0) begin
      errors = errors + 1;
      $display("FOUR-STATE no lookup was answered");
    end
    $display("%0d cycles, %0d responses, %0d unknown outputs", cycle, responses, errors);
    if (scan_unknown > 0) $display("scan_out unknown in %0d cycles (not a control output)", scan_unknown);
    if (errors == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
