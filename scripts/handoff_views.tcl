# Hand-off views of one level: one session a corner, one a mode (MODE), and CORNER=none
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
set out $::env(OUT)
set views_script [file normalize [info script]]
set platform $::env(FLOW_HOME)/platforms/asap7
set cell_libs [expr {[info exists ::env(KIT_LIBS)] ? $::env(KIT_LIBS) : "$platform/lib/NLDM"}]
set rules [expr {[info exists ::env(KIT_RCX)] ? $::env(KIT_RCX) : "$platform/rcx_patterns.rules"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
if {$corner ni {slow typical fast none}} {
  error "CORNER must be slow, typical, fast or none, not '$corner'"
}
if {$mode ni {"" func shift} || ($mode ne "" && $corner eq "none")} {
  error "MODE must be func or shift, with a corner, not '$mode' at '$corner'"
}
file mkdir $out

proc need {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

# The kit update changes no memory view, so the memories always come from the installed kit.
proc read_libraries {corner} {
  source $::platform/liberty_suppressions.tcl
  suppress_message STA 1111
  set tag [dict get {slow SS fast FF typical TT} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty [need $::cell_libs/asap7sc7p5t_$name]
    }
  }
  read_liberty [need $::platform/lib/NLDM/fakeram_256x128.lib]
  read_liberty [need $::platform/lib/NLDM/fakeram7_256x32.lib]

  # a hardened partition inside the level by its own model at the same corner
  foreach partition [lsort -unique $::partitions] {
    read_liberty [need $::env(PARTITION_VIEWS)/${partition}_$corner.lib]
  }
}

read_db [need $::env(DB)]
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$::env(DB) holds [$block getName], not $level"
}

# hardened partitions
set partitions {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
      lappend partitions [$master getName]
    }
  }
}

if {$corner eq "none"} {
  # netlist without taps, fillers and any other cell that has supply pins only
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $physical [$master getName]]} continue
    set signals [lmap term [$master getMTerms] {expr {[$term getSigType] in {POWER GROUND} ? [continue] : 1}}]
    if {![llength $signals]} {
      dict set physical [$master getName] 1
    }
  }
  puts "netlist leaves out [join [lsort [dict keys $physical]] {, }]"
  write_verilog -remove_cells [dict keys $physical] $out/$level.v

  write_abstract_lef -bloat_occupied_layers $out/$level.lef

  # Rails and straps that stand half outside the outline push the supply pins
  # and the blocked layers past it, and over the outer ends of the edge pins,
  # so every pin and obstruction rectangle is clipped to the outline.
  set file [open $out/$level.lef]
  set lines [split [read $file] \n]
  close $file
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+)} [join $lines] -> width height]} {
    error "$out/$level.lef has no SIZE"
  }
  set clipped {}
  set moved 0
  foreach line $lines {
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
        incr moved
      }
      set box [list [expr {max($x0, 0)}] [expr {max($y0, 0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
      if {[lindex $box 0] >= [lindex $box 2] || [lindex $box 1] >= [lindex $box 3]} {
        error "$out/$level.lef: $line lies outside the outline"
      }
      set line [format "%sRECT  %s %s %s %s ;" $indent {*}$box]
    }
    lappend clipped $line
  }
  set file [open $out/$level.lef w]
  puts -nonewline $file [join $clipped \n]
  close $file
  puts "handoff $level: $moved rectangles of the abstract clipped to the outline"
  puts "handoff $level: netlist and abstract written to $out"
  exit
}

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "$::env(DB) is not routed; hand-off views come from a routed database only"
}

# A mode's constraints are read as sign-off reads them, after the parasitics
# and with their driving cells, so at_mean_arrival takes the reference
# register that sign-off takes. With SDC_OUT, the constraints are written there
# with each of these calls replaced by its answer, for tools without sdc.tcl.
if {$mode ne ""} {
  read_libraries $corner
  read_spef [need $out/${level}_$corner.spef]
  set ::clock_tree_built 1
  set source constraints/$level.$mode.sdc
  read_sdc [need $source]

  set references {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.+)$} $key -> clock pin
    if {[dict exists $references $clock]} {
      error "$source takes two reference registers for $clock"
    }
    dict set references $clock $pin
    puts "handoff $level $mode $corner: $clock reference $pin"
  }
  if {![info exists ::env(SDC_OUT)]} {
    exit
  }

  set file [open $source]
  set lines [split [read $file] \n]
  close $file
  set resolved [list \
    "# Written by scripts/handoff_views.tcl from $source." \
    "# The port budgets' reference registers were measured on $::env(DB)" \
    "# at the $corner corner with ${level}_$corner.spef." \
    ""]
  set propagated 0
  foreach line $lines {
    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} continue
    dict for {clock pin} $references {
      set call "\[at_mean_arrival $clock\]"
      if {[string first $call $line] < 0} continue
      set propagated 1
      set line [string map [list $call "\[list -clock \[get_clocks $clock\] -reference_pin \[get_pins {$pin}\]\]"] $line]
    }
    lappend resolved $line
  }

  # at_mean_arrival propagated every clock, since the tree is built
  if {$propagated} {
    lappend resolved "# clocks over the routed tree" "set_propagated_clock \[all_clocks\]" ""
  }
  set text [join $resolved \n]
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|/opt/signoff} $text word]} {
    error "$source: $word left in the hand-off constraints"
  }
  set file [open $::env(SDC_OUT) w]
  puts -nonewline $file $text
  close $file
  puts "handoff $level $mode: constraints written to $::env(SDC_OUT)"
  exit
}

# Extraction runs in a session of its own, as in the flow's repair stage.
# The kit has one set of extraction rules, so every corner gets the same
# parasitics.
set spef $out/${level}_$corner.spef
set file [file tempfile script extract.tcl]
puts $file "read_db [file normalize $::env(DB)]"
puts $file "define_process_corner -ext_model_index 0 X"
puts $file "extract_parasitics -ext_model_file [file normalize [need $rules]]"
puts $file "write_spef [file normalize $spef]"
close $file
file delete -force $spef
exec openroad -no_init -no_splash -threads $threads -exit $script >@ stdout 2>@ stderr
if {![file exists $spef] || [file size $spef] == 0} {
  error "extraction wrote no parasitics"
}
file delete $script

# the reference registers that sign-off takes at this corner, from a mode session
set report [exec env -u SDC_OUT MODE=func openroad -no_init -no_splash -threads $threads -exit $views_script 2>@ stderr]
puts $report
set references {}
foreach {match clock pin} [regexp -all -inline -line {: (\S+) reference (\S+)$} $report] {
  dict set references $clock $pin
}

read_libraries $corner

# The constraints without driving cells, which would count in every arc of
# the model. The model's setup, hold and latency figures are scalar, taken at
# one slew at each input, so the inputs get the slews that the level above
# must deliver, and the model states them as each pin's max_transition.
set data_slew 150
set clock_slew 40
set ::env(FULMAR_VIEWS) 1
set ::clock_tree_built 1
set constraints [file tempfile sdc_copy]
set file [open [need constraints/$level.func.sdc]]
foreach line [split [read $file] \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $constraints $line
  }
}
close $file
close $constraints
read_sdc $sdc_copy
file delete $sdc_copy
set data_inputs [all_inputs -no_clocks]
set data_names [lmap port $data_inputs {get_full_name $port}]
set clock_ports [lmap port [all_inputs] {expr {[get_full_name $port] in $data_names ? [continue] : $port}}]
set_input_transition $data_slew $data_inputs
set_input_transition $clock_slew $clock_ports

# scan_en stays free, so the model also carries the shift mode's arcs
unset_case_analysis [get_ports scan_en]

read_spef $spef

# the level above adds its own source latency
set_clock_latency -source 0 [all_clocks]

set model $out/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $model

set file [open $model]
set text [read $file]
close $file

# every input pin's slew limit, the slew at which the model was taken
set limits {}
foreach port $data_inputs {
  dict set limits [get_full_name $port] $data_slew
}
foreach port $clock_ports {
  dict set limits [get_full_name $port] $clock_slew
}
set limited 0
set pattern {(\n(\s*)pin\("([^"]+)"\) \{\n\s*direction : input;)}
set pieces {}
set start 0
foreach {match whole indent name} [regexp -all -inline -indices $pattern $text] {
  lassign $whole first last
  set pin [string range $text {*}$name]
  if {![dict exists $limits $pin]} continue
  lappend pieces [string range $text $start $last] "\n[string range $text {*}$indent]  max_transition : [dict get $limits $pin];"
  set start [expr {$last + 1}]
  incr limited
}
lappend pieces [string range $text $start end]
if {$limited != [dict size $limits]} {
  error "max_transition set on $limited input pins of [dict size $limits]"
}
set file [open $model w]
puts -nonewline $file [join $pieces ""]
close $file

# Each clock's mean latency at the level's own registers, the reference of
# the port budgets; memories and partitions are not counted.
set file [open $out/${level}_$corner.latency w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $pins]} {
    error "$clock reaches no register of $level"
  }
  set latencies [lsort -real [lmap {pin corners} $pins {expr {[lindex [dict values $corners] 0] * 1e12}}]]
  set line [format "%s registers %d mean %.1f min %.1f max %.1f" $clock [llength $latencies] \
    [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [lindex $latencies 0] [lindex $latencies end]]
  puts $file $line
  puts "handoff $level $corner: $line ps"
  if {![dict exists $references $clock]} {
    error "the functional constraints take no reference register for $clock at $corner"
  }
  puts $file "$clock reference [dict get $references $clock]"
}
close $file
# The model takes each clock's latest sink with a partition's own clock
# latency but writes the path without it, so a top whose latest sinks sit in
# the partitions got a max_clock_tree_path below its min. Both arcs are
# written again with the totals that report_clock_latency gives, without
# the derates, as the model's other clock tree figures are.
unset_timing_derate
set file [open $model]
set text [read $file]
close $file
foreach port $clock_ports {
  set port_name [get_full_name $port]
  set clocks [lmap clock [all_clocks] {
    expr {$port_name in [lmap source [get_property $clock sources] {get_full_name $source}] ? [get_name $clock] : [continue]}
  }]
  if {[llength $clocks] != 1} {
    error "clock port $port_name carries [llength $clocks] clocks"
  }
  sta::redirect_string_begin
  report_clock_latency -clock [lindex $clocks 0] -include_internal_latency -digits 3
  set report [sta::redirect_string_end]
  set totals {}
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from to]} {
      set section [expr {$from eq $to ? $from : ""}]
    } elseif {$section ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      dict set totals min $section $early
      dict set totals max $section $late
    }
  }
  foreach edge {rise fall} {
    if {![dict exists $totals min $edge]} {
      error "report_clock_latency gives no $edge -> $edge latency for $port_name:\n$report"
    }
  }
  set position [string first "pin(\"$port_name\")" $text]
  if {$position < 0} {
    error "$model has no pin $port_name"
  }
  foreach {bound edge} {min rise min fall max rise max fall} {
    set next [string first "pin(" $text [expr {$position + 4}]]
    set group [string first "timing_type : ${bound}_clock_tree_path;" $text $position]
    set group_end [string first "timing()" $text [expr {$group + 1}]]
    set pattern [format {cell_%s\(scalar\) \{\s*values\("([-0-9.e]+)"\)} $edge]
    if {$group < 0 || ($next > 0 && $group > $next) || ![regexp -indices -start $group $pattern $text -> value]
        || ($group_end > 0 && [lindex $value 0] > $group_end)} {
      error "$model: pin $port_name has no ${bound}_clock_tree_path cell_$edge"
    }
    set old [string range $text {*}$value]
    set text [string replace $text {*}$value [dict get $totals $bound $edge]]
    puts "handoff $level $corner: $port_name ${bound}_clock_tree_path $edge $old -> [dict get $totals $bound $edge] ps"
  }
}
set file [open $model w]
puts -nonewline $file $text
close $file

puts "handoff $level $corner: timing model and parasitics written to $out"
