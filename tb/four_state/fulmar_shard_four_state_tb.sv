`timescale 1ns/1ps

// Four-state reset check of the partition: every control output is 0 or 1 after reset, and stays known under traffic
module fulmar_shard_four_state_tb;

  reg core_clk;
  reg rst_n;

  reg [3:0] rq_valid;
  reg [103:0] rq_key [0:3];
  reg [7:0] rq_tag [0:3];
  reg [7:0] rq_bucket [0:3];
  reg [23:0] rq_mhash [0:3];
  wire [1:0] rq_credit;

  wire [1:0] rs_valid;
  wire [1:0] rs_port;
  wire [1:0] rs_hit;
  wire [1:0] rs_perr;
  wire [19:0] rs_action [0:1];
  wire [7:0] rs_tag [0:1];

  reg rb_valid;
  reg [1:0] rb_op;
  reg [7:0] rb_bucket;
  reg [31:0] rb_word;
  reg [7:0] rb_perm;
  reg [1:0] rb_slot;
  reg [103:0] rb_key;
  reg [19:0] rb_action;
  reg [1:0] rb_inject;
  wire rb_done;
  wire [1:0] rb_status;
  wire [127:0] rb_rdata;
  wire [1:0] scan_out;

  integer errors;
  integer cycle;
  integer results;
  integer credits;
  integer done_pulses;
  integer scan_unknown;
  reg traffic;
  reg read_pending;

  fulmar_shard dut (
    .rq0_valid  (rq_valid[0]),
    .rq0_key    (rq_key[0]),
    .rq0_tag    (rq_tag[0]),
    .rq0_bucket (rq_bucket[0]),
    .rq0_mhash  (rq_mhash[0]),
    .rq1_valid  (rq_valid[1]),
    .rq1_key    (rq_key[1]),
    .rq1_tag    (rq_tag[1]),
    .rq1_bucket (rq_bucket[1]),
    .rq1_mhash  (rq_mhash[1]),
    .rq2_valid  (rq_valid[2]),
    .rq2_key    (rq_key[2]),
    .rq2_tag    (rq_tag[2]),
    .rq2_bucket (rq_bucket[2]),
    .rq2_mhash  (rq_mhash[2]),
    .rq3_valid  (rq_valid[3]),
    .rq3_key    (rq_key[3]),
    .rq3_tag    (rq_tag[3]),
    .rq3_bucket (rq_bucket[3]),
    .rq3_mhash  (rq_mhash[3]),
    .rq_credit  (rq_credit),
    .rs0_valid  (rs_valid[0]),
    .rs0_port   (rs_port[0]),
    .rs0_hit    (rs_hit[0]),
    .rs0_action (rs_action[0]),
    .rs0_tag    (rs_tag[0]),
    .rs0_perr   (rs_perr[0]),
    .rs1_valid  (rs_valid[1]),
    .rs1_port   (rs_port[1]),
    .rs1_hit    (rs_hit[1]),
    .rs1_action (rs_action[1]),
    .rs1_tag    (rs_tag[1]),
    .rs1_perr   (rs_perr[1]),
    .rb_valid   (rb_valid),
    .rb_op      (rb_op),
    .rb_bucket  (rb_bucket),
    .rb_word    (rb_word),
    .rb_perm    (rb_perm),
    .rb_slot    (rb_slot),
    .rb_key     (rb_key),
    .rb_action  (rb_action),
    .rb_inject  (rb_inject),
    .rb_done    (rb_done),
    .rb_status  (rb_status),
    .rb_rdata   (rb_rdata),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out)
  );

  // clock
  initial begin
    core_clk = 1'b0;
    forever begin
      #0.472 core_clk = 1'b1;
      #0.471 core_clk = 1'b0;
    end
  end

  // Lookup traffic with known values. Each lane keeps at most 4 requests
  // outstanding, below any lane queue depth that the design accepts.
  integer p;
  integer lane;
  integer outstanding [0:1];
  reg [3:0] send;
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    for (lane = 0; lane < 2; lane = lane + 1) begin
      if (rq_credit[lane] === 1'b1) begin
        outstanding[lane] = outstanding[lane] - 1;
        credits = credits + 1;
      end
    end
    send = traffic ? $random : 4'd0;
    for (p = 0; p < 4; p = p + 1) begin
      if (send[p] && outstanding[p / 2] < 4) begin
        outstanding[p / 2] = outstanding[p / 2] + 1;
      end else begin
        send[p] = 1'b0;
      end
      rq_valid[p] <= send[p];
      rq_key[p] <= {$random, $random, $random, $random};
      rq_tag[p] <= rq_tag[p] + 8'd1;
      rq_bucket[p] <= $random;
      rq_mhash[p] <= $random;
    end
  end

  // Every control output is known once the reset has passed the partition's
  // reset register and one flop, well before the reset ends.
  always @(posedge core_clk) begin
    if (cycle >= 10) begin
      if (^{rq_credit, rs_valid, rb_done} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10) $display("FOUR-STATE unknown at cycle %0d: rq_credit %b rs0_valid %b rs1_valid %b rb_done %b",
                                   cycle, rq_credit, rs_valid[0], rs_valid[1], rb_done);
      end
      for (lane = 0; lane < 2; lane = lane + 1) begin
        if (rs_valid[lane] === 1'b1) begin
          results = results + 1;
          if (^{rs_port[lane], rs_hit[lane], rs_perr[lane], rs_action[lane], rs_tag[lane]} === 1'bx) begin
            errors = errors + 1;
            if (errors <= 10) $display("FOUR-STATE unknown result on lane %0d at cycle %0d", lane, cycle);
          end
        end
      end
      if (rb_done === 1'b1) begin
        done_pulses = done_pulses + 1;
        if (^rb_status === 1'bx || (read_pending && ^rb_rdata === 1'bx)) begin
          errors = errors + 1;
          if (errors <= 10) $display("FOUR-STATE unknown rb_status %b or rb_rdata at cycle %0d", rb_status, cycle);
        end
        read_pending = 1'b0;
      end
      if (^scan_out === 1'bx) scan_unknown = scan_unknown + 1;
    end
  end

  initial begin
    errors = 0;
    cycle = 0;
    results = 0;
    credits = 0;
    done_pulses = 0;
    scan_unknown = 0;
    traffic = 1'b0;
    read_pending = 1'b0;
    outstanding[0] = 0;
    outstanding[1] = 0;
    rst_n = 1'b0;
    rq_valid = 4'd0;
    for (p = 0; p < 4; p = p + 1) begin
      rq_key[p] = 104'd0;
      rq_tag[p] = 8'd0;
      rq_bucket[p] = 8'd0;
      rq_mhash[p] = 24'd0;
    end
    rb_valid = 1'b0;
    rb_op = 2'd0;
    rb_bucket = 8'd0;
    rb_word = 32'd0;
    rb_perm = 8'd0;
    rb_slot = 2'd0;
    rb_key = 104'd0;
    rb_action = 20'd0;
    rb_inject = 2'd0;

    // core reset at its minimum length
    repeat (48) @(posedge core_clk);
    rst_n <= 1'b1;

    // idle through table initialization, up to its done pulse
    while (done_pulses == 0 && cycle < 600) @(posedge core_clk);
    if (done_pulses == 0) begin
      errors = errors + 1;
      $display("FOUR-STATE no rb_done after initialization");
    end

    // lookups, then a read of one key word beside them
    traffic = 1'b1;
    repeat (100) @(posedge core_clk);
    rb_valid <= 1'b1;
    rb_op <= 2'd0;
    rb_bucket <= 8'h5a;
    rb_slot <= 2'd2;
    read_pending = 1'b1;
    @(posedge core_clk);
    rb_valid <= 1'b0;
    repeat (100) @(posedge core_clk);
    traffic = 1'b0;
    repeat (30) @(posedge core_clk);

    if (read_pending) begin
      errors = errors + 1;
      $display("FOUR-STATE the read operation got no rb_done");
    end
    if (results == 0) begin
      errors = errors + 1;
      $display("FOUR-STATE no lookup was answered");
    end
    $display("%0d cycles, %0d results, %0d credits, %0d rb_done pulses, %0d unknown outputs", cycle, results, credits,
             done_pulses, errors);
    if (scan_unknown > 0) $display("scan_out unknown in %0d cycles (not a control output)", scan_unknown);
    if (errors == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
