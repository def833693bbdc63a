// Lane queue with two write ports and one read port. The entries form a ring
// addressed by one-hot write and read pointers. When both ports write in one
// cycle, the first valid request takes the entry at the write pointer and the
// second the entry after it. Each entry is clocked through its own gate, so
// the storage needs no hold multiplexer.
module fulmar_lane_queue
  import fulmar_pkg::*;
#(
  parameter int WIDTH = 145
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pin_rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            push_valid,
  input  logic [1:0][WIDTH-1:0] push_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data
);

  localparam int DEPTH = LANE_QUEUE_DEPTH;

  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] write_after;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] release_entry;
  logic             first_valid;
  logic             second_valid;
  logic [WIDTH-1:0] first_data;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // write order
  assign first_valid = |push_valid;
  assign second_valid = &push_valid;
  assign first_data = push_valid[0] ? push_data[0] : push_data[1];
  assign write_after = {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};

  assign load = ({DEPTH{first_valid}} & write_pointer) | ({DEPTH{second_valid}} & write_after);
  assign release_entry = {DEPTH{pop}} & read_pointer;

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      occupied <= '0;
    end else begin
      if (second_valid) begin
        write_pointer <= {write_pointer[DEPTH-3:0], write_pointer[DEPTH-1:DEPTH-2]};
      end else if (first_valid) begin
        write_pointer <= write_after;
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      occupied <= (occupied & ~release_entry) | load;
    end
  end

  // entry storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] stored;

    fulmar_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= write_pointer[i] ? first_data : push_data[1];
    end

    assign entry[i] = stored;
  end

  // read port
  assign head_valid = |(occupied & read_pointer);

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | ({WIDTH{read_pointer[i]}} & entry[i]);
    end
  end

  // The top holds at most DEPTH requests of a lane outstanding, so a write
  // never lands on an entry that is still waiting. The reset pin also holds
  // the check off, since the registered reset is unknown before the first edge.
  // The check waits for an edge with the registered reset low: in a gate-level
  // run of the top, the top's reset tree flops drive pin_rst_n from their
  // start values, and both resets can read high for the first cycles, with the
  // queue's state not yet cleared.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  always_ff @(posedge clk) reset_seen <= reset_seen | ~rst_n;
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n || !pin_rst_n) (load & occupied & ~release_entry) == '0);
`endif

endmodule
