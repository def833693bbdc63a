// Scan shift of a level's stitched netlist: random bits in, each chain's length and polarity out
module scan_shift_tb;

`ifdef FULMAR_EM
  localparam int Chains = 9;
`else
  localparam int Chains = 2;
`endif
  localparam int Margin = 400;
  localparam int MaxCycles = 16384;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  // Both clocks shift at the same rate; no chain mixes them.
`ifdef FULMAR_EM
  fulmar_em dut (
    .core_clk(clk),
    .cfg_clk(clk),
    .core_rst_n(1'b0),
    .cfg_rst_n(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  fulmar_shard dut (
    .core_clk(clk),
    .rst_n(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #5 clk = ~clk;

  int flops;
  int expected [Chains];
  int cycles;
  logic stimulus [Chains][MaxCycles];
  logic response [Chains][MaxCycles];

  // Drive and sample at the falling edge. A chain of n inverting flops
  // returns bit k at cycle k + n, inverted when n is odd.
  initial begin
    int longest;
    int length;
    longest = 0;
    if (!$value$plusargs("FLOPS=%d", flops)) $fatal(1, "FLOPS not given");
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("LENGTH%0d=%%d", chain), length)) begin
        $fatal(1, "LENGTH%0d not given", chain);
      end
      expected[chain] = length;
      if (length > longest) longest = length;
    end
    cycles = longest + Margin;
    if (cycles > MaxCycles) $fatal(1, "a chain of %0d flops exceeds the bench's %0d cycles", longest, MaxCycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        response[chain][cycle] = scan_out[chain];
        stimulus[chain][cycle] = $urandom_range(1);
        scan_in[chain] = stimulus[chain][cycle];
      end
    end
    check_chains();
    $finish;
  end

  // Length of each chain: the one delay at which every sampled bit matches
  function automatic void check_chains();
    int total = 0;
    int failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int found = 0;
      for (int delay = 1; delay <= cycles - Margin / 2; delay++) begin
        logic match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          match = response[chain][cycle] === (stimulus[chain][cycle - delay] ^ (delay % 2 == 1));
        end
        if (match) begin
          found = delay;
          break;
        end
      end
      if (found == 0) begin
        $display("FAIL chain %0d: scan_out follows scan_in at no length, %0d expected", chain, expected[chain]);
        failed++;
      end else if (found != expected[chain]) begin
        $display("FAIL chain %0d: %0d flops, %0d expected", chain, found, expected[chain]);
        failed++;
      end else if (found % 2 == 1) begin
        $display("chain %0d: %0d flops as expected, inverting", chain, found);
      end else begin
        $display("chain %0d: %0d flops as expected, not inverting", chain, found);
      end
      total += found;
    end
    if (total != flops) begin
      $display("FAIL chains hold %0d flops, the netlist has %0d scan flops", total, flops);
      failed++;
    end
    if (failed == 0) $display("PASS: every scan flop shifted once, %0d in %0d chains", total, Chains);
  endfunction

endmodule
