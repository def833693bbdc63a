`timescale 1ns/1ps

// Self-checking top-level testbench of fulmar_em, checked against fulmar_model_pkg
module fulmar_em_tb;

  import fulmar_model_pkg::*;

  // register addresses
  localparam logic [11:0] REG_STATUS = 12'h000;
  localparam logic [11:0] REG_KEY0 = 12'h010;
  localparam logic [11:0] REG_KEY1 = 12'h014;
  localparam logic [11:0] REG_KEY2 = 12'h018;
  localparam logic [11:0] REG_KEY3 = 12'h01C;
  localparam logic [11:0] REG_ACTION = 12'h020;
  localparam logic [11:0] REG_STAGED = 12'h024;
  localparam logic [11:0] REG_COMMAND = 12'h030;
  localparam logic [11:0] REG_RESULT = 12'h034;
  localparam logic [11:0] REG_LAST_CYCLES = 12'h038;
  localparam logic [11:0] REG_PARITY_ERRORS = 12'h040;
  localparam logic [11:0] REG_SHADOW_ERRORS = 12'h044;
  localparam logic [11:0] REG_INJECT = 12'h048;
  localparam logic [11:0] REG_LOOKUPS = 12'h050;
  localparam logic [11:0] REG_ID = 12'hF00;
  localparam logic [11:0] REG_ABORTS = 12'hF04;
  localparam logic [11:0] REG_CORE_STATE = 12'hF08;

  localparam logic [31:0] ID_VALUE = 32'h464D_0100;

  // request key sources
  localparam int SOURCE_UNIFORM = 0;
  localparam int SOURCE_FOCUS = 1;

  // pipeline positions from the specification, in cycles after the accept edge
  localparam int BUCKET_READ_CYCLE = 5;
  localparam int RESPONSE_CYCLE = 12;

  // Core reset reaches the lookup outputs within this many edges of the pin
  localparam int RESET_REACH = 7;

  // A cfg reset acts at the 2nd or 3rd cfg edge after the first edge that sees
  // the pin low (its synchronizer), and it releases the same way
  localparam int CFG_SYNC_MIN = 2;
  localparam int CFG_SYNC_MAX = 3;

  // expected end of a register transfer that meets a cfg reset
  localparam int END_NORMAL = 0;
  localparam int END_ABORT = 1;
  localparam int END_EITHER = 2;

  // the shortest table initialization after a core reset ends
  localparam int INIT_CYCLES = 256;

  localparam int MAX_ALLOWED = 8;

  string test_name;
  real core_period;
  real core_high;
  real core_low;
  real cfg_period;
  int errors;

  // clocks and resets
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  longint core_cycle;

  // register port
  logic csr_req;
  logic csr_we;
  logic [11:0] csr_addr;
  logic [31:0] csr_wdata;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic [8:0] scan_out;

  // lookup ports
  logic req_valid [4];
  logic req_ready [4];
  logic [103:0] req_key [4];
  logic [7:0] req_tag [4];
  logic rsp_valid [4];
  logic rsp_ready [4];
  logic rsp_hit [4];
  logic [19:0] rsp_action [4];
  logic [7:0] rsp_tag [4];

  fulmar_em dut (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .scan_en         (1'b0),
    .scan_in         (9'd0),
    .scan_out        (scan_out),
    .lk0_req_valid   (req_valid[0]),
    .lk0_req_ready   (req_ready[0]),
    .lk0_req_key     (req_key[0]),
    .lk0_req_tag     (req_tag[0]),
    .lk0_rsp_valid   (rsp_valid[0]),
    .lk0_rsp_ready   (rsp_ready[0]),
    .lk0_rsp_hit     (rsp_hit[0]),
    .lk0_rsp_action  (rsp_action[0]),
    .lk0_rsp_tag     (rsp_tag[0]),
    .lk1_req_valid   (req_valid[1]),
    .lk1_req_ready   (req_ready[1]),
    .lk1_req_key     (req_key[1]),
    .lk1_req_tag     (req_tag[1]),
    .lk1_rsp_valid   (rsp_valid[1]),
    .lk1_rsp_ready   (rsp_ready[1]),
    .lk1_rsp_hit     (rsp_hit[1]),
    .lk1_rsp_action  (rsp_action[1]),
    .lk1_rsp_tag     (rsp_tag[1]),
    .lk2_req_valid   (req_valid[2]),
    .lk2_req_ready   (req_ready[2]),
    .lk2_req_key     (req_key[2]),
    .lk2_req_tag     (req_tag[2]),
    .lk2_rsp_valid   (rsp_valid[2]),
    .lk2_rsp_ready   (rsp_ready[2]),
    .lk2_rsp_hit     (rsp_hit[2]),
    .lk2_rsp_action  (rsp_action[2]),
    .lk2_rsp_tag     (rsp_tag[2]),
    .lk3_req_valid   (req_valid[3]),
    .lk3_req_ready   (req_ready[3]),
    .lk3_req_key     (req_key[3]),
    .lk3_req_tag     (req_tag[3]),
    .lk3_rsp_valid   (rsp_valid[3]),
    .lk3_rsp_ready   (rsp_ready[3]),
    .lk3_rsp_hit     (rsp_hit[3]),
    .lk3_rsp_action  (rsp_action[3]),
    .lk3_rsp_tag     (rsp_tag[3]),
    .csr_req         (csr_req),
    .csr_we          (csr_we),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata)
  );

  // ---------------------------------------------------------------------------
  // Reference state

  table_model model;
  logic [103:0] present_keys [$];

  logic [103:0] staged_key;
  logic [19:0] staged_action;
  logic [4:0] staged_mask;
  logic [31:0] last_result;
  logic result_known;
  int shadow_errors_expected;
  longint parity_errors_low;
  longint parity_errors_high;
  longint lookups_delivered;

  // a command whose commit may fall anywhere until its status is read
  logic transition_active;
  logic [1:0] transition_shard;
  logic [7:0] transition_bucket;
  bucket_t transition_old;
  int transition_old_count;
  int transition_new_count;
  int order_port [$];
  longint order_accept [$];
  logic order_new [$];

  // ---------------------------------------------------------------------------
  // Lookup traffic state

  typedef struct packed {
    logic [103:0] key;
    place_t place;
    longint accept_cycle;
    longint seen_cycle;
    logic seen;
    logic [3:0] count;
    answer_t [MAX_ALLOWED-1:0] allowed;
  } request_t;

  request_t outstanding [4][256];
  logic outstanding_valid [4][256];
  int outstanding_count [4];

  int valid_percent [4];
  int ready_percent [4];
  int key_source;
  logic [103:0] focus_keys [$];
  logic [103:0] directed_keys [4][$];

  logic request_waiting [4];
  logic [103:0] waiting_key [4];
  logic [7:0] waiting_tag [4];
  logic [7:0] next_tag [4];
  logic response_held [4];
  logic [28:0] held_response [4];

  longint accepted_total [4];
  longint response_total [4];
  int latency_max;
  int latency_min;
  longint latency_count;

  // the insert-to-commit probe
  logic probe_active;
  int probe_port;
  logic [103:0] probe_key;
  real probe_first_hit_read;
  real probe_last_miss_read;
  logic probe_hit_seen;

  // core reset windows, in core cycles
  longint quiet_from;
  longint quiet_until;
  longint drop_at;
  real core_release_time;

  // cfg edges, numbered: the pin reset's first low and high edge, the
  // request's first high edge and the edge at which its acknowledge is seen
  longint cfg_edge;
  longint reset_low_edge;
  longint reset_high_edge;
  longint request_edge;
  longint ack_edge;
  real reset_high_time;

  // register transfer timing
  real request_edge_time;
  real ack_edge_time;

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", message, core_cycle, $realtime);
    if (errors >= 20) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic string status_name(input logic [2:0] status);
    case (status)
      OK: return "OK";
      FULL: return "FULL";
      UNSOLVABLE: return "UNSOLVABLE";
      DUPLICATE: return "DUPLICATE";
      NOT_FOUND: return "NOT_FOUND";
      INCOMPLETE: return "INCOMPLETE";
      PARITY: return "PARITY";
      default: return "CLEARED_BAD";
    endcase
  endfunction

  function automatic logic [103:0] random_key();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [103:0] key_in_bucket(input logic [1:0] shard, input logic [7:0] bucket,
                                                 input logic [23:0] mhash);
    place_t place;
    place.shard = shard;
    place.bucket = bucket;
    place.mhash = mhash;
    return key_for_place(place, random_key());
  endfunction

  // ---------------------------------------------------------------------------
  typedef class sequences;

  // Clocks, settings and watchdog

  initial begin
    errors = 0;
    core_cycle = 0;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    quiet_from = 0;
    quiet_until = -1;
    drop_at = -1;
    cfg_edge = 0;
    reset_low_edge = -1;
    reset_high_edge = -1;
    request_edge = -1;
    ack_edge = -1;
    for (int p = 0; p < 4; p++) begin
      req_valid[p] = 1'b0;
      req_key[p] = '0;
      req_tag[p] = '0;
      rsp_ready[p] = 1'b1;
      valid_percent[p] = 0;
      ready_percent[p] = 100;
      request_waiting[p] = 1'b0;
      response_held[p] = 1'b0;
      next_tag[p] = '0;
      outstanding_count[p] = 0;
      accepted_total[p] = 0;
      response_total[p] = 0;
      for (int t = 0; t < 256; t++) outstanding_valid[p][t] = 1'b0;
    end
    key_source = SOURCE_UNIFORM;
    probe_active = 1'b0;
    transition_active = 1'b0;
    model = new();
    clear_expectations();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.943;
    cfg_period = 8.0;
    core_high = $floor(core_period * 500.0) / 1000.0;
    core_low = core_period - core_high;
    $display("test %s, core_clk %0.3f ns, cfg_clk %0.3f ns", test_name, core_period, cfg_period);

    fork
      forever begin
        #(core_low) core_clk = 1'b1;
        #(core_high) core_clk = 1'b0;
      end
      begin
        // cfg_clk starts at an odd phase, and the ratio of 8.48 lets its edges wander
        #(0.317);
        forever begin
          #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
        end
      end
      begin
        #(300_000.0);
        $display("BENCH FAIL watchdog: test %s did not end", test_name);
        $finish;
      end
    join_none

    begin
      sequences runner;
      runner = new();
      runner.run_test();
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup ports, one step per core_clk edge

  always @(posedge core_clk) begin
    core_cycle++;

    if (core_cycle >= quiet_from && core_cycle <= quiet_until) begin
      for (int p = 0; p < 4; p++) begin
        if (req_ready[p] || rsp_valid[p]) begin
          fail($sformatf("port %0d: req_ready %0b rsp_valid %0b during core reset or initialization",
                         p, req_ready[p], rsp_valid[p]));
        end
      end
    end
    if (core_cycle == drop_at) begin
      drop_after_core_reset();
    end

    for (int p = 0; p < 4; p++) begin
      port_step(p);
    end
  end

  // cfg edge numbers; csr_ack must stay low from the latest edge at which a
  // cfg reset can act to the earliest edge at which its release can show
  always @(posedge cfg_clk) begin
    cfg_edge++;
    if (!cfg_rst_n && (reset_low_edge < 0 || reset_high_edge >= 0)) begin
      reset_low_edge = cfg_edge;
      reset_high_edge = -1;
    end
    if (cfg_rst_n && reset_low_edge >= 0 && reset_high_edge < 0) begin
      reset_high_edge = cfg_edge;
      reset_high_time = $realtime;
    end
    if (csr_req && request_edge < 0) request_edge = cfg_edge;
    if (csr_req && csr_ack && ack_edge < 0) ack_edge = cfg_edge;
    if (csr_ack && reset_low_edge >= 0 && cfg_edge > reset_low_edge + CFG_SYNC_MAX &&
        (reset_high_edge < 0 || cfg_edge <= reset_high_edge + CFG_SYNC_MIN)) begin
      fail($sformatf("csr_ack high at cfg edge %0d of a cfg reset that began at edge %0d", cfg_edge - reset_low_edge,
                     reset_low_edge));
    end
  end

  // A request high at the edge where the cfg reset acts, and held through it,
  // ends with an abort; one raised later waits and is served normally.
  function automatic int cfg_reset_end();
    if (ack_edge <= reset_low_edge + CFG_SYNC_MIN) return END_NORMAL;
    if (ack_edge <= reset_low_edge + CFG_SYNC_MAX) return END_EITHER;
    if (request_edge <= reset_low_edge + CFG_SYNC_MIN) return END_ABORT;
    if (request_edge <= reset_low_edge + CFG_SYNC_MAX) return END_EITHER;
    return END_NORMAL;
  endfunction

  function automatic string end_name(input int end_kind);
    case (end_kind)
      END_NORMAL: return "served";
      END_ABORT: return "aborted";
      default: return "served or aborted";
    endcase
  endfunction

  task automatic port_step(input int p);
    logic [28:0] response;
    response = {rsp_hit[p], rsp_action[p], rsp_tag[p]};

    // Until a core reset reaches the ports, they show flops that the reset
    // has not cleared yet (any value after power-up), so nothing is taken.
    if (!core_rst_n && core_cycle < quiet_from) begin
      response_held[p] = 1'b0;
      return;
    end

    // request taken
    if (req_valid[p] && req_ready[p]) begin
      take_request(p, req_key[p], req_tag[p]);
      request_waiting[p] = 1'b0;
    end

    // response presented, held or taken
    if (rsp_valid[p]) begin
      if (response_held[p] && response != held_response[p] && !in_core_reset()) begin
        fail($sformatf("port %0d: response changed from %h to %h while rsp_ready was low", p,
                       held_response[p], response));
      end
      if (!response_held[p]) note_seen(p, rsp_tag[p]);
      if (rsp_ready[p]) begin
        take_response(p);
        response_held[p] = 1'b0;
      end else begin
        response_held[p] = 1'b1;
        held_response[p] = response;
      end
    end else begin
      if (response_held[p] && !in_core_reset()) begin
        fail($sformatf("port %0d: response tag %0d withdrawn before it was taken", p, held_response[p][7:0]));
      end
      response_held[p] = 1'b0;
    end

    // next request
    if (!request_waiting[p]) choose_request(p);
    req_valid[p] <= request_waiting[p];
    req_key[p] <= waiting_key[p];
    req_tag[p] <= waiting_tag[p];
    rsp_ready[p] <= ($urandom_range(99) < ready_percent[p]);
  endtask

  function automatic logic in_core_reset();
    return !core_rst_n || (core_cycle >= quiet_from && core_cycle <= quiet_until);
  endfunction

  task automatic choose_request(input int p);
    logic [103:0] key;
    logic found;
    found = 1'b0;
    if (probe_active && p == probe_port) begin
      key = probe_key;
      found = 1'b1;
    end else if (directed_keys[p].size() > 0) begin
      key = directed_keys[p].pop_front();
      found = 1'b1;
    end else if (valid_percent[p] > 0 && $urandom_range(99) < valid_percent[p]) begin
      if (key_source == SOURCE_FOCUS && focus_keys.size() > 0) begin
        key = focus_keys[$urandom_range(focus_keys.size() - 1)];
      end else if (present_keys.size() > 0 && $urandom_range(1) == 1) begin
        key = present_keys[$urandom_range(present_keys.size() - 1)];
      end else begin
        key = random_key();
      end
      found = 1'b1;
    end
    if (!found) return;

    // a tag that no outstanding request of this port holds
    for (int attempt = 0; attempt < 256; attempt++) begin
      if (!outstanding_valid[p][next_tag[p]]) begin
        waiting_key[p] = key;
        waiting_tag[p] = next_tag[p];
        request_waiting[p] = 1'b1;
        next_tag[p] = next_tag[p] + 8'd1;
        return;
      end
      next_tag[p] = next_tag[p] + 8'd1;
    end
    fail($sformatf("port %0d: 256 requests outstanding", p));
  endtask

  function automatic void add_allowed(inout request_t entry, input answer_t answer);
    for (int i = 0; i < int'(entry.count); i++) begin
      if (entry.allowed[i] == answer) return;
    end
    if (entry.count == MAX_ALLOWED) begin
      fail("more table versions than the bench keeps for one lookup");
      return;
    end
    entry.allowed[entry.count] = answer;
    entry.count = entry.count + 4'd1;
  endfunction

  task automatic take_request(input int p, input logic [103:0] key, input logic [7:0] tag);
    request_t entry;
    if (outstanding_valid[p][tag]) fail($sformatf("port %0d: tag %0d taken twice", p, tag));
    entry = '0;
    entry.key = key;
    entry.place = place_of(key);
    entry.accept_cycle = core_cycle;
    add_allowed(entry, model.lookup(key));
    if (transition_active && entry.place.shard == transition_shard && entry.place.bucket == transition_bucket) begin
      add_allowed(entry, answer_of(transition_old, key, entry.place.mhash));
    end
    outstanding[p][tag] = entry;
    outstanding_valid[p][tag] = 1'b1;
    outstanding_count[p]++;
    accepted_total[p]++;
  endtask

  task automatic note_seen(input int p, input logic [7:0] tag);
    if (outstanding_valid[p][tag] && !outstanding[p][tag].seen) begin
      outstanding[p][tag].seen = 1'b1;
      outstanding[p][tag].seen_cycle = core_cycle;
    end
  endtask

  task automatic take_response(input int p);
    request_t entry;
    logic [7:0] tag;
    logic matched;
    logic error_low;
    logic error_high;
    int latency;
    tag = rsp_tag[p];
    if (!outstanding_valid[p][tag]) begin
      fail($sformatf("port %0d: response with tag %0d that no request is waiting for (hit %0b action %h)",
                     p, tag, rsp_hit[p], rsp_action[p]));
      return;
    end
    entry = outstanding[p][tag];
    outstanding_valid[p][tag] = 1'b0;
    outstanding_count[p]--;
    response_total[p]++;
    lookups_delivered++;

    // compare with every table version that the lookup may have seen
    matched = 1'b0;
    error_low = 1'b1;
    error_high = 1'b0;
    for (int i = 0; i < int'(entry.count); i++) begin
      if (entry.allowed[i].hit == rsp_hit[p] && entry.allowed[i].action == rsp_action[p]) begin
        matched = 1'b1;
        error_low = error_low & entry.allowed[i].parity_error;
        error_high = error_high | entry.allowed[i].parity_error;
      end
    end
    if (!matched) begin
      fail($sformatf("port %0d tag %0d key %h (shard %0d bucket %0d): expected hit %0b action %h, got hit %0b action %h",
                     p, tag, entry.key, entry.place.shard, entry.place.bucket, entry.allowed[0].hit,
                     entry.allowed[0].action, rsp_hit[p], rsp_action[p]));
      return;
    end
    parity_errors_low += error_low;
    parity_errors_high += error_high;

    latency = int'(entry.seen_cycle - entry.accept_cycle);
    latency_count++;
    if (latency > latency_max) latency_max = latency;
    if (latency < latency_min) latency_min = latency;

    // the commit lies between the bucket reads of the last miss and the first hit
    if (probe_active && p == probe_port && entry.key == probe_key) begin
      real accept_time;
      real read_time;
      accept_time = edge_time(entry.accept_cycle);
      read_time = accept_time + BUCKET_READ_CYCLE * core_period;
      if (edge_time(entry.seen_cycle) - (RESPONSE_CYCLE - BUCKET_READ_CYCLE) * core_period > read_time) begin
        read_time = edge_time(entry.seen_cycle) - (RESPONSE_CYCLE - BUCKET_READ_CYCLE) * core_period;
      end
      if (rsp_hit[p]) begin
        if (!probe_hit_seen || read_time < probe_first_hit_read) probe_first_hit_read = read_time;
        probe_hit_seen = 1'b1;
      end else if (read_time > probe_last_miss_read) begin
        probe_last_miss_read = read_time;
      end
    end

    // order of old and new answers on one port
    if (transition_active && entry.place.shard == transition_shard && entry.place.bucket == transition_bucket) begin
      answer_t old_answer;
      answer_t new_answer;
      old_answer = answer_of(transition_old, entry.key, entry.place.mhash);
      new_answer = answer_of(model.entries[transition_shard][transition_bucket], entry.key, entry.place.mhash);
      if (old_answer.hit != new_answer.hit || old_answer.action != new_answer.action) begin
        order_port.push_back(p);
        order_accept.push_back(entry.accept_cycle);
        order_new.push_back(rsp_hit[p] == new_answer.hit && rsp_action[p] == new_answer.action);
      end
    end
  endtask

  // time of a core_clk rising edge by its number
  function automatic real edge_time(input longint cycle);
    return core_low + (cycle - 1) * core_period;
  endfunction

  // ---------------------------------------------------------------------------
  // Expectations

  function automatic void clear_expectations();
    staged_key = '0;
    staged_action = '0;
    staged_mask = '0;
    last_result = '0;
    result_known = 1'b1;
    shadow_errors_expected = 0;
    parity_errors_low = 0;
    parity_errors_high = 0;
    lookups_delivered = 0;
    latency_max = 0;
    latency_min = 1 << 30;
    latency_count = 0;
  endfunction

  // a core reset drops every lookup in flight and empties every table
  function automatic void drop_after_core_reset();
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 256; t++) outstanding_valid[p][t] = 1'b0;
      outstanding_count[p] = 0;
      response_held[p] = 1'b0;
    end
    model.clear_all();
    present_keys.delete();
    transition_active = 1'b0;
    clear_expectations();
  endfunction

  function automatic void begin_transition(input logic [1:0] shard, input logic [7:0] bucket, input bucket_t old_entry);
    transition_active = 1'b1;
    transition_shard = shard;
    transition_bucket = bucket;
    transition_old = old_entry;
    order_port.delete();
    order_accept.delete();
    order_new.delete();
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 256; t++) begin
        if (outstanding_valid[p][t] && outstanding[p][t].place.shard == shard && outstanding[p][t].place.bucket == bucket) begin
          request_t entry;
          entry = outstanding[p][t];
          add_allowed(entry, answer_of(model.entries[shard][bucket], entry.key, entry.place.mhash));
          outstanding[p][t] = entry;
        end
      end
    end
  endfunction

  // On one port, lookups of one bucket read it in accept order, so no old answer may follow a new one
  function automatic void end_transition();
    for (int p = 0; p < 4; p++) begin
      longint last_old;
      longint first_new;
      last_old = -1;
      first_new = -1;
      for (int i = 0; i < order_port.size(); i++) begin
        if (order_port[i] == p) begin
          if (order_new[i]) begin
            if (first_new < 0 || order_accept[i] < first_new) first_new = order_accept[i];
          end else if (order_accept[i] > last_old) begin
            last_old = order_accept[i];
          end
        end
      end
      if (first_new >= 0 && last_old > first_new) begin
        fail($sformatf("port %0d: lookup taken at cycle %0d saw the old bucket after one taken at cycle %0d saw the new",
                       p, last_old, first_new));
      end
    end
    for (int i = 0; i < order_new.size(); i++) begin
      if (order_new[i]) transition_new_count++;
      else transition_old_count++;
    end
    transition_active = 1'b0;
  endfunction

  // Test sequences are methods of a class, so that the simulator keeps them as
  // separate routines instead of expanding every call.
  class sequences;

    // -------------------------------------------------------------------------
    // Register port

    task csr_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                    output logic [31:0] read_data);
      // Inputs change at the falling edge, 4 ns after the rising one, as the
      // port's input delay allows. Verilator's clock-gate latch misses an
      // enable that rises while cfg_clk stays low, so a request raised at a
      // core_clk edge could cross without its address.
      @(negedge cfg_clk);
      csr_we <= write;
      csr_addr <= address;
      csr_wdata <= data;
      csr_req <= 1'b1;
      @(posedge cfg_clk);
      request_edge_time = $realtime;
      while (!csr_ack) @(posedge cfg_clk);
      ack_edge_time = $realtime;
      read_data = csr_rdata;
      csr_req <= 1'b0;
      @(posedge cfg_clk);
      while (csr_ack) @(posedge cfg_clk);
    endtask

    task csr_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] acknowledged;
      csr_access(1'b1, address, data, acknowledged);
      if (acknowledged !== 32'd0) begin
        fail($sformatf("write of register %h acknowledged with read data %h, expected 0", address, acknowledged));
      end
    endtask

    task csr_read(input logic [11:0] address, output logic [31:0] data);
      csr_access(1'b0, address, 32'd0, data);
    endtask

    task expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] value;
      csr_read(address, value);
      if (value !== expected) begin
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
      end
    endtask

    task wait_core_ready();
      logic [31:0] value;
      int polls;
      polls = 0;
      do begin
        csr_read(REG_CORE_STATE, value);
        polls++;
      end while (!value[0] && polls < 200);
      if (!value[0]) fail("CORE_STATE.ready did not rise");
    endtask

    // -------------------------------------------------------------------------
    // Commands

    task stage(input logic [103:0] key, input logic [19:0] action);
      csr_write(REG_KEY0, key[31:0]);
      csr_write(REG_KEY1, key[63:32]);
      csr_write(REG_KEY2, key[95:64]);
      csr_write(REG_KEY3, {24'd0, key[103:96]});
      csr_write(REG_ACTION, {12'd0, action});
      staged_key = key;
      staged_action = action;
      staged_mask = 5'b11111;
    endtask

    // Issue COMMAND; the model takes the command at once and the bench then allows old and new answers
    task start_command(input logic [1:0] op, input logic [1:0] shard, input logic [7:0] bucket,
                       output outcome_t expected);
      place_t place;
      bucket_t old_entry;
      if (op == OP_CLEAR) begin
        place.shard = shard;
        place.bucket = bucket;
      end else begin
        place = place_of(staged_key);
      end
      old_entry = model.entries[place.shard][place.bucket];
      expected = model.command(op, staged_key, staged_action, staged_mask, shard, bucket);
      if (expected.changed) begin
        begin_transition(expected.shard, expected.bucket, old_entry);
        update_present_keys(op, expected);
      end
      if (expected.shadow_error) shadow_errors_expected++;
      csr_write(REG_COMMAND, {16'd0, bucket, 2'd0, shard, 2'd0, op});
      staged_mask = '0;
    endtask

    task finish_command(input outcome_t expected, input string what);
      logic [31:0] value;
      int polls;
      polls = 0;
      do begin
        csr_read(REG_RESULT, value);
        polls++;
      end while (!value[3] && polls < 100);
      if (transition_active) end_transition();
      if (!value[3]) begin
        fail($sformatf("%s: RESULT.done did not rise", what));
        return;
      end
      last_result = value;
      result_known = 1'b1;
      check_result(value, expected, what);
    endtask

    function void check_result(input logic [31:0] value, input outcome_t expected, input string what);
      logic good;
      good = value[2:0] == expected.status;
      if (expected.status == INCOMPLETE) begin
        good = good && value[31:4] == 28'd0;
      end else begin
        good = good && value[5:4] == expected.shard && value[15:8] == expected.bucket;
      end
      if (expected.status != INCOMPLETE && expected.status != PARITY) begin
        good = good && value[31:24] == expected.seed;
      end
      if (expected.status == OK && expected.steps != 0) begin
        good = good && value[17:16] == expected.slot;
      end
      if (!good) begin
        fail($sformatf("%s: RESULT %h (%s shard %0d bucket %0d slot %0d seed %0d), expected %s shard %0d bucket %0d slot %0d seed %0d",
                       what, value, status_name(value[2:0]), value[5:4], value[15:8], value[17:16], value[31:24],
                       status_name(expected.status), expected.shard, expected.bucket, expected.slot, expected.seed));
      end
    endfunction

    task run_command(input logic [1:0] op, input logic [1:0] shard, input logic [7:0] bucket,
                     output outcome_t expected, input string what);
      start_command(op, shard, bucket, expected);
      finish_command(expected, what);
    endtask

    task insert_key(input logic [103:0] key, input logic [19:0] action, output outcome_t expected);
      stage(key, action);
      run_command(OP_INSERT, 2'd0, 8'd0, expected, $sformatf("insert %h", key));
    endtask

    task insert_expect(input logic [103:0] key, input logic [2:0] status, input string what);
      outcome_t expected;
      insert_key(key, 20'($urandom), expected);
      if (expected.status != status) begin
        fail($sformatf("%s: the model gives %s, the case needs %s", what, status_name(expected.status), status_name(status)));
      end
    endtask

    task delete_key(input logic [103:0] key, output outcome_t expected);
      stage(key, 20'd0);
      run_command(OP_DELETE, 2'd0, 8'd0, expected, $sformatf("delete %h", key));
    endtask

    task clear_bucket(input logic [1:0] shard, input logic [7:0] bucket);
      outcome_t expected;
      run_command(OP_CLEAR, shard, bucket, expected, $sformatf("clear shard %0d bucket %0d", shard, bucket));
    endtask

    function void update_present_keys(input logic [1:0] op, input outcome_t outcome);
      if (op == OP_INSERT && outcome.status == OK) begin
        present_keys.push_back(staged_key);
      end else begin
        for (int i = present_keys.size() - 1; i >= 0; i--) begin
          place_t place;
          place = place_of(present_keys[i]);
          if ((op == OP_DELETE && present_keys[i] == staged_key) ||
              (op == OP_CLEAR && place.shard == outcome.shard && place.bucket == outcome.bucket)) begin
            present_keys.delete(i);
          end
        end
      end
    endfunction

    task populate(input int count);
      outcome_t expected;
      for (int i = 0; i < count; i++) begin
        insert_key(random_key(), 20'($urandom), expected);
      end
    endtask

    // -------------------------------------------------------------------------
    // Traffic control

    task set_traffic(input int valid, input int ready);
      for (int p = 0; p < 4; p++) begin
        valid_percent[p] = valid;
        ready_percent[p] = ready;
      end
    endtask

    task wait_cycles(input int cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    // stop new requests and wait until every taken request has its response
    task drain(input string what);
      int waited;
      for (int p = 0; p < 4; p++) begin
        valid_percent[p] = 0;
        ready_percent[p] = 100;
      end
      probe_active = 1'b0;
      waited = 0;
      while (waited < 20000) begin
        logic busy;
        busy = 1'b0;
        for (int p = 0; p < 4; p++) begin
          busy = busy | request_waiting[p] | (outstanding_count[p] != 0) | (directed_keys[p].size() != 0);
        end
        if (!busy) break;
        @(posedge core_clk);
        waited++;
      end
      wait_cycles(4);
      for (int p = 0; p < 4; p++) begin
        if (outstanding_count[p] != 0 || request_waiting[p]) begin
          fail($sformatf("%s: port %0d still has %0d requests without a response", what, p, outstanding_count[p]));
        end
      end
    endtask

    // look up keys one port after another and wait for all answers
    task check_keys(input logic [103:0] keys [$], input string what);
      for (int i = 0; i < keys.size(); i++) begin
        directed_keys[i % 4].push_back(keys[i]);
      end
      drain(what);
    endtask

    function void keys_of_bucket(input logic [1:0] shard, input logic [7:0] bucket, output logic [103:0] keys [$]);
      keys.delete();
      for (int i = 0; i < present_keys.size(); i++) begin
        place_t place;
        place = place_of(present_keys[i]);
        if (place.shard == shard && place.bucket == bucket) keys.push_back(present_keys[i]);
      end
      for (int i = 0; i < 3; i++) keys.push_back(key_in_bucket(shard, bucket, 24'($urandom)));
    endfunction

    // every key of the bucket on every port, so both lanes of the shard read it
    task check_bucket(input logic [1:0] shard, input logic [7:0] bucket, input string what);
      logic [103:0] keys [$];
      logic [103:0] each_port [$];
      keys_of_bucket(shard, bucket, keys);
      for (int i = 0; i < keys.size(); i++) begin
        repeat (4) each_port.push_back(keys[i]);
      end
      check_keys(each_port, what);
    endtask

    task check_counters(input string what);
      logic [31:0] value;
      csr_read(REG_PARITY_ERRORS, value);
      if (value < parity_errors_low || value > parity_errors_high) begin
        fail($sformatf("%s: PARITY_ERRORS %0d, expected %0d", what, value, parity_errors_low));
      end
      csr_read(REG_LOOKUPS, value);
      if (value != lookups_delivered) begin
        fail($sformatf("%s: LOOKUPS %0d, expected %0d", what, value, lookups_delivered));
      end
      expect_register(REG_SHADOW_ERRORS, shadow_errors_expected, what);
    endtask

    // -------------------------------------------------------------------------
    // Resets

    task core_reset_now(input int cycles);
      core_rst_n = 1'b0;
      quiet_from = core_cycle + RESET_REACH;
      quiet_until = 64'h7fff_ffff_ffff_ffff;
      drop_at = core_cycle + RESET_REACH;
      #(cycles * core_period);
      core_rst_n = 1'b1;
      core_release_time = $realtime;
      quiet_until = core_cycle + INIT_CYCLES;
    endtask

    // The pin falls off the cfg_clk edge that a transfer has just ended on
    task cfg_reset_now(input int cycles);
      #(0.5);
      cfg_rst_n = 1'b0;
      #(cycles * cfg_period);
      cfg_rst_n = 1'b1;
    endtask

    task start_run();
      // both resets at their minimum lengths from time 0
      quiet_from = RESET_REACH;
      quiet_until = 64'h7fff_ffff_ffff_ffff;
      fork
        begin
          #(48 * core_period);
          core_rst_n = 1'b1;
          core_release_time = $realtime;
          quiet_until = core_cycle + INIT_CYCLES;
        end
        begin
          #(0.317 + 8 * cfg_period + 1.0);
          cfg_rst_n = 1'b1;
        end
      join
      @(posedge cfg_clk);
      wait_core_ready();
      expect_register(REG_STATUS, 32'h1, "STATUS after reset");
    endtask

    task finish_run();
      drain("end of run");
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors", errors);
      $finish;
    endtask

    // -------------------------------------------------------------------------
    // Special buckets

    // Three members that share mhash[13:0] with c = 0, 1, 2; member 2's needle fires at member 0's seed.
    // A fourth member with c = 2 then works only at its own needle seed. The bucket is cleared first.
    task needle_members(input logic [1:0] shard, input logic [7:0] bucket, output logic [103:0] members [$],
                        output logic [13:0] low, output logic [7:0] needle0);
      logic [7:0] needle1;
      clear_bucket(shard, bucket);
      low = 14'($urandom);
      needle0 = 8'($urandom);
      do needle1 = 8'($urandom); while (needle1 == needle0);
      members.delete();
      members.push_back(key_in_bucket(shard, bucket, {needle0, 2'd0, low}));
      members.push_back(key_in_bucket(shard, bucket, {needle1, 2'd1, low}));
      members.push_back(key_in_bucket(shard, bucket, {needle0, 2'd2, low}));
    endtask

    // expected outcome of an insert without changing the model
    function outcome_t try_insert(input logic [103:0] key);
      return model.trial_insert(key);
    endfunction

    // whether an insert succeeds and moves a present member to another slot
    function logic moves_members(input logic [103:0] key);
      outcome_t trial;
      bucket_t entry;
      trial = try_insert(key);
      if (trial.status != OK) return 1'b0;
      entry = model.entries[trial.shard][trial.bucket];
      for (int slot = 0; slot < 4; slot++) begin
        if (entry.shadow[8 + slot] && slot_of(trial.seed, entry.shadow[16 + 24*slot +: 24]) != 2'(slot)) return 1'b1;
      end
      return 1'b0;
    endfunction

    // a fourth member whose only working seed is the bucket's current seed, tried last
    function logic [103:0] last_seed_member(input logic [1:0] shard, input logic [7:0] bucket, input logic [13:0] low);
      logic [7:0] seed;
      seed = model.entries[shard][bucket].shadow[7:0];
      return key_in_bucket(shard, bucket, {~seed, 2'd2, low});
    endfunction

    // -------------------------------------------------------------------------
    // Insert to commit, measured at the ports

    int insert_commit_max;

    task measured_insert(input logic [103:0] key, input logic [19:0] action, input string what,
                         output outcome_t expected);
      real command_edge;
      int figure;
      logic [31:0] last_cycles;
      stage(key, action);
      probe_key = key;
      probe_port = $urandom_range(3);
      probe_hit_seen = 1'b0;
      probe_first_hit_read = 0.0;
      probe_last_miss_read = 0.0;
      probe_active = 1'b1;
      wait_cycles(20);
      start_command(OP_INSERT, 2'd0, 8'd0, expected);
      command_edge = request_edge_time;
      finish_command(expected, what);
      if (expected.status == OK) begin
        int waited;
        waited = 0;
        while (!probe_hit_seen && waited < 2000) begin
          @(posedge core_clk);
          waited++;
        end
      end
      probe_active = 1'b0;
      drain(what);
      if (expected.status != OK) return;
      if (!probe_hit_seen) begin
        fail($sformatf("%s: the inserted key never hit", what));
        return;
      end
      figure = int'($ceil((probe_first_hit_read - command_edge) / core_period - 0.001));
      if (figure > insert_commit_max) insert_commit_max = figure;
      csr_read(REG_LAST_CYCLES, last_cycles);
      $display("%s: %0d search steps, commit within cycles %0d to %0d of the command edge, LAST_CYCLES %0d",
               what, expected.steps, int'($floor((probe_last_miss_read - command_edge) / core_period)), figure,
               last_cycles[15:0]);
      if (last_cycles[15:0] < expected.steps || last_cycles[15:0] > figure) begin
        fail($sformatf("%s: LAST_CYCLES %0d outside %0d to %0d", what, last_cycles[15:0], expected.steps, figure));
      end
    endtask

    // -------------------------------------------------------------------------
    // Runs

    task run_test();
      insert_commit_max = 0;
      transition_old_count = 0;
      transition_new_count = 0;
      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "insert": test_insert();
        "race": test_race();
        "backpressure": test_backpressure();
        "registers": test_registers();
        "reset_core": test_reset_core();
        "reset_cfg": test_reset_cfg();
        "reset_both": test_reset_both();
        "parity": test_parity();
        "lane_turn": test_lane_turn();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

    // sustained rate on uniform keys, all ports busy
    task test_workload();
      longint start_count;
      real start_time;
      real rate;
      int keys;
      int window;
      start_run();
      if (!$value$plusargs("keys=%d", keys)) keys = 320;
      populate(keys);
      $display("table holds %0d keys", present_keys.size());

      key_source = SOURCE_UNIFORM;
      set_traffic(100, 100);
      start_time = $realtime;
      $display("FIGURE traffic_start_ns %0.1f", start_time);
      wait_cycles(500);
      start_count = response_total[0] + response_total[1] + response_total[2] + response_total[3];
      window = 2500;
      wait_cycles(window);
      rate = real'(response_total[0] + response_total[1] + response_total[2] + response_total[3] - start_count) / window;
      $display("FIGURE traffic_end_ns %0.1f", $realtime);
      drain("workload");
      $display("FIGURE lookups_per_cycle %0.3f", rate);
      if (rate < 3.8) fail($sformatf("sustained rate %0.3f lookups per cycle, below 3.8", rate));
      check_counters("workload");
    endtask

    // isolated lookups, the longest accept-to-valid
    task test_latency();
      start_run();
      populate(40);
      latency_max = 0;
      latency_min = 1 << 30;
      for (int i = 0; i < 1600; i++) begin
        int p;
        logic [103:0] key;
        p = $urandom_range(3);
        if (present_keys.size() > 0 && $urandom_range(1) == 1) key = present_keys[$urandom_range(present_keys.size() - 1)];
        else key = random_key();
        directed_keys[p].push_back(key);
        while (directed_keys[p].size() != 0 || request_waiting[p] || outstanding_count[p] != 0) @(posedge core_clk);
        wait_cycles($urandom_range(2));
      end
      $display("isolated lookups: %0d, latency %0d to %0d cycles", latency_count, latency_min, latency_max);
      $display("FIGURE lookup_latency_cycles %0d", latency_max);
      if (latency_max > 14) fail($sformatf("lookup latency %0d cycles, above 14", latency_max));
      check_counters("latency");
    endtask

    // every command status, and the insert-to-commit time
    task test_insert();
      logic [103:0] members [$];
      logic [103:0] unsolvable_members [$];
      logic [103:0] fourth;
      logic [103:0] other;
      logic [13:0] low;
      logic [13:0] unsolvable_low;
      logic [7:0] needle0;
      logic [7:0] unsolvable_needle0;
      logic [1:0] shard;
      logic [7:0] bucket;
      outcome_t expected;
      start_run();
      populate(24);

      // a bucket whose fourth member works only at the last seed tried
      shard = 2'd1;
      bucket = 8'd77;
      needle_members(shard, bucket, members, low, needle0);
      for (int i = 0; i < 3; i++) begin
        measured_insert(members[i], 20'($urandom), $sformatf("member %0d", i), expected);
        if (expected.status != OK) fail($sformatf("member %0d of the needle bucket: model gives %s", i, status_name(expected.status)));
      end
      fourth = last_seed_member(shard, bucket, low);
      expected = try_insert(fourth);
      if (expected.status != OK || expected.steps != 256) begin
        fail($sformatf("last-seed member: model gives %s after %0d steps", status_name(expected.status), expected.steps));
      end
      measured_insert(fourth, 20'($urandom), "insert whose only seed is the last tried", expected);
      members.push_back(fourth);
      check_bucket(shard, bucket, "after the last-seed insert");

      // full, duplicate, same member hash
      insert_expect(key_in_bucket(shard, bucket, 24'($urandom)), FULL, "insert into a full bucket");
      insert_expect(members[1], DUPLICATE, "insert of a present key");
      other = key_for_place(place_of(members[2]), random_key());
      insert_expect(other, UNSOLVABLE, "insert of another key with a present member hash");
      check_bucket(shard, bucket, "after the failed inserts");

      // no seed places all four: a fourth member with c = 2 and member 1's needle
      needle_members(2'd0, 8'd130, unsolvable_members, unsolvable_low, unsolvable_needle0);
      for (int i = 0; i < 3; i++) insert_expect(unsolvable_members[i], OK, "member of the unsolvable bucket");
      other = key_in_bucket(2'd0, 8'd130, {place_of(unsolvable_members[1]).mhash[23:16], 2'd2, unsolvable_low});
      expected = try_insert(other);
      if (expected.status != UNSOLVABLE || expected.steps != 256) begin
        fail($sformatf("unsolvable case: model gives %s after %0d steps", status_name(expected.status), expected.steps));
      end
      measured_insert(other, 20'($urandom), "insert that no seed can place", expected);
      check_bucket(2'd0, 8'd130, "after the unsolvable insert");

      // incomplete staging
      csr_write(REG_KEY0, 32'h1234_5678);
      csr_write(REG_KEY1, 32'h9abc_def0);
      csr_write(REG_KEY2, 32'h0f0f_0f0f);
      csr_write(REG_KEY3, 32'h0000_00a5);
      staged_key = {8'ha5, 32'h0f0f_0f0f, 32'h9abc_def0, 32'h1234_5678};
      staged_mask = 5'b01111;
      expect_register(REG_STAGED, 32'h0f, "STAGED without ACTION");
      run_command(OP_INSERT, 2'd0, 8'd0, expected, "insert without ACTION");
      if (expected.status != INCOMPLETE) fail("insert without ACTION: model disagrees");
      expect_register(REG_STAGED, 32'h0, "STAGED after an INCOMPLETE command");
      insert_expect(random_key(), OK, "insert that clears the staging mask");
      csr_write(REG_KEY0, 32'h1111_2222);
      csr_write(REG_KEY2, 32'h3333_4444);
      csr_write(REG_KEY3, 32'h0000_0055);
      staged_mask = 5'b01101;
      run_command(OP_DELETE, 2'd0, 8'd0, expected, "delete without KEY1");
      if (expected.status != INCOMPLETE) fail("delete without KEY1: model disagrees");
      expect_register(REG_STAGED, 32'h0, "STAGED after an INCOMPLETE delete");

      // words staged before an INCOMPLETE command never join a later key
      csr_write(REG_KEY1, 32'h5555_6666);
      csr_write(REG_ACTION, 32'h0_0abc);
      staged_key[63:32] = 32'h5555_6666;
      staged_action = 20'h0_0abc;
      staged_mask = 5'b10010;
      run_command(OP_INSERT, 2'd0, 8'd0, expected, "insert after an INCOMPLETE delete");
      if (expected.status != INCOMPLETE) fail("insert after an INCOMPLETE delete: model disagrees");

      // deletes
      delete_key(members[1], expected);
      if (expected.status != OK) fail("delete of a member: model disagrees");
      check_bucket(shard, bucket, "after a delete");
      delete_key(members[1], expected);
      if (expected.status != NOT_FOUND) fail("second delete: model disagrees");
      delete_key(key_for_place(place_of(members[0]), random_key()), expected);
      if (expected.status != NOT_FOUND) fail("delete of another key with a member's hash: model disagrees");
      measured_insert(members[1], 20'($urandom), "insert after a delete", expected);
      check_bucket(shard, bucket, "after the insert again");

      // clear bucket
      clear_bucket(shard, bucket);
      check_keys(members, "after a clear");
      measured_insert(members[3], 20'($urandom), "insert into a cleared bucket", expected);

      // key word reads from every key bank
      read_every_bank();

      // ordinary inserts
      for (int i = 0; i < 12; i++) begin
        measured_insert(random_key(), 20'($urandom), $sformatf("random insert %0d", i), expected);
      end
      check_keys(present_keys, "all keys at the end");
      $display("FIGURE insert_commit_cycles %0d", insert_commit_max);
      if (insert_commit_max > 300) fail($sformatf("insert to commit %0d cycles, above 300", insert_commit_max));
      check_counters("insert");
    endtask

    // A full bucket has a member in each slot, and slot j is key bank j. A
    // duplicate insert and a delete of every member therefore make each bank
    // of each shard serve both kinds of single key word read.
    task read_every_bank();
      outcome_t expected;
      for (int s = 0; s < 4; s++) begin
        logic [1:0] shard;
        logic [7:0] bucket;
        logic [103:0] members [$];
        int attempts;
        shard = 2'(s);
        bucket = 8'(200 + s);
        clear_bucket(shard, bucket);

        // fill the bucket
        members.delete();
        attempts = 0;
        while (members.size() < 4 && attempts < 40) begin
          logic [103:0] key;
          key = key_in_bucket(shard, bucket, 24'($urandom));
          expected = try_insert(key);
          if (expected.status == OK) begin
            insert_expect(key, OK, $sformatf("member %0d of shard %0d bucket %0d", members.size(), s, bucket));
            members.push_back(key);
          end
          attempts++;
        end
        if (members.size() < 4) begin
          fail($sformatf("shard %0d bucket %0d: only %0d members placed", s, bucket, members.size()));
          continue;
        end

        // read each slot for a duplicate check, then for a delete
        for (int i = 0; i < 4; i++) begin
          insert_expect(members[i], DUPLICATE, $sformatf("duplicate of member %0d in shard %0d", i, s));
        end
        for (int i = 0; i < 4; i++) begin
          delete_key(members[i], expected);
          if (expected.status != OK) fail($sformatf("delete of member %0d in shard %0d: model disagrees", i, s));
        end
        check_bucket(shard, bucket, $sformatf("after emptying shard %0d bucket %0d", s, bucket));
      end
    endtask

    // lookups of a bucket while it is rebuilt see the whole old or the whole new bucket
    task test_race();
      outcome_t expected;
      start_run();
      populate(16);
      for (int round = 0; round < 10; round++) begin
        logic [1:0] shard;
        logic [7:0] bucket;
        logic [103:0] members [$];
        logic [103:0] newcomer;
        shard = 2'(round);
        bucket = 8'(40 + round * 19);
        clear_bucket(shard, bucket);
        members.delete();
        for (int i = 0; i < 3; i++) begin
          members.push_back(key_in_bucket(shard, bucket, 24'($urandom)));
          insert_key(members[i], 20'($urandom), expected);
        end

        // a newcomer that moves a present member
        for (int attempt = 0; attempt < 50; attempt++) begin
          newcomer = key_in_bucket(shard, bucket, 24'($urandom));
          if (moves_members(newcomer)) break;
        end

        focus_keys.delete();
        for (int i = 0; i < members.size(); i++) focus_keys.push_back(members[i]);
        focus_keys.push_back(newcomer);
        focus_keys.push_back(key_in_bucket(shard, bucket, 24'($urandom)));
        key_source = SOURCE_FOCUS;
        set_traffic(100, round % 2 == 0 ? 100 : 70);
        wait_cycles(30);

        insert_key(newcomer, 20'($urandom), expected);
        wait_cycles(20);
        delete_key(members[round % 3], expected);
        wait_cycles(20);
        if (round % 3 == 2) begin
          clear_bucket(shard, bucket);
          wait_cycles(20);
        end
        drain($sformatf("race round %0d", round));
      end
      $display("lookups during a rebuild that saw the old bucket %0d, the new bucket %0d",
               transition_old_count, transition_new_count);
      if (transition_old_count == 0 || transition_new_count == 0) fail("no lookup met a rebuild on both sides");
      key_source = SOURCE_UNIFORM;
      check_counters("race");
    endtask

    // random ready on both sides; one port held while the others and an insert run at full rate
    task test_backpressure();
      outcome_t expected;
      longint start_count [4];
      longint end_count [4];
      logic held_port_stopped;
      int commits;
      start_run();
      populate(64);

      // random valid and ready, with commands running
      for (int p = 0; p < 4; p++) begin
        valid_percent[p] = 40 + 20 * p;
        ready_percent[p] = 90 - 20 * p;
      end
      key_source = SOURCE_UNIFORM;
      fork
        begin
          for (int i = 0; i < 6; i++) begin
            insert_key(random_key(), 20'($urandom), expected);
            if (present_keys.size() > 0) delete_key(present_keys[$urandom_range(present_keys.size() - 1)], expected);
          end
        end
        begin
          for (int i = 0; i < 3000; i++) begin
            @(posedge core_clk);
            if (i % 100 == 0) begin
              for (int p = 0; p < 4; p++) ready_percent[p] = $urandom_range(10, 100);
            end
          end
        end
      join
      drain("random ready");

      // port 2 held not ready
      set_traffic(100, 100);
      ready_percent[2] = 0;
      held_port_stopped = 1'b0;
      commits = 0;
      wait_cycles(300);
      fork
        begin
          for (int p = 0; p < 4; p++) start_count[p] = response_total[p];
          for (int i = 0; i < 2500; i++) begin
            @(posedge core_clk);
            if (!req_ready[2]) held_port_stopped = 1'b1;
            if (rsp_valid[2] && rsp_ready[2]) fail("port 2 delivered a response while held");
          end
          for (int p = 0; p < 4; p++) end_count[p] = response_total[p];
        end
        begin
          while (commits < 6) begin
            insert_key(random_key(), 20'($urandom), expected);
            commits++;
          end
        end
      join
      for (int p = 0; p < 4; p++) begin
        real rate;
        rate = real'(end_count[p] - start_count[p]) / 2500.0;
        $display("port %0d: %0.3f responses per cycle while port 2 was held", p, rate);
        if (p != 2 && rate < 0.9) fail($sformatf("port %0d dropped to %0.3f responses per cycle while port 2 was held", p, rate));
      end
      if (!held_port_stopped) fail("port 2 kept req_ready high although its responses were not taken");
      drain("release of port 2");

      // both ports of one lane on one shard
      focus_keys.delete();
      for (int i = 0; i < 64; i++) focus_keys.push_back(key_in_bucket(2'd0, 8'($urandom), 24'($urandom)));
      for (int i = 0; i < present_keys.size(); i++) begin
        if (place_of(present_keys[i]).shard == 2'd0) focus_keys.push_back(present_keys[i]);
      end
      key_source = SOURCE_FOCUS;
      set_traffic(0, 100);
      valid_percent[0] = 100;
      valid_percent[1] = 100;
      wait_cycles(200);
      for (int p = 0; p < 4; p++) start_count[p] = response_total[p];
      wait_cycles(1500);
      begin
        real rate;
        rate = real'(response_total[0] + response_total[1] - start_count[0] - start_count[1]) / 1500.0;
        $display("one lane fed by two ports: %0.3f responses per cycle", rate);
        if (rate < 0.9) fail($sformatf("one lane fed by two ports delivers only %0.3f per cycle", rate));
      end
      valid_percent[2] = 100;
      valid_percent[3] = 100;
      for (int p = 0; p < 4; p++) ready_percent[p] = 60;
      wait_cycles(1000);
      drain("one shard from four ports");
      key_source = SOURCE_UNIFORM;
      landing_bursts();
      check_counters("backpressure");
    endtask

    // Lookups that all read key bank 0 keep the two lanes of each shard
    // stalling each other, so now and then a port's results from all four
    // shards land in one cycle. One port at a time walks the shards in order,
    // which makes that more frequent on it.
    task landing_bursts();
      logic [103:0] bank_keys [4][$];
      longint start_count [4];
      populate(96);
      for (int i = 0; i < present_keys.size(); i++) begin
        place_t place;
        place = place_of(present_keys[i]);
        if (slot_of(model.entries[place.shard][place.bucket].word[7:0], place.mhash) == 2'd0) begin
          bank_keys[place.shard].push_back(present_keys[i]);
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (bank_keys[s].size() == 0) begin
          fail($sformatf("no key in bank 0 of shard %0d", s));
          return;
        end
      end
      for (int i = 0; i < 6000; i++) begin
        for (int p = 0; p < 4; p++) begin
          int s;
          s = (p == i / 1500) ? i % 4 : $urandom_range(3);
          directed_keys[p].push_back(bank_keys[s][$urandom_range(bank_keys[s].size() - 1)]);
        end
      end
      drain("results of four shards landing together");

      // all four ports on key bank 0 of shard 0, where the lanes take turns
      focus_keys = bank_keys[0];
      key_source = SOURCE_FOCUS;
      set_traffic(100, 100);
      wait_cycles(200);
      for (int p = 0; p < 4; p++) start_count[p] = response_total[p];
      wait_cycles(1000);
      for (int l = 0; l < 2; l++) begin
        real rate;
        rate = real'(response_total[2*l] + response_total[2*l+1] - start_count[2*l] - start_count[2*l+1]) / 1000.0;
        $display("lane %0d on a shared key bank: %0.3f responses per cycle", l, rate);
        if (rate < 0.45) fail($sformatf("lane %0d gets %0.3f key-bank reads per cycle when both lanes want one bank", l, rate));
      end
      drain("both lanes on one key bank");
      key_source = SOURCE_UNIFORM;
    endtask

    // All four ports look up one key, so both lanes of its shard read one key
    // bank and each gets a credit back only every other cycle. Both ports of a
    // lane then meet at the last credit nearly every time, and each must still
    // get its turn.
    task test_lane_turn();
      logic [103:0] key;
      longint start_taken [4];
      longint start_answered [4];
      logic presented [4];
      int window;
      start_run();
      key = random_key();
      insert_expect(key, OK, "insert of the key shared by all ports");

      // every port on the one key, responses always taken
      focus_keys.delete();
      focus_keys.push_back(key);
      key_source = SOURCE_FOCUS;
      set_traffic(100, 100);
      wait_cycles(200);

      // requests taken and answered per port
      window = 2000;
      for (int p = 0; p < 4; p++) begin
        start_taken[p] = accepted_total[p];
        start_answered[p] = response_total[p];
        presented[p] = 1'b1;
      end
      for (int i = 0; i < window; i++) begin
        @(posedge core_clk);
        for (int p = 0; p < 4; p++) begin
          if (req_valid[p] !== 1'b1 || req_key[p] !== key || rsp_ready[p] !== 1'b1) presented[p] = 1'b0;
        end
      end
      for (int p = 0; p < 4; p++) begin
        real taken_rate;
        real answered_rate;
        taken_rate = real'(accepted_total[p] - start_taken[p]) / window;
        answered_rate = real'(response_total[p] - start_answered[p]) / window;
        $display("port %0d on one key: %0.3f requests taken and %0.3f responses per cycle", p, taken_rate,
                 answered_rate);
        if (!presented[p]) fail($sformatf("port %0d did not present the shared key in every cycle", p));
        if (taken_rate < 0.2) fail($sformatf("port %0d took only %0.3f requests per cycle on a shared lane", p, taken_rate));
        if (answered_rate < 0.2) begin
          fail($sformatf("port %0d returned only %0.3f responses per cycle while its requests went on", p,
                         answered_rate));
        end
      end

      drain("one key on four ports");
      key_source = SOURCE_UNIFORM;
      check_counters("lane turn");
    endtask

    // every register, back-to-back accesses, accesses during a command
    task test_registers();
      logic [31:0] value;
      logic [103:0] members [$];
      logic [103:0] fourth;
      logic [103:0] second_key;
      logic [13:0] low;
      logic [7:0] needle0;
      outcome_t expected;
      outcome_t second;
      start_run();

      // reset values
      expect_register(REG_ID, ID_VALUE, "ID");
      expect_register(REG_ABORTS, 32'h0, "ABORTS after reset");
      expect_register(REG_CORE_STATE, 32'h1, "CORE_STATE");
      expect_register(REG_STATUS, 32'h1, "STATUS after reset");
      expect_register(REG_KEY0, 32'h0, "KEY0 after reset");
      expect_register(REG_KEY1, 32'h0, "KEY1 after reset");
      expect_register(REG_KEY2, 32'h0, "KEY2 after reset");
      expect_register(REG_KEY3, 32'h0, "KEY3 after reset");
      expect_register(REG_ACTION, 32'h0, "ACTION after reset");
      expect_register(REG_STAGED, 32'h0, "STAGED after reset");
      expect_register(REG_COMMAND, 32'h0, "COMMAND reads 0");
      expect_register(REG_RESULT, 32'h0, "RESULT after reset");
      expect_register(REG_LAST_CYCLES, 32'h0, "LAST_CYCLES after reset");
      expect_register(REG_PARITY_ERRORS, 32'h0, "PARITY_ERRORS after reset");
      expect_register(REG_SHADOW_ERRORS, 32'h0, "SHADOW_ERRORS after reset");
      expect_register(REG_INJECT, 32'h0, "INJECT after reset");
      expect_register(REG_LOOKUPS, 32'h0, "LOOKUPS after reset");

      // no register at these addresses
      begin
        logic [11:0] empty_addresses [14];
        empty_addresses = '{12'h004, 12'h008, 12'h00C, 12'h028, 12'h02C, 12'h03C, 12'h04C, 12'h054, 12'h100,
                            12'h7FC, 12'hEFC, 12'hF0C, 12'hF10, 12'hFFC};
        for (int i = 0; i < 14; i++) begin
          csr_write(empty_addresses[i], 32'hffff_ffff);
          expect_register(empty_addresses[i], 32'h0, "address without a register");
        end
      end

      // staging registers, field widths, byte offsets ignored
      csr_write(REG_KEY0, 32'hdead_beef);
      expect_register(REG_STAGED, 32'h01, "STAGED after KEY0");
      csr_write(REG_KEY1 | 12'h3, 32'h0123_4567);
      csr_write(REG_KEY2, 32'h89ab_cdef);
      csr_write(REG_KEY3, 32'hffff_ffff);
      csr_write(REG_ACTION, 32'hffff_ffff);
      expect_register(REG_KEY0 | 12'h2, 32'hdead_beef, "KEY0");
      expect_register(REG_KEY1 | 12'h1, 32'h0123_4567, "KEY1 written at offset 3");
      expect_register(REG_KEY2, 32'h89ab_cdef, "KEY2");
      expect_register(REG_KEY3, 32'h0000_00ff, "KEY3 width");
      expect_register(REG_ACTION, 32'h000f_ffff, "ACTION width");
      expect_register(REG_STAGED, 32'h1f, "STAGED after all five");
      csr_write(REG_INJECT, 32'hffff_ffff);
      expect_register(REG_INJECT, 32'h7, "INJECT width");
      csr_write(REG_INJECT, 32'h0);
      expect_register(REG_INJECT, 32'h0, "INJECT cleared");

      // read-only registers ignore writes
      csr_write(REG_ID, 32'h0);
      csr_write(REG_ABORTS, 32'hffff);
      csr_write(REG_CORE_STATE, 32'h0);
      csr_write(REG_STAGED, 32'h0);
      csr_write(REG_RESULT, 32'hffff_ffff);
      csr_write(REG_LAST_CYCLES, 32'hffff);
      csr_write(REG_STATUS, 32'h3);
      expect_register(REG_ID, ID_VALUE, "ID after a write");
      expect_register(REG_ABORTS, 32'h0, "ABORTS after a write");
      expect_register(REG_CORE_STATE, 32'h1, "CORE_STATE after a write");
      expect_register(REG_STAGED, 32'h1f, "STAGED after a write");
      expect_register(REG_RESULT, 32'h0, "RESULT after a write");
      expect_register(REG_LAST_CYCLES, 32'h0, "LAST_CYCLES after a write");
      expect_register(REG_STATUS, 32'h1, "STATUS after a write");

      // a command clears the staging mask
      staged_key = {8'hff, 32'h89ab_cdef, 32'h0123_4567, 32'hdead_beef};
      staged_action = 20'hfffff;
      staged_mask = 5'b11111;
      run_command(OP_INSERT, 2'd0, 8'd0, expected, "insert from the register test");
      expect_register(REG_STAGED, 32'h0, "STAGED after a command");
      check_keys(present_keys, "key from the register test");

      // lookups counter, any write clears it
      populate(8);
      for (int i = 0; i < 37; i++) directed_keys[i % 4].push_back(i % 2 == 0 ? present_keys[i % present_keys.size()] : random_key());
      drain("lookups for the counter");
      check_counters("LOOKUPS");
      csr_write(REG_LOOKUPS, 32'h5);
      lookups_delivered = 0;
      expect_register(REG_LOOKUPS, 32'h0, "LOOKUPS after a write");

      // back-to-back accesses across both clock domains
      for (int i = 0; i < 12; i++) begin
        logic [31:0] data;
        data = $urandom;
        csr_write(REG_KEY2, data);
        expect_register(REG_ID, ID_VALUE, "ID between core accesses");
        expect_register(REG_KEY2, data, "KEY2 back to back");
      end

      // a long insert, with register traffic while it runs
      needle_members(2'd2, 8'd33, members, low, needle0);
      for (int i = 0; i < 3; i++) insert_expect(members[i], OK, "member for the long insert");
      fourth = last_seed_member(2'd2, 8'd33, low);
      stage(fourth, 20'h4_2424);
      start_command(OP_INSERT, 2'd0, 8'd0, expected);
      expect_register(REG_STATUS, 32'h3, "STATUS while a command runs");
      expect_register(REG_RESULT, last_result & ~32'h8, "RESULT while a command runs");
      second_key = random_key();
      csr_write(REG_KEY0, second_key[31:0]);
      csr_write(REG_COMMAND, {30'd0, OP_INSERT});
      expect_register(REG_STAGED, 32'h01, "STAGED after a rejected COMMAND");
      csr_write(REG_KEY1, second_key[63:32]);
      csr_write(REG_KEY2, second_key[95:64]);
      csr_write(REG_KEY3, {24'd0, second_key[103:96]});
      csr_write(REG_ACTION, 32'h0_0777);
      csr_read(REG_STATUS, value);
      if (!value[2]) fail($sformatf("STATUS %h: rejected not set by a COMMAND during a run", value));
      finish_command(expected, "long insert with register traffic");
      check_keys(members, "members after the long insert");
      begin
        logic [103:0] one [$];
        one.push_back(fourth);
        check_keys(one, "the long insert's own key");
      end
      expect_register(REG_STAGED, 32'h1f, "STAGED after writes during a run");
      expect_register(REG_KEY0, second_key[31:0], "KEY0 written during a run");
      expect_register(REG_ACTION, 32'h0_0777, "ACTION written during a run");
      csr_read(REG_LAST_CYCLES, value);
      if (value[15:0] < 16'd256) fail($sformatf("LAST_CYCLES %0d after a 256-step search", value[15:0]));

      // rejected sticks until written 1
      csr_write(REG_STATUS, 32'h0);
      expect_register(REG_STATUS, 32'h5, "STATUS.rejected after writing 0");
      csr_write(REG_STATUS, 32'h4);
      expect_register(REG_STATUS, 32'h1, "STATUS.rejected after writing 1");

      // the staged second key runs now
      staged_key = second_key;
      staged_action = 20'h0_0777;
      staged_mask = 5'b11111;
      run_command(OP_INSERT, 2'd0, 8'd0, second, "insert staged during a run");
      check_keys(present_keys, "every key at the end");

      // error counters clear on any write
      inject_next(3'b010);
      insert_key(random_key(), 20'h1, expected);
      check_bucket(expected.shard, expected.bucket, "lookups of a bucket with a bad word");
      csr_read(REG_PARITY_ERRORS, value);
      if (value == 0 || value < parity_errors_low || value > parity_errors_high) begin
        fail($sformatf("PARITY_ERRORS %0d, expected %0d", value, parity_errors_low));
      end
      csr_write(REG_PARITY_ERRORS, 32'h0000_0100);
      parity_errors_low = 0;
      parity_errors_high = 0;
      expect_register(REG_PARITY_ERRORS, 32'h0, "PARITY_ERRORS after a write");
      inject_next(3'b100);
      insert_key(random_key(), 20'h2, expected);
      stage(key_in_bucket(expected.shard, expected.bucket, 24'($urandom)), 20'h3);
      run_command(OP_INSERT, 2'd0, 8'd0, expected, "insert into a bucket with a bad shadow word");
      expect_register(REG_SHADOW_ERRORS, 32'h1, "SHADOW_ERRORS");
      csr_write(REG_SHADOW_ERRORS, 32'h0);
      shadow_errors_expected = 0;
      expect_register(REG_SHADOW_ERRORS, 32'h0, "SHADOW_ERRORS after a write");
      check_counters("registers");
    endtask

    // -------------------------------------------------------------------------
    // Reset runs

    // A register access with resets starting offset core cycles after its request, or before it when negative
    task access_with_reset(input logic write, input logic [11:0] address, input logic [31:0] data,
                           output logic [31:0] read_data, input int offset, input logic core, input logic cfg);
      request_edge = -1;
      ack_edge = -1;
      fork
        begin
          if (offset < 0) #(-offset * core_period);
          csr_access(write, address, data, read_data);
        end
        begin
          if (offset >= 0) #(offset * core_period + 0.3 * core_period);
          fork
            begin
              if (core) core_reset_now(48);
            end
            begin
              if (cfg) cfg_reset_now(8);
            end
          join
        end
      join
    endtask

  // keys in buckets 0 to 3 of every shard
    task fill_low_buckets(output logic [103:0] keys [$]);
      outcome_t expected;
      keys.delete();
      for (int shard = 0; shard < 4; shard++) begin
        for (int bucket = 0; bucket < 4; bucket++) begin
          logic [103:0] key;
          key = key_in_bucket(2'(shard), 8'(bucket), 24'($urandom));
          insert_key(key, 20'($urandom), expected);
          keys.push_back(key);
        end
      end
    endtask

    // A core register read with the core reset starting offset cycles after the request
    int outcome_normal;
    int outcome_aborted;
    int outcome_after;

    task read_across_core_reset(input int offset);
      logic [31:0] written;
      logic [31:0] value;
      logic [31:0] aborts_before;
      logic [31:0] aborts_after;
      logic early;
      written = 32'hc0de_0000 | offset;
      csr_write(REG_KEY0, written);
      csr_read(REG_ABORTS, aborts_before);
      access_with_reset(1'b0, REG_KEY0, 32'd0, value, offset, 1'b1, 1'b0);
      early = ack_edge_time < core_release_time + INIT_CYCLES * core_period;
      wait_core_ready();
      csr_read(REG_ABORTS, aborts_after);
      if (ack_edge_time < core_release_time - 48 * core_period && !(value == written && aborts_after == aborts_before)) begin
        fail($sformatf("KEY0 read that ended before a core reset: read %h, ABORTS %0d to %0d", value, aborts_before, aborts_after));
      end else if (early && value == written && aborts_after == aborts_before) begin
        outcome_normal++;
      end else if (early && value == 0 && aborts_after == aborts_before + 1) begin
        outcome_aborted++;
      end else if (!early && value == 0 && aborts_after == aborts_before) begin
        outcome_after++;
      end else begin
        fail($sformatf("KEY0 read with a core reset %0d cycles after the request: read %h, ABORTS %0d to %0d, ack %0.1f ns after the reset ended",
                       offset, value, aborts_before, aborts_after, ack_edge_time - core_release_time));
      end
    endtask

    // COMMAND insert with the core reset starting offset cycles after the request
    task command_across_core_reset(input int offset);
      logic [103:0] key;
      logic [31:0] value;
      logic [31:0] aborts_before;
      logic [31:0] aborts_after;
      logic early;
      key = random_key();
      stage(key, 20'h5_5555);
      csr_read(REG_ABORTS, aborts_before);
      access_with_reset(1'b1, REG_COMMAND, {30'd0, OP_INSERT}, value, offset, 1'b1, 1'b0);
      early = ack_edge_time < core_release_time + INIT_CYCLES * core_period;
      wait_core_ready();
      csr_read(REG_ABORTS, aborts_after);
      if (aborts_after == aborts_before + 1 && value != 0) fail($sformatf("aborted COMMAND write acknowledged with data %h", value));
      csr_read(REG_RESULT, value);
      if (ack_edge_time < core_release_time - 48 * core_period) begin
        outcome_normal++;
        if (value != 0) fail($sformatf("RESULT %h after a command that ended before the core reset", value));
      end else if (early) begin
        if (aborts_after == aborts_before + 1) outcome_aborted++;
        else outcome_normal++;
        if (value != 0) fail($sformatf("COMMAND cut by a core reset %0d cycles after the request ran again: RESULT %h", offset, value));
      end else begin
        outcome_after++;
        if (value[3:0] != {1'b1, INCOMPLETE}) fail($sformatf("COMMAND served after a core reset: RESULT %h, expected INCOMPLETE", value));
        if (aborts_after != aborts_before) fail("COMMAND served after a core reset counted as aborted");
      end
      staged_mask = '0;
      begin
        logic [103:0] one [$];
        one.push_back(key);
        check_keys(one, "key of a command cut by a core reset");
      end
    endtask

    task test_reset_core();
      logic [103:0] low_keys [$];
      logic [103:0] partial [$];
      logic [31:0] value;
      outcome_t expected;
      start_run();
      fill_low_buckets(low_keys);
      populate(24);

      // mid-traffic, requests held through the reset
      key_source = SOURCE_UNIFORM;
      set_traffic(100, 100);
      wait_cycles(150);
      core_reset_now(48);
      wait_core_ready();
      wait_cycles(300);
      drain("lookups after a core reset in mid-traffic");
      check_keys(low_keys, "keys of buckets 0 to 3 after a core reset");
      expect_register(REG_STATUS, 32'h1, "STATUS after a core reset");
      expect_register(REG_RESULT, 32'h0, "RESULT after a core reset");
      check_counters("after a core reset");

      // an access raised in the first cfg cycle after the core reset ends
      populate(4);
      csr_write(REG_KEY1, 32'h7777_1111);
      csr_read(REG_ABORTS, value);
      @(posedge cfg_clk);
      #(1.0);
      core_reset_now(48);
      begin
        logic [31:0] key1;
        csr_read(REG_KEY1, key1);
        if (key1 != 0) fail($sformatf("KEY1 read in the first cycle after a core reset: %h", key1));
        expect_register(REG_ABORTS, value, "ABORTS after an access that waited for the core");
      end
      check_keys(present_keys, "lookups after a core reset");

      // a core reset between staging writes
      begin
        logic [103:0] key;
        key = random_key();
        csr_write(REG_KEY0, key[31:0]);
        csr_write(REG_KEY1, key[63:32]);
        wait_cycles(10);
        core_reset_now(48);
        wait_core_ready();
        csr_write(REG_KEY2, key[95:64]);
        csr_write(REG_KEY3, {24'd0, key[103:96]});
        csr_write(REG_ACTION, 32'h1_2345);
        expect_register(REG_STAGED, 32'h1c, "STAGED after a core reset between staging writes");
        staged_key = {key[103:64], 64'd0};
        staged_action = 20'h1_2345;
        staged_mask = 5'b11100;
        run_command(OP_INSERT, 2'd0, 8'd0, expected, "insert with staging cut by a core reset");
        partial.push_back(staged_key);
        partial.push_back(key);
        check_keys(partial, "partial key");
      end

      // the reset start swept over a register transfer
      outcome_normal = 0;
      outcome_aborted = 0;
      outcome_after = 0;
      for (int offset = -40; offset < 56; offset++) read_across_core_reset(offset);
      $display("KEY0 reads across a core reset: %0d completed, %0d aborted, %0d served after", outcome_normal,
               outcome_aborted, outcome_after);
      if (outcome_aborted == 0 || outcome_normal == 0 || outcome_after == 0) fail("the sweep did not end a read in every way");
      outcome_normal = 0;
      outcome_aborted = 0;
      outcome_after = 0;
      for (int offset = -40; offset < 56; offset += 2) command_across_core_reset(offset);
      $display("COMMAND writes across a core reset: %0d completed, %0d aborted, %0d served after", outcome_normal,
               outcome_aborted, outcome_after);
      check_counters("core reset run");
    endtask

    // ABORTS after a transfer that met a cfg reset, against the rule; returns whether it was aborted
    function logic check_cfg_reset_end(input string what, input int offset, input logic [31:0] aborts,
                                       input logic [31:0] value);
      int expected;
      expected = cfg_reset_end();
      if (aborts > 1 || (aborts == 1 && value != 0) || (expected == END_NORMAL && aborts != 0) ||
          (expected == END_ABORT && aborts != 1)) begin
        fail($sformatf("%s, cfg reset %0d core cycles after the request (request at reset edge %0d, acknowledge at %0d): read %h, ABORTS %0d, expected %s",
                       what, offset, request_edge - reset_low_edge, ack_edge - reset_low_edge, value, aborts,
                       end_name(expected)));
      end
      return aborts == 1;
    endfunction

    // COMMAND insert with the cfg reset starting offset core cycles after the request
    task command_across_cfg_reset(input int offset, input int index);
      logic [103:0] key;
      logic [31:0] value;
      logic [31:0] aborts;
      logic [31:0] result;
      logic [31:0] staged;
      logic aborted;
      logic executed;
      place_t place;
      bucket_t old_entry;
      outcome_t applied;
      key = key_in_bucket(2'(index), 8'(index), 24'($urandom));
      stage(key, 20'($urandom));

      // The model takes the insert at once and undoes it if the command never
      // ran. One port looks the key up all along, which times the commit.
      place = place_of(key);
      old_entry = model.entries[place.shard][place.bucket];
      applied = model.command(OP_INSERT, key, staged_action, 5'b11111, 2'd0, 8'd0);
      begin_transition(place.shard, place.bucket, old_entry);
      probe_key = key;
      probe_port = $urandom_range(3);
      probe_hit_seen = 1'b0;
      probe_first_hit_read = 0.0;
      probe_active = 1'b1;

      access_with_reset(1'b1, REG_COMMAND, {30'd0, OP_INSERT}, value, offset, 1'b0, 1'b1);
      csr_read(REG_ABORTS, aborts);
      aborted = check_cfg_reset_end("COMMAND", offset, aborts, value);

      // A served command runs once. An aborted one may have crossed before
      // the reset acted, and then takes effect, but never after the reset.
      do csr_read(REG_STATUS, value); while (value[1]);
      if (value[2]) fail($sformatf("STATUS.rejected after a COMMAND across a cfg reset (offset %0d)", offset));
      csr_read(REG_RESULT, result);
      csr_read(REG_STAGED, staged);
      executed = result != last_result;
      if (executed) begin
        if (applied.status == OK) present_keys.push_back(key);
        check_result(result, applied, $sformatf("COMMAND across a cfg reset, offset %0d", offset));
        if (staged != 0) fail($sformatf("STAGED %h after the command ran", staged));
        last_result = result;
        outcome_normal++;
        if (applied.status == OK) begin
          int waited;
          waited = 0;
          while (!probe_hit_seen && waited < 2000) begin
            @(posedge core_clk);
            waited++;
          end
        end
      end else begin
        model.entries[place.shard][place.bucket] = old_entry;
        if (staged != 32'h1f) fail($sformatf("STAGED %h after a command that did not run", staged));
        outcome_aborted++;
      end
      probe_active = 1'b0;
      end_transition();
      if (!aborted && !executed) fail($sformatf("COMMAND served across a cfg reset did not run (offset %0d)", offset));
      if (aborted && executed && applied.status == OK &&
          !(probe_hit_seen && probe_first_hit_read < reset_high_time + CFG_SYNC_MIN * cfg_period)) begin
        fail($sformatf("aborted COMMAND took effect after the cfg reset ended (offset %0d)", offset));
      end
      staged_mask = '0;
      begin
        logic [103:0] one [$];
        one.push_back(key);
        check_keys(one, "key of a command across a cfg reset");
      end
    endtask

    task read_across_cfg_reset(input int offset);
      logic [31:0] value;
      logic [31:0] aborts;
      logic [31:0] written;
      written = 32'hbead_0000 | offset;
      csr_write(REG_KEY2, written);
      access_with_reset(1'b0, REG_KEY2, 32'd0, value, offset, 1'b0, 1'b1);
      csr_read(REG_ABORTS, aborts);
      if (!check_cfg_reset_end("KEY2 read", offset, aborts, value) && value != written) begin
        fail($sformatf("KEY2 read served across a cfg reset (offset %0d): read %h, expected %h", offset, value, written));
      end
      if (aborts == 1) outcome_aborted++;
      else if (request_edge > reset_low_edge + CFG_SYNC_MAX && request_edge < reset_high_edge) outcome_after++;
      else outcome_normal++;
    endtask

    task test_reset_cfg();
      logic [103:0] members [$];
      logic [103:0] fourth;
      logic [13:0] low;
      logic [7:0] needle0;
      outcome_t expected;
      logic [31:0] value;
      start_run();
      populate(24);

      // a cfg reset in mid-traffic while a long insert runs
      needle_members(2'd1, 8'd5, members, low, needle0);
      for (int i = 0; i < 3; i++) insert_expect(members[i], OK, "member for the long insert");
      fourth = last_seed_member(2'd1, 8'd5, low);
      key_source = SOURCE_UNIFORM;
      set_traffic(100, 100);
      stage(fourth, 20'h3_0303);
      start_command(OP_INSERT, 2'd0, 8'd0, expected);
      cfg_reset_now(8);
      expect_register(REG_ABORTS, 32'h0, "ABORTS after a cfg reset");
      finish_command(expected, "long insert across a cfg reset");
      drain("lookups across a cfg reset");
      members.push_back(fourth);
      check_keys(members, "keys after a cfg reset");

      // an access in the first cycle after the cfg reset ends
      csr_write(REG_KEY0, 32'h600d_cafe);
      @(posedge cfg_clk);
      #(1.0);
      cfg_reset_now(8);
      expect_register(REG_KEY0, 32'h600d_cafe, "KEY0 read in the first cycle after a cfg reset");
      expect_register(REG_ID, ID_VALUE, "ID read after a cfg reset");
      expect_register(REG_ABORTS, 32'h0, "ABORTS after accesses following a cfg reset");

      // the reset start swept over a transfer
      outcome_normal = 0;
      outcome_aborted = 0;
      for (int offset = -56; offset < 90; offset += 2) command_across_cfg_reset(offset, offset / 2 + 28);
      $display("COMMAND writes across a cfg reset: %0d ran, %0d did not", outcome_normal, outcome_aborted);
      if (outcome_normal == 0 || outcome_aborted == 0) fail("the sweep did not both run and stop a command");
      outcome_normal = 0;
      outcome_aborted = 0;
      outcome_after = 0;
      for (int offset = -55; offset < 90; offset += 2) read_across_cfg_reset(offset);
      $display("KEY2 reads across a cfg reset: %0d completed, %0d aborted, %0d raised in the reset and served",
               outcome_normal, outcome_aborted, outcome_after);
      if (outcome_normal == 0 || outcome_aborted == 0 || outcome_after == 0) fail("the sweep did not end a read in every way");
      check_keys(present_keys, "every key after the cfg resets");
      check_counters("cfg reset run");
    endtask

    task test_reset_both();
      logic [103:0] low_keys [$];
      logic [31:0] value;
      start_run();
      fill_low_buckets(low_keys);
      populate(16);

      // both at once in mid-traffic, with a transfer open
      key_source = SOURCE_UNIFORM;
      set_traffic(100, 100);
      wait_cycles(100);
      for (int offset = -48; offset < 48; offset += 3) begin
        logic [31:0] written;
        logic [31:0] aborts;
        written = 32'h80 | (offset & 32'h7f);
        csr_write(REG_KEY3, written);
        access_with_reset(1'b0, REG_KEY3, 32'd0, value, offset, 1'b1, 1'b1);
        csr_read(REG_ABORTS, aborts);
        if (!check_cfg_reset_end("KEY3 read across both resets", offset, aborts, value)) begin
          if (ack_edge <= reset_low_edge + CFG_SYNC_MAX) begin
            if (value != written) fail($sformatf("KEY3 read that ended before both resets (offset %0d): read %h, expected %h",
                                                 offset, value, written));
          end else if (value != 0 || ack_edge_time < core_release_time + INIT_CYCLES * core_period) begin
            fail($sformatf("KEY3 read that waited for both resets (offset %0d): read %h, acknowledged %0.1f ns after the core reset ended",
                           offset, value, ack_edge_time - core_release_time));
          end
        end
        wait_core_ready();
      end
      wait_cycles(200);
      drain("lookups after both resets");
      check_keys(low_keys, "keys of buckets 0 to 3 after both resets");

      // access in the first cycle after both end
      populate(4);
      @(posedge cfg_clk);
      #(1.0);
      fork
        core_reset_now(48);
        cfg_reset_now(8);
      join
      expect_register(REG_ID, ID_VALUE, "ID right after both resets");
      expect_register(REG_KEY0, 32'h0, "KEY0 right after both resets");
      expect_register(REG_ABORTS, 32'h0, "ABORTS right after both resets");
      check_keys(present_keys, "lookups after both resets");
      populate(8);
      check_keys(present_keys, "keys inserted after both resets");
      check_counters("both resets");
    endtask

    // -------------------------------------------------------------------------
    // Parity

    // keys of a bucket that land on the given slot under its seed
    task slot_keys(input logic [1:0] shard, input logic [7:0] bucket, input logic [1:0] slot, input int count,
                   output logic [103:0] keys [$]);
      logic [7:0] seed;
      seed = model.entries[shard][bucket].word[7:0];
      keys.delete();
      while (keys.size() < count) begin
        logic [23:0] mhash;
        mhash = 24'($urandom);
        if (slot_of(seed, mhash) == slot) keys.push_back(key_in_bucket(shard, bucket, mhash));
      end
    endtask

    task inject_next(input logic [2:0] bits);
      csr_write(REG_INJECT, {29'd0, bits});
      model.inject = bits;
    endtask

    task test_parity();
      logic [103:0] key_a;
      logic [103:0] key_b;
      logic [103:0] key_c;
      logic [103:0] keys [$];
      logic [103:0] one [$];
      outcome_t expected;
      start_run();
      populate(40);

      // damaged key word: the key misses, lookups landing on its slot count
      key_a = random_key();
      inject_next(3'b001);
      expect_register(REG_INJECT, 32'h1, "INJECT before use");
      insert_key(key_a, 20'h0_aaaa, expected);
      expect_register(REG_INJECT, 32'h0, "INJECT after use");
      slot_keys(expected.shard, expected.bucket, expected.slot, 5, keys);
      keys.push_back(key_a);
      keys.push_back(key_a);
      check_keys(keys, "lookups of a damaged key word");
      check_bucket(expected.shard, expected.bucket, "bucket of a damaged key word");
      check_counters("damaged key word");
      if (parity_errors_low < 7) fail($sformatf("only %0d parity errors expected from a damaged key word", parity_errors_low));

      // a damaged word moves with its member
      for (int attempt = 0; attempt < 40; attempt++) begin
        outcome_t trial;
        key_b = key_in_bucket(expected.shard, expected.bucket, 24'($urandom));
        trial = try_insert(key_b);
        if (trial.status == OK && slot_of(trial.seed, place_of(key_a).mhash) != expected.slot) break;
      end
      insert_key(key_b, 20'h0_bbbb, expected);
      check_bucket(expected.shard, expected.bucket, "bucket after a damaged word moved");
      check_counters("damaged word moved");

      // the damaged key blocks its own insert and is removed by a delete
      insert_expect(key_a, UNSOLVABLE, "insert of a damaged key");
      delete_key(key_a, expected);
      if (expected.status != CLEARED_BAD) fail("delete of a damaged key: model disagrees");
      insert_expect(key_a, OK, "insert after the damaged key was cleared");
      one.push_back(key_a);
      check_keys(one, "key inserted again after CLEARED_BAD");

      // damaged bucket word: every lookup of the bucket counts
      key_c = random_key();
      inject_next(3'b010);
      insert_key(key_c, 20'h0_cccc, expected);
      check_bucket(expected.shard, expected.bucket, "bucket with a damaged bucket word");
      check_counters("damaged bucket word");
      insert_expect(key_in_bucket(expected.shard, expected.bucket, 24'($urandom)), OK, "insert rewrites the bucket word");
      check_bucket(expected.shard, expected.bucket, "bucket word rewritten");

      // a delete that writes a damaged bucket word
      inject_next(3'b010);
      delete_key(key_c, expected);
      check_bucket(expected.shard, expected.bucket, "delete wrote a damaged bucket word");
      check_counters("damaged bucket word from a delete");
      clear_bucket(expected.shard, expected.bucket);
      check_bucket(expected.shard, expected.bucket, "bucket cleared");

      // damaged shadow word: commands on the bucket stop with PARITY
      key_c = random_key();
      inject_next(3'b100);
      insert_key(key_c, 20'h0_dddd, expected);
      insert_expect(key_in_bucket(expected.shard, expected.bucket, 24'($urandom)), PARITY, "insert into a bucket with a damaged shadow");
      delete_key(key_c, expected);
      if (expected.status != PARITY) fail("delete in a bucket with a damaged shadow: model disagrees");
      check_bucket(expected.shard, expected.bucket, "bucket with a damaged shadow");
      check_counters("damaged shadow word");
      clear_bucket(expected.shard, expected.bucket);
      insert_expect(key_c, OK, "insert after the shadow was cleared");
      check_bucket(expected.shard, expected.bucket, "bucket after the shadow was cleared");

      // all three at once
      inject_next(3'b111);
      insert_key(random_key(), 20'h0_eeee, expected);
      check_bucket(expected.shard, expected.bucket, "bucket with every word damaged");
      check_counters("every word damaged");
      clear_bucket(expected.shard, expected.bucket);

      // counters clear on any write
      csr_write(REG_PARITY_ERRORS, 32'hffff_ffff);
      parity_errors_low = 0;
      parity_errors_high = 0;
      csr_write(REG_SHADOW_ERRORS, 32'h1);
      shadow_errors_expected = 0;
      check_keys(present_keys, "every key at the end");
      check_counters("parity run");
    endtask

  endclass

endmodule
