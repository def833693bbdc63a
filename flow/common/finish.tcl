# Fillers, the final database, DEF and netlist, and the routed figures.
# Sourced by each level's finish stage after its libraries, database and settings.
set stage [file rootname [file tail $::env(FLOW_OUTPUT)]]
set reports $::env(FLOW_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7

# Fillers of every Vt flavour, each beside its own implant. Decap cells added
# after routing can break spacing to wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

set base [file rootname $::env(FLOW_OUTPUT)]
write_db $::env(FLOW_OUTPUT)
write_def $base.def
write_verilog -remove_cells {TAPCELL* FILLER*} $base.v

# Routed figures: the constraints first, then the extracted parasitics read
# back for each corner, since a load set after them is timed wrongly
set_wire_rc -clock -layer $clock_rc_layer
set_wire_rc -signal -layer $signal_rc_layer
set ::clock_tree_built 1
read_sdc constraints/$::env(FLOW_LEVEL).func.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $base.spef
foreach corner {slow fast} {
  read_spef -corner $corner $base.spef
}

# The shift mode is timed by sign-off.
set summary [open $reports/${stage}_summary.txt w]
foreach corner {slow fast} {
  set line [format "func %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  puts $line
  puts $summary $line
}
close $summary
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 -fields {slew cap} > $reports/${stage}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/${stage}_hold.rpt
