# Shard clock tree, then setup and hold repair against the built tree
source flow/common/open.tcl
source flow/fulmar_shard/settings.tcl
source flow/common/clock_tree.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The platform's clock wire estimate (51 ohm/um) is M1's; the tree runs on M5.
set_wire_rc -clock -layer $clock_rc_layer
set_wire_rc -signal -layer $signal_rc_layer

# The clock gates come from synthesis at the smallest size, whose slow edge
# set the gated branches 50 ps behind the free ones in a first tree: they
# take the size that drives a branch's root buffer.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
detailed_placement

# LVT clock buffers, the memories on the register tree
set detached [detach_macro_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
attach_macro_clocks $detached $clock_root_buffer

# From here on the clock is propagated, and the port budgets count from the
# registers' mean arrival: the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/fulmar_shard.func.sdc
estimate_parasitics -placement
report_register_latency "after the tree"
puts [format "after the tree: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Setup repair against the built tree; hold waits for the chains, which are
# stitched along the tree's leaves in the next stage.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_register_latency "after repair"
report_clock_skew
write_db $::env(FLOW_OUTPUT)
source flow/common/report.tcl
