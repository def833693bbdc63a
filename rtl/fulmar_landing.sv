// Landing pool of one lookup port: a ring of LANDING_DEPTH entries that takes
// the results of up to four shards in one cycle and drains the oldest into the
// response output buffer. Results of one cycle fill consecutive entries in
// shard order, so each bank (entry mod 4) takes at most one of them through a
// four-way select. One-hot bank and row pointers keep the write enables a few
// gates from the result valids. The route stage has reserved a place for every
// result, so the ring never overflows.
module fulmar_landing
  import fulmar_pkg::*;
#(
  parameter logic LANE_PORT = 1'b0
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             pin_rst_n,
  input  logic                             scan_en,
  input  logic [SHARDS-1:0]                result_valid,
  input  logic [SHARDS-1:0]                result_port,
  input  logic [SHARDS-1:0]                result_hit,
  input  logic [SHARDS-1:0][ACTION_W-1:0]  result_action,
  input  logic [SHARDS-1:0][TAG_W-1:0]     result_tag,
  input  logic                             drain_ready,
  output logic                             drain_valid,
  output logic                             drain_hit,
  output logic [ACTION_W-1:0]              drain_action,
  output logic [TAG_W-1:0]                 drain_tag
);

  localparam int BANKS = SHARDS;
  localparam int ROWS = LANDING_DEPTH / BANKS;
  localparam int ENTRY_W = 1 + ACTION_W + TAG_W;

  logic [SHARDS-1:0]                     arriving;
  logic [SHARDS:0][SHARDS:0]             earlier;
  logic [BANKS-1:0]                      at_least;
  logic [BANKS-1:0]                      next_bank;
  logic [BANKS-1:0]                      moved_bank;
  logic [BANKS-1:0][ROWS-1:0]            next_row;
  logic [BANKS-1:0]                      bank_write;
  logic [BANKS-1:0][ENTRY_W-1:0]         bank_data;
  logic [LANDING_DEPTH-1:0]              read_pointer;
  logic [ENTRY_W-1:0]                    head;
  logic [LANDING_DEPTH-1:0]              occupied;
  logic [LANDING_DEPTH-1:0]              entry_write;
  logic [LANDING_DEPTH-1:0][ENTRY_W-1:0] entries;

  // arrival order as one-hot counts
  assign arriving = result_valid & ~(result_port ^ {SHARDS{LANE_PORT}});
  assign earlier[0] = (SHARDS + 1)'(1);

  for (genvar s = 0; s < SHARDS; s++) begin : g_order
    assign earlier[s+1] = arriving[s] ? earlier[s] << 1 : earlier[s];
  end

  always_comb begin
    at_least = '0;
    for (int k = 0; k < BANKS; k++) begin
      for (int n = k + 1; n <= SHARDS; n++) begin
        at_least[k] = at_least[k] | earlier[SHARDS][n];
      end
    end
  end

  // bank pointer moves by the number of arrivals
  always_comb begin
    moved_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k <= SHARDS; k++) begin
        moved_bank[b] = moved_bank[b] | (earlier[SHARDS][k] & next_bank[(b - k % BANKS + BANKS) % BANKS]);
      end
    end
  end

  // bank select: the k-th arriving result goes k banks after the next bank
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [SHARDS-1:0] select;

    always_comb begin
      bank_write[b] = 1'b0;
      bank_data[b] = '0;
      for (int k = 0; k < BANKS; k++) begin
        bank_write[b] = bank_write[b] | (at_least[k] & next_bank[(b - k + BANKS) % BANKS]);
      end
      for (int s = 0; s < SHARDS; s++) begin
        select[s] = 1'b0;
        for (int k = 0; k < BANKS; k++) begin
          select[s] = select[s] | (earlier[s][k] & next_bank[(b - k + BANKS) % BANKS]);
        end
        select[s] = select[s] & arriving[s];
        bank_data[b] = bank_data[b] | ({ENTRY_W{select[s]}} & {result_hit[s], result_action[s], result_tag[s]});
      end
    end

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign entry_write[r*BANKS+b] = bank_write[b] & next_row[b][r];
    end
  end

  // entry storage, one clock gate per entry
  for (genvar e = 0; e < LANDING_DEPTH; e++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] stored;

    fulmar_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= bank_data[e % BANKS];
    end

    assign entries[e] = stored;
  end

  // drain of the oldest entry
  always_comb begin
    head = '0;
    for (int e = 0; e < LANDING_DEPTH; e++) begin
      head = head | ({ENTRY_W{read_pointer[e]}} & entries[e]);
    end
  end

  assign drain_valid = |(occupied & read_pointer) & drain_ready;
  assign {drain_hit, drain_action, drain_tag} = head;

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_bank <= BANKS'(1);
      next_row <= {BANKS{ROWS'(1)}};
      read_pointer <= LANDING_DEPTH'(1);
      occupied <= '0;
    end else begin
      next_bank <= moved_bank;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_write[b]) begin
          next_row[b] <= {next_row[b][ROWS-2:0], next_row[b][ROWS-1]};
        end
      end
      if (drain_valid) begin
        read_pointer <= {read_pointer[LANDING_DEPTH-2:0], read_pointer[LANDING_DEPTH-1]};
      end
      occupied <= (occupied & ~({LANDING_DEPTH{drain_valid}} & read_pointer)) | entry_write;
    end
  end

  landing_overwrite : assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n)
    (entry_write & occupied) == '0);

endmodule
