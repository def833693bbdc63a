// Route stage of the four lookup ports. A port launches the request in its
// hash register when the lane queue it targets has a credit and the port's
// landing pool has a free place; both are taken at launch. The two ports of a
// lane share each lane's counter: they both launch only while two or more
// credits are left, and take turns for the last one; the turn passes only
// when the last credit is taken. Flags of one and of two
// or more credits, and of a free place, are registered beside the counters to
// keep the decision shallow.
module fulmar_route
  import fulmar_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           pin_rst_n,
  input  logic [PORTS-1:0]               hashed_valid,
  input  logic [PORTS-1:0][1:0]          hashed_shard,
  input  logic [PORTS-1:0][KEY_W-1:0]    hashed_key,
  input  logic [PORTS-1:0][TAG_W-1:0]    hashed_tag,
  input  logic [PORTS-1:0][BUCKET_W-1:0] hashed_bucket,
  input  logic [PORTS-1:0][MHASH_W-1:0]  hashed_mhash,
  output logic [PORTS-1:0]               launch,
  input  logic [SHARDS-1:0][LANES-1:0]   credit_return,
  input  logic [PORTS-1:0]               landing_return,
  output logic [PORTS-1:0][SHARDS-1:0]   request_valid,
  output logic [PORTS-1:0][KEY_W-1:0]    request_key,
  output logic [PORTS-1:0][TAG_W-1:0]    request_tag,
  output logic [PORTS-1:0][BUCKET_W-1:0] request_bucket,
  output logic [PORTS-1:0][MHASH_W-1:0]  request_mhash
);

  localparam int CREDIT_W = $clog2(LANE_QUEUE_DEPTH + 1);
  localparam int PLACE_W = $clog2(LANDING_DEPTH + 1);

  logic [SHARDS-1:0][LANES-1:0]               credit_back;
  logic [SHARDS-1:0][LANES-1:0][CREDIT_W-1:0] credits;
  logic [SHARDS-1:0][LANES-1:0][CREDIT_W-1:0] credits_next;
  logic [SHARDS-1:0][LANES-1:0]               credit_left;
  logic [SHARDS-1:0][LANES-1:0]               credit_spare;
  logic [SHARDS-1:0][LANES-1:0][1:0]          taken;
  logic [PORTS-1:0][PLACE_W-1:0]              places;
  logic [PORTS-1:0][PLACE_W-1:0]              places_next;
  logic [PORTS-1:0]                           place_left;
  logic [LANES-1:0]                           odd_turn;

  // credit return register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_back <= '0;
    end else begin
      credit_back <= credit_return;
    end
  end

  // launch decision per lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int EVEN = 2 * l;
    localparam int ODD = 2 * l + 1;

    logic [1:0] wanting;
    logic       conflict;

    assign wanting[0] = hashed_valid[EVEN] & place_left[EVEN];
    assign wanting[1] = hashed_valid[ODD] & place_left[ODD];
    assign conflict = (&wanting) & (hashed_shard[EVEN] == hashed_shard[ODD]) & !credit_spare[hashed_shard[EVEN]][l];

    assign launch[EVEN] = wanting[0] & credit_left[hashed_shard[EVEN]][l] & !(conflict & odd_turn[l]);
    assign launch[ODD] = wanting[1] & credit_left[hashed_shard[ODD]][l] & !(conflict & !odd_turn[l]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        odd_turn[l] <= 1'b0;
      end else if (conflict & credit_left[hashed_shard[EVEN]][l]) begin
        odd_turn[l] <= !odd_turn[l];
      end
    end
  end

  // lane credit counters
  for (genvar s = 0; s < SHARDS; s++) begin : g_shard
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign taken[s][l] = 2'(launch[2*l] & (hashed_shard[2*l] == 2'(s))) + 2'(launch[2*l+1] & (hashed_shard[2*l+1] == 2'(s)));

      assign credits_next[s][l] = credits[s][l] - CREDIT_W'(taken[s][l]) + CREDIT_W'(credit_back[s][l]);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credits[s][l] <= CREDIT_W'(LANE_QUEUE_DEPTH);
          credit_left[s][l] <= 1'b1;
          credit_spare[s][l] <= LANE_QUEUE_DEPTH > 1;
        end else begin
          credits[s][l] <= credits_next[s][l];
          credit_left[s][l] <= credits_next[s][l] != '0;
          credit_spare[s][l] <= credits_next[s][l] > CREDIT_W'(1);
        end
      end

      credit_floor : assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n)
        int'(credits[s][l]) + int'(credit_back[s][l]) >= int'(taken[s][l]));
      credit_ceiling : assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n)
        int'(credits[s][l]) + int'(credit_back[s][l]) - int'(taken[s][l]) <= LANE_QUEUE_DEPTH);
      credit_flags : assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n)
        credit_left[s][l] == (credits[s][l] != '0) && credit_spare[s][l] == (credits[s][l] > CREDIT_W'(1)));
    end
  end

  // landing places
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign places_next[p] = places[p] - PLACE_W'(launch[p]) + PLACE_W'(landing_return[p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        places[p] <= PLACE_W'(LANDING_DEPTH);
        place_left[p] <= 1'b1;
      end else begin
        places[p] <= places_next[p];
        place_left[p] <= places_next[p] != '0;
      end
    end

    place_ceiling : assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n)
      int'(places[p]) - int'(launch[p]) + int'(landing_return[p]) <= LANDING_DEPTH);
  end

  // launch registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < SHARDS; s++) begin
          request_valid[p][s] <= launch[p] & (hashed_shard[p] == 2'(s));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    request_key <= hashed_key;
    request_tag <= hashed_tag;
    request_bucket <= hashed_bucket;
    request_mhash <= hashed_mhash;
  end

endmodule
