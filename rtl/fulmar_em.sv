// Top level of the exact-match engine: four lookup ports with their skid
// buffers, hash units, route stage, landing pools and response buffers around
// four fulmar_shard partitions, and the register port and rebuild unit in
// fulmar_control. Requests are broadcast to every shard with one valid per
// shard, and results land in the pool of their port in any order.
module fulmar_em
  import fulmar_pkg::*;
(
  // lookup port 0
  input  logic                lk0_req_valid,
  output logic                lk0_req_ready,
  input  logic [KEY_W-1:0]    lk0_req_key,
  input  logic [TAG_W-1:0]    lk0_req_tag,
  output logic                lk0_rsp_valid,
  input  logic                lk0_rsp_ready,
  output logic                lk0_rsp_hit,
  output logic [ACTION_W-1:0] lk0_rsp_action,
  output logic [TAG_W-1:0]    lk0_rsp_tag,

  // lookup port 1
  input  logic                lk1_req_valid,
  output logic                lk1_req_ready,
  input  logic [KEY_W-1:0]    lk1_req_key,
  input  logic [TAG_W-1:0]    lk1_req_tag,
  output logic                lk1_rsp_valid,
  input  logic                lk1_rsp_ready,
  output logic                lk1_rsp_hit,
  output logic [ACTION_W-1:0] lk1_rsp_action,
  output logic [TAG_W-1:0]    lk1_rsp_tag,

  // lookup port 2
  input  logic                lk2_req_valid,
  output logic                lk2_req_ready,
  input  logic [KEY_W-1:0]    lk2_req_key,
  input  logic [TAG_W-1:0]    lk2_req_tag,
  output logic                lk2_rsp_valid,
  input  logic                lk2_rsp_ready,
  output logic                lk2_rsp_hit,
  output logic [ACTION_W-1:0] lk2_rsp_action,
  output logic [TAG_W-1:0]    lk2_rsp_tag,

  // lookup port 3
  input  logic                lk3_req_valid,
  output logic                lk3_req_ready,
  input  logic [KEY_W-1:0]    lk3_req_key,
  input  logic [TAG_W-1:0]    lk3_req_tag,
  output logic                lk3_rsp_valid,
  input  logic                lk3_rsp_ready,
  output logic                lk3_rsp_hit,
  output logic [ACTION_W-1:0] lk3_rsp_action,
  output logic [TAG_W-1:0]    lk3_rsp_tag,

  // register port
  input  logic                csr_req,
  input  logic                csr_we,
  input  logic [11:0]         csr_addr,
  input  logic [31:0]         csr_wdata,
  output logic                csr_ack,
  output logic [31:0]         csr_rdata,

  // clocks, resets and scan
  input  logic                core_clk,
  input  logic                cfg_clk,
  input  logic                core_rst_n,
  input  logic                cfg_rst_n,
  input  logic                scan_en,
  input  logic [8:0]          scan_in,
  output logic [8:0]          scan_out
);

  // core reset tree
  logic              top_rst_n;
  logic [SHARDS-1:0] shard_rst_n;

  fulmar_reset_tree u_reset_tree (
    .clk         (core_clk),
    .pin_rst_n   (core_rst_n),
    .top_rst_n   (top_rst_n),
    .shard_rst_n (shard_rst_n)
  );

  // register port and rebuild unit
  logic                    ready;
  logic [SHARDS-1:0]       rb_valid;
  logic [1:0]              rb_op;
  logic [BUCKET_W-1:0]     rb_bucket;
  logic [31:0]             rb_word;
  logic [7:0]              rb_perm;
  logic [1:0]              rb_slot;
  logic [KEY_W-1:0]        rb_key;
  logic [ACTION_W-1:0]     rb_action;
  logic [1:0]              rb_inject;
  logic [SHARDS-1:0]       rb_done;
  logic [2*SHARDS-1:0]     rb_status;
  logic [128*SHARDS-1:0]   rb_rdata;
  logic [SHARDS*LANES-1:0] stat_perr;
  logic [PORTS-1:0]        stat_rsp;

  fulmar_control u_control (
    .core_clk   (core_clk),
    .core_rst_n (top_rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .scan_en    (scan_en),
    .csr_req    (csr_req),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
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
    .stat_perr  (stat_perr),
    .stat_rsp   (stat_rsp),
    .ready      (ready)
  );

  // lookup ports
  logic [PORTS-1:0]               req_valid;
  logic [PORTS-1:0]               req_ready;
  logic [PORTS-1:0][KEY_W-1:0]    req_key;
  logic [PORTS-1:0][TAG_W-1:0]    req_tag;
  logic [PORTS-1:0]               rsp_valid;
  logic [PORTS-1:0]               rsp_ready;
  logic [PORTS-1:0]               rsp_hit;
  logic [PORTS-1:0][ACTION_W-1:0] rsp_action;
  logic [PORTS-1:0][TAG_W-1:0]    rsp_tag;

  assign req_valid = {lk3_req_valid, lk2_req_valid, lk1_req_valid, lk0_req_valid};
  assign req_key = {lk3_req_key, lk2_req_key, lk1_req_key, lk0_req_key};
  assign req_tag = {lk3_req_tag, lk2_req_tag, lk1_req_tag, lk0_req_tag};
  assign rsp_ready = {lk3_rsp_ready, lk2_rsp_ready, lk1_rsp_ready, lk0_rsp_ready};
  assign {lk3_req_ready, lk2_req_ready, lk1_req_ready, lk0_req_ready} = req_ready;
  assign {lk3_rsp_valid, lk2_rsp_valid, lk1_rsp_valid, lk0_rsp_valid} = rsp_valid;
  assign {lk3_rsp_hit, lk2_rsp_hit, lk1_rsp_hit, lk0_rsp_hit} = rsp_hit;
  assign {lk3_rsp_action, lk2_rsp_action, lk1_rsp_action, lk0_rsp_action} = rsp_action;
  assign {lk3_rsp_tag, lk2_rsp_tag, lk1_rsp_tag, lk0_rsp_tag} = rsp_tag;

  // request and result buses
  logic [PORTS-1:0]                           head_valid;
  logic [PORTS-1:0][KEY_W-1:0]                head_key;
  logic [PORTS-1:0][TAG_W-1:0]                head_tag;
  logic [PORTS-1:0]                           head_taken;
  logic [PORTS-1:0]                           hashed_valid;
  logic [PORTS-1:0][KEY_W-1:0]                hashed_key;
  logic [PORTS-1:0][TAG_W-1:0]                hashed_tag;
  logic [PORTS-1:0][1:0]                      hashed_shard;
  logic [PORTS-1:0][BUCKET_W-1:0]             hashed_bucket;
  logic [PORTS-1:0][MHASH_W-1:0]              hashed_mhash;
  logic [PORTS-1:0]                           launch;
  logic [PORTS-1:0][SHARDS-1:0]               request_valid;
  logic [PORTS-1:0][KEY_W-1:0]                request_key;
  logic [PORTS-1:0][TAG_W-1:0]                request_tag;
  logic [PORTS-1:0][BUCKET_W-1:0]             request_bucket;
  logic [PORTS-1:0][MHASH_W-1:0]              request_mhash;
  logic [SHARDS-1:0][LANES-1:0]               credit_return;
  logic [LANES-1:0][SHARDS-1:0]               result_valid;
  logic [LANES-1:0][SHARDS-1:0]               result_port;
  logic [LANES-1:0][SHARDS-1:0]               result_hit;
  logic [LANES-1:0][SHARDS-1:0][ACTION_W-1:0] result_action;
  logic [LANES-1:0][SHARDS-1:0][TAG_W-1:0]    result_tag;
  logic [LANES-1:0][SHARDS-1:0]               result_perr;
  logic [PORTS-1:0]                           drain_valid;
  logic [PORTS-1:0]                           drain_ready;
  logic [PORTS-1:0]                           drain_hit;
  logic [PORTS-1:0][ACTION_W-1:0]             drain_action;
  logic [PORTS-1:0][TAG_W-1:0]                drain_tag;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    fulmar_ingress u_ingress (
      .clk        (core_clk),
      .rst_n      (top_rst_n),
      .enable     (ready),
      .req_valid  (req_valid[p]),
      .req_ready  (req_ready[p]),
      .req_key    (req_key[p]),
      .req_tag    (req_tag[p]),
      .head_valid (head_valid[p]),
      .head_key   (head_key[p]),
      .head_tag   (head_tag[p]),
      .head_taken (head_taken[p])
    );

    fulmar_hash u_hash (
      .clk        (core_clk),
      .rst_n      (top_rst_n),
      .head_valid (head_valid[p]),
      .head_key   (head_key[p]),
      .head_tag   (head_tag[p]),
      .head_taken (head_taken[p]),
      .launch     (launch[p]),
      .valid      (hashed_valid[p]),
      .key        (hashed_key[p]),
      .tag        (hashed_tag[p]),
      .shard      (hashed_shard[p]),
      .bucket     (hashed_bucket[p]),
      .mhash      (hashed_mhash[p])
    );

    // lane p/2 of every shard carries this port's results
    fulmar_landing #(
      .LANE_PORT (1'(p % 2))
    ) u_landing (
      .clk           (core_clk),
      .rst_n         (top_rst_n),
      .pin_rst_n     (core_rst_n),
      .scan_en       (scan_en),
      .result_valid  (result_valid[p/2]),
      .result_port   (result_port[p/2]),
      .result_hit    (result_hit[p/2]),
      .result_action (result_action[p/2]),
      .result_tag    (result_tag[p/2]),
      .drain_ready   (drain_ready[p]),
      .drain_valid   (drain_valid[p]),
      .drain_hit     (drain_hit[p]),
      .drain_action  (drain_action[p]),
      .drain_tag     (drain_tag[p])
    );

    fulmar_egress u_egress (
      .clk         (core_clk),
      .rst_n       (top_rst_n),
      .push_valid  (drain_valid[p]),
      .push_ready  (drain_ready[p]),
      .push_hit    (drain_hit[p]),
      .push_action (drain_action[p]),
      .push_tag    (drain_tag[p]),
      .rsp_valid   (rsp_valid[p]),
      .rsp_ready   (rsp_ready[p]),
      .rsp_hit     (rsp_hit[p]),
      .rsp_action  (rsp_action[p]),
      .rsp_tag     (rsp_tag[p])
    );
  end

  // route stage and spine launch
  fulmar_route u_route (
    .clk            (core_clk),
    .rst_n          (top_rst_n),
    .pin_rst_n      (core_rst_n),
    .hashed_valid   (hashed_valid),
    .hashed_shard   (hashed_shard),
    .hashed_key     (hashed_key),
    .hashed_tag     (hashed_tag),
    .hashed_bucket  (hashed_bucket),
    .hashed_mhash   (hashed_mhash),
    .launch         (launch),
    .credit_return  (credit_return),
    .landing_return (drain_valid),
    .request_valid  (request_valid),
    .request_key    (request_key),
    .request_tag    (request_tag),
    .request_bucket (request_bucket),
    .request_mhash  (request_mhash)
  );

  // partitions
  fulmar_shard u_shard0 (
    .rq0_valid  (request_valid[0][0]),
    .rq0_key    (request_key[0]),
    .rq0_tag    (request_tag[0]),
    .rq0_bucket (request_bucket[0]),
    .rq0_mhash  (request_mhash[0]),
    .rq1_valid  (request_valid[1][0]),
    .rq1_key    (request_key[1]),
    .rq1_tag    (request_tag[1]),
    .rq1_bucket (request_bucket[1]),
    .rq1_mhash  (request_mhash[1]),
    .rq2_valid  (request_valid[2][0]),
    .rq2_key    (request_key[2]),
    .rq2_tag    (request_tag[2]),
    .rq2_bucket (request_bucket[2]),
    .rq2_mhash  (request_mhash[2]),
    .rq3_valid  (request_valid[3][0]),
    .rq3_key    (request_key[3]),
    .rq3_tag    (request_tag[3]),
    .rq3_bucket (request_bucket[3]),
    .rq3_mhash  (request_mhash[3]),
    .rq_credit  (credit_return[0]),
    .rs0_valid  (result_valid[0][0]),
    .rs0_port   (result_port[0][0]),
    .rs0_hit    (result_hit[0][0]),
    .rs0_action (result_action[0][0]),
    .rs0_tag    (result_tag[0][0]),
    .rs0_perr   (result_perr[0][0]),
    .rs1_valid  (result_valid[1][0]),
    .rs1_port   (result_port[1][0]),
    .rs1_hit    (result_hit[1][0]),
    .rs1_action (result_action[1][0]),
    .rs1_tag    (result_tag[1][0]),
    .rs1_perr   (result_perr[1][0]),
    .rb_valid   (rb_valid[0]),
    .rb_op      (rb_op),
    .rb_bucket  (rb_bucket),
    .rb_word    (rb_word),
    .rb_perm    (rb_perm),
    .rb_slot    (rb_slot),
    .rb_key     (rb_key),
    .rb_action  (rb_action),
    .rb_inject  (rb_inject),
    .rb_done    (rb_done[0]),
    .rb_status  (rb_status[1:0]),
    .rb_rdata   (rb_rdata[127:0]),
    .core_clk   (core_clk),
    .rst_n      (shard_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  fulmar_shard u_shard1 (
    .rq0_valid  (request_valid[0][1]),
    .rq0_key    (request_key[0]),
    .rq0_tag    (request_tag[0]),
    .rq0_bucket (request_bucket[0]),
    .rq0_mhash  (request_mhash[0]),
    .rq1_valid  (request_valid[1][1]),
    .rq1_key    (request_key[1]),
    .rq1_tag    (request_tag[1]),
    .rq1_bucket (request_bucket[1]),
    .rq1_mhash  (request_mhash[1]),
    .rq2_valid  (request_valid[2][1]),
    .rq2_key    (request_key[2]),
    .rq2_tag    (request_tag[2]),
    .rq2_bucket (request_bucket[2]),
    .rq2_mhash  (request_mhash[2]),
    .rq3_valid  (request_valid[3][1]),
    .rq3_key    (request_key[3]),
    .rq3_tag    (request_tag[3]),
    .rq3_bucket (request_bucket[3]),
    .rq3_mhash  (request_mhash[3]),
    .rq_credit  (credit_return[1]),
    .rs0_valid  (result_valid[0][1]),
    .rs0_port   (result_port[0][1]),
    .rs0_hit    (result_hit[0][1]),
    .rs0_action (result_action[0][1]),
    .rs0_tag    (result_tag[0][1]),
    .rs0_perr   (result_perr[0][1]),
    .rs1_valid  (result_valid[1][1]),
    .rs1_port   (result_port[1][1]),
    .rs1_hit    (result_hit[1][1]),
    .rs1_action (result_action[1][1]),
    .rs1_tag    (result_tag[1][1]),
    .rs1_perr   (result_perr[1][1]),
    .rb_valid   (rb_valid[1]),
    .rb_op      (rb_op),
    .rb_bucket  (rb_bucket),
    .rb_word    (rb_word),
    .rb_perm    (rb_perm),
    .rb_slot    (rb_slot),
    .rb_key     (rb_key),
    .rb_action  (rb_action),
    .rb_inject  (rb_inject),
    .rb_done    (rb_done[1]),
    .rb_status  (rb_status[3:2]),
    .rb_rdata   (rb_rdata[255:128]),
    .core_clk   (core_clk),
    .rst_n      (shard_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  fulmar_shard u_shard2 (
    .rq0_valid  (request_valid[0][2]),
    .rq0_key    (request_key[0]),
    .rq0_tag    (request_tag[0]),
    .rq0_bucket (request_bucket[0]),
    .rq0_mhash  (request_mhash[0]),
    .rq1_valid  (request_valid[1][2]),
    .rq1_key    (request_key[1]),
    .rq1_tag    (request_tag[1]),
    .rq1_bucket (request_bucket[1]),
    .rq1_mhash  (request_mhash[1]),
    .rq2_valid  (request_valid[2][2]),
    .rq2_key    (request_key[2]),
    .rq2_tag    (request_tag[2]),
    .rq2_bucket (request_bucket[2]),
    .rq2_mhash  (request_mhash[2]),
    .rq3_valid  (request_valid[3][2]),
    .rq3_key    (request_key[3]),
    .rq3_tag    (request_tag[3]),
    .rq3_bucket (request_bucket[3]),
    .rq3_mhash  (request_mhash[3]),
    .rq_credit  (credit_return[2]),
    .rs0_valid  (result_valid[0][2]),
    .rs0_port   (result_port[0][2]),
    .rs0_hit    (result_hit[0][2]),
    .rs0_action (result_action[0][2]),
    .rs0_tag    (result_tag[0][2]),
    .rs0_perr   (result_perr[0][2]),
    .rs1_valid  (result_valid[1][2]),
    .rs1_port   (result_port[1][2]),
    .rs1_hit    (result_hit[1][2]),
    .rs1_action (result_action[1][2]),
    .rs1_tag    (result_tag[1][2]),
    .rs1_perr   (result_perr[1][2]),
    .rb_valid   (rb_valid[2]),
    .rb_op      (rb_op),
    .rb_bucket  (rb_bucket),
    .rb_word    (rb_word),
    .rb_perm    (rb_perm),
    .rb_slot    (rb_slot),
    .rb_key     (rb_key),
    .rb_action  (rb_action),
    .rb_inject  (rb_inject),
    .rb_done    (rb_done[2]),
    .rb_status  (rb_status[5:4]),
    .rb_rdata   (rb_rdata[383:256]),
    .core_clk   (core_clk),
    .rst_n      (shard_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  fulmar_shard u_shard3 (
    .rq0_valid  (request_valid[0][3]),
    .rq0_key    (request_key[0]),
    .rq0_tag    (request_tag[0]),
    .rq0_bucket (request_bucket[0]),
    .rq0_mhash  (request_mhash[0]),
    .rq1_valid  (request_valid[1][3]),
    .rq1_key    (request_key[1]),
    .rq1_tag    (request_tag[1]),
    .rq1_bucket (request_bucket[1]),
    .rq1_mhash  (request_mhash[1]),
    .rq2_valid  (request_valid[2][3]),
    .rq2_key    (request_key[2]),
    .rq2_tag    (request_tag[2]),
    .rq2_bucket (request_bucket[2]),
    .rq2_mhash  (request_mhash[2]),
    .rq3_valid  (request_valid[3][3]),
    .rq3_key    (request_key[3]),
    .rq3_tag    (request_tag[3]),
    .rq3_bucket (request_bucket[3]),
    .rq3_mhash  (request_mhash[3]),
    .rq_credit  (credit_return[3]),
    .rs0_valid  (result_valid[0][3]),
    .rs0_port   (result_port[0][3]),
    .rs0_hit    (result_hit[0][3]),
    .rs0_action (result_action[0][3]),
    .rs0_tag    (result_tag[0][3]),
    .rs0_perr   (result_perr[0][3]),
    .rs1_valid  (result_valid[1][3]),
    .rs1_port   (result_port[1][3]),
    .rs1_hit    (result_hit[1][3]),
    .rs1_action (result_action[1][3]),
    .rs1_tag    (result_tag[1][3]),
    .rs1_perr   (result_perr[1][3]),
    .rb_valid   (rb_valid[3]),
    .rb_op      (rb_op),
    .rb_bucket  (rb_bucket),
    .rb_word    (rb_word),
    .rb_perm    (rb_perm),
    .rb_slot    (rb_slot),
    .rb_key     (rb_key),
    .rb_action  (rb_action),
    .rb_inject  (rb_inject),
    .rb_done    (rb_done[3]),
    .rb_status  (rb_status[7:6]),
    .rb_rdata   (rb_rdata[511:384]),
    .core_clk   (core_clk),
    .rst_n      (shard_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  // chain 8 is the cfg_clk domain, stitched after placement
  assign scan_out[8] = 1'b0;

  // statistics
  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      stat_perr <= '0;
      stat_rsp <= '0;
    end else begin
      for (int s = 0; s < SHARDS; s++) begin
        for (int l = 0; l < LANES; l++) begin
          stat_perr[LANES*s+l] <= result_valid[l][s] & result_perr[l][s];
        end
      end
      stat_rsp <= rsp_valid & rsp_ready;
    end
  end

endmodule
