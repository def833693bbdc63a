include = "signoff/fulmar_em.limits.toml"
design = "designs/fulmar_em.json"

# the build folder; a snapshot elsewhere is judged with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/eco/fulmar_em/synth.v"
odb = "$build/eco/fulmar_em/final.odb"
gds = "$build/eco/fulmar_em/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fulmar_shard"
lef = "$build/eco/fulmar_shard/views/fulmar_shard.lef"
gds = "$build/eco/fulmar_shard/final.gds"
lib = { slow = "$build/eco/fulmar_shard/views/fulmar_shard_slow.lib", fast = "$build/eco/fulmar_shard/views/fulmar_shard_fast.lib", typical = "$build/eco/fulmar_shard/views/fulmar_shard_typical.lib" }

[[macro]]
name = "fakeram7_256x32"

# The updated kit: its Liberty copies, with the banned masters dont_use, and
# its extraction rules, with 12% more capacitance on M1 to M7. The
# partition's timing models above were written on the same kit.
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
sdc = ["constraints/fulmar_em.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fulmar_em.shift.sdc"]

# The clock pins see the same driver as the data pins.
[[timing.port]]
name = "c*_clk"
driver = "BUFx2_ASAP7_75t_R"

# The resets see the same driver as the data pins.
[[timing.port]]
name = "c*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

# In shift the lookup and register ports keep their functional budgets.
[[timing.port]]
name = "lk*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan runs at 10 ns; the pins take 2 ns of it.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# In the functional mode the stitched chains are paths at the functional
# clock too: the core_clk chains' ports take the lookup ports' budget in the
# constraints, and chain 8's, on cfg_clk, 2 ns.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# In shift the synchronizer stages are links of the scan chains, so their
# structure is a chain's, not a synchronizer's.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "u_control.u_csr_cfg.cross_req_reg", "u_control.u_csr_core.core_ack_reg", "u_control.u_rebuild.ready_reg"]
modes = ["shift"]
reason = "scan shift runs the synchronizer stages as chain links; the functional mode proves the structure"

[[crossing]]
scheme = "other"
from = ["u_control.u_csr_cfg.cross_we_reg", "u_control.u_csr_cfg.cross_addr*_reg", "u_control.u_csr_cfg.cross_wdata*_reg", "u_control.u_csr_core.core_rdata*_reg"]
modes = ["shift"]
reason = "scan shift runs the held registers as chain links; the functional mode proves the structure"

# Resets: asynchronous pins, each into a two-flop synchronizer of its own domain
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized in their own domain"

# Register crossing: request, acknowledge and ready levels
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_csr_cfg.cross_req_reg", "u_control.u_csr_core.core_ack_reg", "u_control.u_rebuild.ready_reg"]
modes = ["func"]
reason = "four-phase request and acknowledge levels and the core's ready level, each through a two-flop synchronizer"

# Register crossing: address, write data and read data, held while their level crosses
[[crossing]]
scheme = "qualified"
from = ["u_control.u_csr_cfg.cross_we_reg", "u_control.u_csr_cfg.cross_addr*_reg", "u_control.u_csr_cfg.cross_wdata*_reg", "u_control.u_csr_core.core_rdata*_reg"]
modes = ["func"]
reason = "held stable from before the request or acknowledge level rises until it falls, so at least two cycles of the receiving clock before the synchronized level enables the capture"

[[inserted]]
hold = { scan_en = 0, "u_shard*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their enables and the chains are put in after synthesis; the ports stand in the RTL with outputs tied low, and the partitions' scan inputs are tied low in the RTL and driven by the top's chain segments after stitching"

# The register port's address is a byte address whose bits 1:0 are ignored
# (interface, "Register port").
[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "byte address of 32-bit registers; the interface ignores bits 1:0"

# The ECO sizes cells, swaps Vt, adds buffers and routes their nets again.
# Outline, pins, ports, logic and the place of every signed-off cell stay,
# the partitions' copies and the memories among them.
[frozen]
start = "$build/fulmar_em/final.odb"
keep = ["outline", "pins", "pin_order", "ports", "logic", "placement"]
reason = "the late kit update is repaired on the signed-off top, whose outline, pins, partitions and memories chip integration holds"
