# One routed net's capacitance with the installed kit and with the updated kit
# usage: CAPACITANCE_DB=COPY.odb [CAPACITANCE_NET=NAME] [KIT_UPDATE=build/kit_update] \
#   openroad -exit -no_init -threads 4 eco/show_capacitance.tcl
# The database is only read; give it a scratch copy of a signed-off database.
set kit $::env(FLOW_HOME)/platforms/asap7
set update build/kit_update
if {[info exists ::env(KIT_UPDATE)] && $::env(KIT_UPDATE) ne ""} {
  set update $::env(KIT_UPDATE)
}
set net_name {bank_rdata[188]}
if {[info exists ::env(CAPACITANCE_NET)] && $::env(CAPACITANCE_NET) ne ""} {
  set net_name $::env(CAPACITANCE_NET)
}
foreach file [list $::env(CAPACITANCE_DB) $kit/rcx_patterns.rules $kit/setRC.tcl $update/rcx_patterns.rules $update/setRC.tcl] {
  if {![file readable $file]} {
    error "show_capacitance: missing file $file"
  }
}

# libraries at SS, for the estimate's pin loads
source $kit/liberty_suppressions.tcl
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
      OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $update/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_liberty $kit/lib/NLDM/fakeram7_256x32.lib
read_db $::env(CAPACITANCE_DB)
set block [ord::get_db_block]
set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "show_capacitance: no routed net $net_name in [$block getName]"
}

# routed length by layer
# Decoder codes: 0 to 3 start a path on a layer, 6 and 7 are vias, 4 and 5 points, 12 the end.
set lengths [dict create]
set decoder [odb::dbWireDecoder]
$decoder begin [$net getWire]
set last ""
while {[set code [$decoder next]] != 12} {
  if {$code in {0 1 2 3 6 7}} {
    set layer [[$decoder getLayer] getName]
    set last ""
  } elseif {$code in {4 5}} {
    set point [$decoder getPoint]
    if {$last ne ""} {
      dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
    }
    set last $point
  }
}
set micron [$block getDbUnitsPerMicron]
set total_length 0
set lower_length 0
set by_layer {}
foreach layer [lsort -dictionary [dict keys $lengths]] {
  set length [expr {[dict get $lengths $layer] / double($micron)}]
  set total_length [expr {$total_length + $length}]
  if {[regexp {^M[1-7]$} $layer]} {
    set lower_length [expr {$lower_length + $length}]
  }
  lappend by_layer [format "%s %.1f" $layer $length]
}
puts [format "net %s: %.1f um routed (%s), %.0f%% of it on M1 to M7" $net_name $total_length [join $by_layer ", "] \
  [expr {100.0 * $lower_length / $total_length}]]

# extraction with each rules file
# A second extraction in the session replaces the first one's figures.
define_process_corner -ext_model_index 0 X
set figures {}
foreach {kit_name rules} [list installed $kit/rcx_patterns.rules updated $update/rcx_patterns.rules] {
  extract_parasitics -ext_model_file $rules
  set ground [$net getTotalCapacitance]
  set coupling [$net getTotalCouplingCap]
  set design 0.0
  foreach other [$block getNets] {
    if {[$other getSigType] in {SIGNAL CLOCK} && [$other getWire] ne "NULL"} {
      set design [expr {$design + [$other getTotalCapacitance] + [$other getTotalCouplingCap]}]
    }
  }
  lappend figures [list $kit_name $rules $ground $coupling [expr {$ground + $coupling}] $design]
}
lassign [lindex $figures 0] - - - - before design_before
foreach row $figures {
  lassign $row kit_name rules ground coupling total design
  puts [format "extracted, %-9s rules %s: ground %.3f fF, coupling %.3f fF, total %.3f fF (%+.2f%%); every routed net %.1f pF (%+.2f%%)" \
    $kit_name $rules $ground $coupling $total [expr {100.0 * ($total / $before - 1)}] \
    [expr {$design / 1000.0}] [expr {100.0 * ($design / $design_before - 1)}]]
}

# placement estimate with each layer RC setting, as the flow's stages take it
set before ""
foreach {kit_name settings} [list installed $kit/setRC.tcl updated $update/setRC.tcl] {
  source $settings
  set_wire_rc -signal -layer M3
  estimate_parasitics -placement
  sta::with_output_to_variable report [list report_net -digits 4 $net_name]
  if {![regexp {Wire capacitance: (?:[-0-9.e]+-)?([0-9.e]+)\s} $report -> wire]} {
    error "show_capacitance: report_net gave no wire capacitance for $net_name"
  }
  if {$before eq ""} {
    set before $wire
  }
  puts [format "estimated, %-9s setRC.tcl (M3 wire RC): wire %.3f fF (%+.2f%%)" $kit_name $wire [expr {100.0 * ($wire / $before - 1)}]]
}
