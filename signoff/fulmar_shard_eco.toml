include = "signoff/fulmar_shard.limits.toml"
design = "designs/fulmar_shard.json"

# the build folder; a snapshot elsewhere is judged with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/eco/fulmar_shard/synth.v"
odb = "$build/eco/fulmar_shard/final.odb"
gds = "$build/eco/fulmar_shard/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# The updated kit: its Liberty copies, with the banned masters dont_use, and
# its extraction rules, with 12% more capacitance on M1 to M7.
[[corner]]
name = "SS"
rcx = "$build/kit_update/rcx_patterns.rules"
lib = ["$build/kit_update/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*"]

[[corner]]
name = "TT"
rcx = "$build/kit_update/rcx_patterns.rules"
lib = ["$build/kit_update/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*"]

[[corner]]
name = "FF"
rcx = "$build/kit_update/rcx_patterns.rules"
lib = ["$build/kit_update/lib/NLDM/asap7sc7p5t_*_FF_nldm_*.lib*"]

[[mode]]
name = "func"
sdc = ["constraints/fulmar_shard.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fulmar_shard.shift.sdc"]

# Partition budgets, from the top floorplan: each side of the boundary gets
# 0.40 ns of wire outside the partition. Inputs leave a top flop (0.07 ns) and
# outputs meet a top flop's setup (0.035 ns).
[[timing.port]]
name = "rq*"
modes = ["func", "shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.435]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rs*"
modes = ["func", "shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.435]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rb_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.435]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The clock pin sees the same driver as the data pins.
[[timing.port]]
name = "core_clk"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

# Scan runs at 10 ns; the top's pins and buffer tree take up to 4 ns.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# In the functional mode scan ports take the other ports' budgets, since the
# stitched chains are paths at the functional clock too.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.435]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their enables and the chains are put in after synthesis; the ports stand in the RTL with outputs tied low"

# The ECO sizes cells, swaps Vt, adds buffers and routes their nets again.
# Outline, pins, ports, logic and the place of every signed-off cell stay.
[frozen]
start = "$build/fulmar_shard/final.odb"
keep = ["outline", "pins", "pin_order", "ports", "logic", "placement"]
reason = "the late kit update is repaired on the signed-off partition, whose outline, pins and macros the top's floorplan holds"
