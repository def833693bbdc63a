# Timing of a scratch round's routed top against the database it started from,
# each on its own extraction with the installed kit's rules
# usage: ROUND_DB=DIR/routed.odb ROUND_VIEWS=DIR openroad -no_init -no_splash -threads 4 -exit eco/scratch_round_timing.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/common/libraries.tcl
read_liberty -corner slow $::env(ROUND_VIEWS)/fulmar_shard_slow.lib
read_liberty -corner fast $::env(ROUND_VIEWS)/fulmar_shard_fast.lib
read_db $::env(ROUND_DB)
# the constraints propagate the clocks once the tree is built
set ::clock_tree_built 1
read_sdc constraints/fulmar_em.func.sdc
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(ROUND_DB)]_timing.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
foreach clock [all_clocks] {
  set_input_delay -min 0 {*}[at_mean_arrival [get_name $clock]] -add_delay [get_ports scan_en]
}
set setup [sta::worst_slack -max -scene slow]
set tns [sta::total_negative_slack -max -scene slow]
unset_case_analysis [get_ports scan_en]
set hold [sta::worst_slack -min -scene fast]
set_case_analysis 0 [get_ports scan_en]
puts [format "timing %s: setup %.1f ps (TNS %.1f) at SS, hold %.1f ps at FF with scan_en free, %d slew violations" \
  $::env(ROUND_DB) $setup $tns $hold [sta::max_slew_violation_count]]
