# Flat timing of fulmar_em with its four partitions, one corner and one mode a session
# usage: FLAT_TOP=DIR FLAT_PARTITION=DIR FLAT_CORNER=SS FLAT_MODE=func FLAT_OUTPUT=DIR \
#   sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl
# DIR is a level's signoff output, with layout/final.v and parasitics/CORNER.spef.
set top_dir $::env(FLAT_TOP)
set partition_dir $::env(FLAT_PARTITION)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set output $::env(FLAT_OUTPUT)
set partitions {u_shard0 u_shard1 u_shard2 u_shard3}

proc need {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "flat_timing: missing input $path"
  }
  return $path
}

# A SPEF names its design in its header, which catches one level's file put in place of the other's.
proc spef_of {dir design corner} {
  set path [need $dir/parasitics/$corner.spef]
  set file [open $path]
  set header [read $file 4000]
  close $file
  if {![regexp {\*DESIGN\s+"([^"]*)"} $header -> name]} {
    error "flat_timing: $path has no *DESIGN line"
  }
  if {$name ne $design} {
    error "flat_timing: $path is the SPEF of $name, not of $design"
  }
  return $path
}

if {$corner ni {SS FF TT}} {
  error "flat_timing: unknown corner $corner"
}
if {$mode ni {func shift}} {
  error "flat_timing: unknown mode $mode"
}
set top_netlist [need $top_dir/layout/final.v]
set partition_netlist [need $partition_dir/layout/final.v]
set top_spef [spef_of $top_dir fulmar_em $corner]
set partition_spef [spef_of $partition_dir fulmar_shard $corner]
set sdc [need constraints/fulmar_em.$mode.sdc]
file mkdir $output

# libraries of this corner alone; the ECO build's cells come from the
# updated kit's copies (FLAT_LIBRARIES), its memories from the installed kit
set memory_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set library_dir [expr {[info exists ::env(FLAT_LIBRARIES)] ? $::env(FLAT_LIBRARIES) : $memory_dir}]
suppress_msg 1111 1212
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty [need $library_dir/asap7sc7p5t_$name]
  }
}

# The memories have a typical view only, which serves every corner.
read_liberty [need $memory_dir/fakeram_256x128.lib]
read_liberty [need $memory_dir/fakeram7_256x32.lib]

# netlists: the partition as a module, with no Liberty view of it
read_verilog $partition_netlist
read_verilog $top_netlist
link_design fulmar_em

# Taps, fill and decaps have no timing view and no signal pin, and stay black
# boxes. Any other cell without a view, a partition above all, means that a
# netlist is missing or stale.
foreach name $partitions {
  set cell [get_cells -quiet $name]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    error "flat_timing: $name is not linked to the partition's netlist"
  }
}
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne ""} continue
  if {[llength [get_pins -quiet -of_objects $cell]]} {
    lappend black_boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $black_boxes]} {
  error "flat_timing: [llength $black_boxes] cells have no timing view: [lrange $black_boxes 0 4]"
}

# A net or pin that a SPEF names and the netlist lacks means that the two come from different layouts.
proc read_parasitics {args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args} message]
  set messages [sta::redirect_string_end]
  if {$failed} {
    error "flat_timing: read_spef [join $args]: $message"
  }
  set warnings [regexp -all -line {^Warning} $messages]
  if {$warnings} {
    puts $messages
    error "flat_timing: $warnings warnings reading [lindex $args end] ([join $args])"
  }
}

# Parasitics: the top's first, then the partition's under each copy. Nets
# across the boundary are stitched from both files only in this order; the
# top's file read again afterwards replaces the stitched nets with its half.
read_parasitics $top_spef
foreach name $partitions {
  read_parasitics -path $name $partition_spef
}

# Constraints, with the tree built and clocks propagated. They come after the
# parasitics because the SDC picks its port reference registers by the
# clocks' mean arrival, which needs the wires.
# The port budgets count from the clock at the top's own registers, which
# is what the top's own sign-off uses, since there the partitions are timing
# views and hold no register. While the SDC picks its reference register,
# the partitions' registers are left out of its candidates.
set ::clock_tree_built 1
rename sta::all_registers sta::flat_all_registers
proc sta::all_registers {args} {
  return [lmap object [sta::flat_all_registers {*}$args] {
    if {[regexp {^u_shard\d/} [sta::get_full_name $object]]} continue
    set object
  }]
}
read_sdc $sdc
rename sta::all_registers {}
rename sta::flat_all_registers sta::all_registers
set_propagated_clock [all_clocks]

# Every driver that has a load must be annotated, and annotated to all its
# loads. The report also lists drivers with no load at all (tree dummy loads,
# unread memory outputs and ports), which have nothing to annotate.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set unannotated {}
set partial {}
set unloaded 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
    set found($section) $count
    continue
  }
  if {$section eq "none" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    set loads 0
    if {$pin ne "NULL"} {
      set edges [[lindex [$pin vertices] 0] out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          incr loads
        }
      }
      $edges finish
    }
    if {$loads} {
      lappend unannotated $name
    } else {
      incr unloaded
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    lappend partial $name
  }
}
if {![info exists found(none)] || ![info exists found(partial)]} {
  error "flat_timing: report_parasitic_annotation gave no counts"
}
if {$found(none) != [llength $unannotated] + $unloaded || $found(partial) != [llength $partial]} {
  error "flat_timing: could not read every driver listed by report_parasitic_annotation"
}
puts "parasitics: $unloaded unloaded drivers without parasitics, [llength $unannotated] loaded ones, [llength $partial] partly annotated"
if {[llength $unannotated] || [llength $partial]} {
  error "flat_timing: [llength $unannotated] drivers lack parasitics and [llength $partial] lack them at some loads,\
    first [lrange [concat $unannotated $partial] 0 4]"
}

# core_clk and cfg_clk share no period; set_max_delay bounds their crossings.
suppress_msg 1010

# Paths by where they start and end. A path ends inside a partition, starts
# there, or both; the rest are the top's own.
proc place_of {pin} {
  if {[regexp {^(u_shard\d)/} [get_full_name $pin] -> name]} {
    return $name
  }
  return top
}
set groups {top into out_of inside across}
set summary [open $output/summary.json w]
puts $summary "\{\n  \"mode\": \"$mode\",\n  \"corner\": \"$corner\","
set paths_report $output/paths.rpt
file delete $paths_report
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]

  # worst path for each endpoint, counted once over the path groups
  set worst [dict create]
  foreach end $ends {
    set endpoint [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} continue
    set start [[[$end path] start_path] pin]
    set from [place_of $start]
    set to [place_of [$end pin]]
    if {$from eq "top" && $to eq "top"} {
      set group top
    } elseif {$from eq "top"} {
      set group into
    } elseif {$to eq "top"} {
      set group out_of
    } elseif {$from eq $to} {
      set group inside
    } else {
      set group across
    }
    dict set worst $endpoint [list $slack $group [get_full_name $start]]
  }
  foreach group $groups {
    set endpoint_count($group) 0
    set failing($group) 0
    set negative($group) 0.0
    set least($group) ""
  }
  dict for {endpoint record} $worst {
    lassign $record slack group start
    incr endpoint_count($group)
    if {$slack < 0} {
      incr failing($group)
      set negative($group) [expr {$negative($group) + $slack}]
    }
    if {$least($group) eq "" || $slack < [lindex $least($group) 0]} {
      set least($group) [list $slack $start $endpoint]
    }
  }

  puts [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, %d endpoints" $mode $corner $check $wns $tns [dict size $worst]]
  puts [format "  %-7s %9s %9s %12s  %s" group endpoints failing "worst (ps)" "worst path"]
  puts $summary "  \"$check\": \{"
  puts $summary [format "    \"wns_ns\": %s,\n    \"tns_ns\": %s,\n    \"endpoints\": %d,\n    \"groups\": \{" \
    [expr {[dict size $worst] ? $wns / 1000.0 : "null"}] [expr {$tns / 1000.0}] [dict size $worst]]
  set entries {}
  foreach group $groups {
    if {$least($group) eq ""} {
      puts [format "  %-7s %9d %9d %12s" $group 0 0 -]
      lappend entries "      \"$group\": \{\"endpoints\": 0, \"failing\": 0, \"wns_ns\": null, \"tns_ns\": 0.0\}"
      continue
    }
    lassign $least($group) slack start endpoint
    puts [format "  %-7s %9d %9d %12.1f  %s -> %s" $group $endpoint_count($group) $failing($group) $slack $start $endpoint]
    lappend entries [format "      \"%s\": \{\"endpoints\": %d, \"failing\": %d, \"wns_ns\": %s, \"tns_ns\": %s, \"from\": \"%s\", \"to\": \"%s\"\}" \
      $group $endpoint_count($group) $failing($group) [expr {$slack / 1000.0}] [expr {$negative($group) / 1000.0}] \
      [string map {\\ \\\\ \" \\\"} $start] [string map {\\ \\\\ \" \\\"} $endpoint]]

    # the worst path of the group in full
    set endpoint_pin [sta::find_pin $endpoint]
    set start_pin [sta::find_pin $start]
    report_checks -path_delay $side -through $start_pin -to $endpoint_pin -format full_clock_expanded \
      -fields {cap slew input_pins} -digits 1 >> $paths_report
  }
  puts $summary "[join $entries ,\n]\n    \}\n  \},"
}

# the registers that the SDC took as each clock's mean arrival
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  lappend references "    \"$clock\": \"[string map {\\ \\\\ \" \\\"} $pin]\""
}
puts $summary "  \"reference_pins\": \{\n[join $references ,\n]\n  \},"
puts $summary "  \"unloaded_drivers_without_parasitics\": $unloaded\n\}"
close $summary
puts "flat_timing: $mode $corner written to $output"
