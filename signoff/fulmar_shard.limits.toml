# Fulmar-EM shard partition (fulmar_shard), placed four times in the top.
# Limits from the specification. Port budgets of the partition are derived
# from the top floorplan and live in the project's own configuration.

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 22,000
cells = 44000

[limits]
# Static IR drop share of the partition; the top holds 2.0%, the sum is 3%
ir_drop_pct = 1.0

[routing]
# The partition owns M1 to M6; the top routes on M7 and feeds power from M8 and M9
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[power.macro_mw]
# SRAM power for IR, estimates without characterized data
fakeram_256x128 = 3.0
fakeram7_256x32 = 1.2

# Outline at 56% utilization, fixed at RTL freeze (141.2 x 127.4 um die)
[[goal]]
figure = "die_area_um2"
max = 18000
