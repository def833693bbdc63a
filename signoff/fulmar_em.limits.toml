# Fulmar-EM top level (fulmar_em), holding four hardened fulmar_shard partitions.
# Limits from the specification.

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells of the top's own logic: twice the planned 18,000
cells = 36000

[limits]
# Static IR drop share of the top; each partition holds 1.0%, the sum is 3%
ir_drop_pct = 2.0

[routing]
# Top signals up to M7; M8 and M9 carry power
top_layer = "M7"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Lookup ports: the packet pipeline sits next door
[[timing.port]]
name = "lk*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Register port, on cfg_clk
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[power.macro_mw]
# Shadow SRAM power for IR, an estimate without characterized data
fakeram_256x128 = 3.0

# Sustained rate on uniformly hashed keys, all ports busy
[[goal]]
figure = "bench_lookups_per_cycle"
min = 3.8

# Key accepted to result valid, without shard or bank contention
[[goal]]
figure = "bench_lookup_latency_cycles"
max = 14

# Insert command to commit, without lookup contention
[[goal]]
figure = "bench_insert_commit_cycles"
max = 300

# Outline from four partitions at 56% utilization with the west column, the
# spine and the central column, fixed at RTL freeze (347.4 x 300.0 um die)
[[goal]]
figure = "die_area_um2"
max = 104300
