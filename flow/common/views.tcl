# Partition views for the level above: a timing model at one corner, and the abstract
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLOW_CORNER)
set views $::env(FLOW_OUTPUT)

# One corner a session. With several loaded, every model gets the slow
# corner's clock to output, which hides hold misses at the top.
source $platform/liberty_suppressions.tcl
set tag [dict get {slow SS fast FF typical TT} $corner]
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# A built tree leaves the clock port driving a few buffers instead of every
# register, and from then on the model carries the tree's latency.
set clock_net [[$block findBTerm core_clk] getNet]
set ::clock_tree_built [expr {[llength [$clock_net getITerms]] < 16}]

# The constraints without driving cells, which would count in every arc of
# the model. The model's setup, hold and latency figures are scalar, taken at
# one slew at each input, so the inputs get the slews that the top must
# deliver, and the model states them as each pin's max_transition below. The
# top had driven the request pins at up to 865 ps while the model had been
# taken at the driving cell's few ps, which hid 105 ps of setup on one path.
set data_slew 150
set clock_slew 40
set constraints [file tempfile sdc_copy]
set file [open constraints/$::env(FLOW_LEVEL).func.sdc]
foreach line [split [read $file] \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $constraints $line
  }
}
close $file
close $constraints
read_sdc $sdc_copy
file delete $sdc_copy
set_input_transition $data_slew [all_inputs -no_clocks]
set_input_transition $clock_slew [get_ports core_clk]
source $platform/setRC.tcl

# scan_en stays free, so the model also carries the shift mode's arcs
unset_case_analysis [get_ports scan_en]

set design [$block getName]

# parasitics: extracted once routed, estimated from placement before
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The extraction goes to the timing engine only through a SPEF: on its own,
# extract_parasitics left the model with pin loads alone, 128 ps short of the
# routed partition's clock to rs0_valid at the slow corner (339 against 467 ps).
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/${design}_$corner.spef
  read_spef $views/${design}_$corner.spef
} else {
  estimate_parasitics -placement
}

# the top adds its own source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# every input pin's slew limit, the slew at which the model was taken
set file [open $views/${design}_$corner.lib]
set text [read $file]
close $file
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  dict set inputs [get_full_name $port] 1
}
set limited 0
set pattern {(\n(\s*)pin\("([^"]+)"\) \{\n\s*direction : input;)}
set pieces {}
set start 0
foreach {match whole indent name} [regexp -all -inline -indices $pattern $text] {
  lassign $whole first last
  set pin [string range $text {*}$name]
  if {![dict exists $inputs $pin]} continue
  set limit [expr {$pin eq "core_clk" ? $clock_slew : $data_slew}]
  lappend pieces [string range $text $start $last] "\n[string range $text {*}$indent]  max_transition : $limit;"
  set start [expr {$last + 1}]
  incr limited
}
lappend pieces [string range $text $start end]
if {$limited != [dict size $inputs]} {
  error "max_transition set on $limited input pins of [dict size $inputs]"
}
set file [open $views/${design}_$corner.lib w]
puts -nonewline $file [join $pieces ""]
close $file

# The registers' clock latency at this corner, from the clock pin at its
# limit slew. The top's tree aligns each copy's mean with its own registers.
lassign [::clock_arrival::measure core_clk] name pins means
set latencies [lsort -real [lmap {pin corners} $pins {expr {[lindex [dict values $corners] 0] * 1e12}}]]
set file [open $views/${design}_$corner.latency w]
puts $file [format "registers %d mean %.1f min %.1f max %.1f" [llength $latencies] \
  [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [lindex $latencies 0] [lindex $latencies end]]
close $file
puts "timing model $corner: clock tree [expr {$::clock_tree_built ? "built" : "ideal"}], parasitics [expr {$routed ? "extracted" : "estimated"}]"

# The abstract, netlist and constraints are the same at every corner; the
# slow session writes them.
if {$corner eq "slow"} {
  write_verilog -remove_cells {TAPCELL* FILLER*} $views/$design.v
  foreach mode {func shift} {
    file copy -force constraints/$design.$mode.sdc $views/$design.$mode.sdc
  }

  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # The rails on the partition's south and north edges stand half outside it,
  # so the blocked layers reach past the outline and cover the outer ends of
  # the edge pins. The obstructions are clipped to the outline.
  set file [open $views/$design.lef]
  set lines [split [read $file] \n]
  close $file
  regexp {SIZE ([0-9.]+) BY ([0-9.]+)} [join $lines] -> width height
  set obstruction 0
  set clipped {}
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set obstruction 1
    }
    if {$obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set line [format "%sRECT  %s %s %s %s ;" $indent [expr {max($x0, 0)}] [expr {max($y0, 0)}] \
        [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
    }
    lappend clipped $line
  }
  set file [open $views/$design.lef w]
  puts -nonewline $file [join $clipped \n]
  close $file
}
