# Figures of the hand-off notes (document "Fulmar-EM integration notes",
# section "Port budgets and their reference"), from a level's hand-off
# folder, in sessions that read as sign-off reads: the corner's libraries,
# the hand-off's parasitics, then the constraints with their driving cells.
#
#   WHAT=offsets: each clock's register nearest the mean at CORNER, and its
#   offset and that of the slow corner's reference register (the one that
#   the hand-off constraints keep) from the mean arrival at CORNER.
#   WHAT=slack SDC=file: the worst setup and hold slack at CORNER, overall,
#   from the inputs and to the outputs, under the constraints in SDC.
#
# LEVEL, DB, CORNER, OUT (the level's hand-off folder) and PARTITION_VIEWS
# (the partition's hand-off folder) as for scripts/handoff_views.tcl.
# Writes one line a figure, each starting with "figure".
set level $::env(LEVEL)
set corner $::env(CORNER)
set what $::env(WHAT)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set cell_libs [expr {[info exists ::env(KIT_LIBS)] ? $::env(KIT_LIBS) : "$platform/lib/NLDM"}]
if {$corner ni {slow typical fast}} {
  error "CORNER must be slow, typical or fast, not '$corner'"
}
if {$what ni {offsets slack}} {
  error "WHAT must be offsets or slack, not '$what'"
}

proc need {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

read_db [need $::env(DB)]
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$::env(DB) holds [$block getName], not $level"
}
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
set tag [dict get {slow SS fast FF typical TT} $corner]
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    read_liberty [need $cell_libs/asap7sc7p5t_$name]
  }
}
read_liberty [need $platform/lib/NLDM/fakeram_256x128.lib]
read_liberty [need $platform/lib/NLDM/fakeram7_256x32.lib]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
      read_liberty [need $::env(PARTITION_VIEWS)/[$master getName]_$corner.lib]
    }
  }
}
read_spef [need $out/${level}_$corner.spef]

if {$what eq "offsets"} {
  set ::clock_tree_built 1
  read_sdc [need constraints/$level.func.sdc]
  # the slow corner's reference registers, which the hand-off constraints keep
  set slow_references {}
  set file [open [need $out/${level}_slow.latency]]
  foreach {match clock pin} [regexp -all -inline -line {^(\S+) reference (\S+)$} [read $file]] {
    dict set slow_references $clock $pin
  }
  close $file
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.+)$} $key -> clock own
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [lindex [dict values $means] 0]
    if {![dict exists $slow_references $clock]} {
      error "${level}_slow.latency names no reference register for $clock"
    }
    set offsets {}
    foreach pin [list $own [dict get $slow_references $clock]] {
      set rising [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
      if {![dict exists $rising $clock]} {
        error "$pin: no rising $clock arrival"
      }
      lappend offsets [format %+.2f [expr {([lindex [dict values [dict get $rising $clock]] 0] - $mean) * 1e12}]]
    }
    puts [format "figure offsets %s %s %s mean %.1f own %s %s slow %s %s" $level $clock $corner [expr {$mean * 1e12}] \
      $own [lindex $offsets 0] [dict get $slow_references $clock] [lindex $offsets 1]]
  }
} else {
  set ::clock_tree_built 1
  read_sdc [need $::env(SDC)]
  proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
      return none
    }
    return [format %.3f [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
  }
  foreach kind {max min} label {setup hold} {
    puts "figure slack $level $::env(SDC) $corner $label all [worst $kind] inputs [worst $kind -from [all_inputs -no_clocks]] outputs [worst $kind -to [all_outputs]]"
  }
}
