# Updated ASAP7 kit for the late kit update, built as a copy of the installed kit
# usage: [KIT_UPDATE=build/kit_update] tclsh eco/make_kit.tcl

proc fail {message} {
  puts stderr "make_kit: $message"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    fail "missing kit file $path"
  }
  set channel [open $path rb]
  set data [read $channel]
  close $channel
  if {[string match *.gz $path]} {
    set data [zlib gunzip $data]
  }
  return [encoding convertfrom iso8859-1 $data]
}

# Each file is written under a temporary name and then renamed, so a failed
# run never leaves a half-written file behind. The gzip header carries no
# date, so a rebuild gives the same bytes.
proc write_text {path text} {
  set data [encoding convertto iso8859-1 $text]
  if {[string match *.gz $path]} {
    set data [zlib gzip $data]
  }
  set channel [open $path.part wb]
  puts -nonewline $channel $data
  close $channel
  file rename -force $path.part $path
}

# paths
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set kit [file normalize $::env(FLOW_HOME)/platforms/asap7]
set out build/kit_update
if {[info exists ::env(KIT_UPDATE)] && $::env(KIT_UPDATE) ne ""} {
  set out $::env(KIT_UPDATE)
}
set place [file normalize $out]
if {[string first $kit/ $place/] == 0 || [string first [file normalize $::env(FLOW_HOME)]/ $place/] == 0} {
  fail "the copy $out would lie inside the installed kit"
}
file mkdir $out/lib/NLDM
set summary {}

# banned masters, from the cell LEFs
# Every one-third-drive cell in the three Vt flavours, and the SLVT clock gates.
set banned {}
foreach {vt pattern} {R *xp33* L *xp33* SL *xp33* SL ICG*} {
  set text [read_text $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  set found 0
  foreach {line name} [regexp -all -inline -line {^MACRO\s+(\S+)\s*$} $text] {
    if {[string match $pattern $name] && [string match *_ASAP7_75t_$vt $name]} {
      lappend banned $name
      incr found
    }
  }
  if {$found == 0} {
    fail "no $pattern master in the $vt cell LEF"
  }
  lappend summary [format "banned %-6s %-3s %3d masters" $pattern $vt $found]
}
set banned [lsort -unique $banned]

# Liberty copies with the banned cells marked dont_use
# These are the files that the flow reads (libraries.tcl at SS and FF,
# views.tcl at each corner) and that sign-off reads for SS, TT and FF. The
# copy holds the whole set, so a reader swaps the folder and keeps its names.
set families {AO_{vt}_{corner}_nldm_211120.lib.gz INVBUF_{vt}_{corner}_nldm_220122.lib.gz
  OA_{vt}_{corner}_nldm_211120.lib.gz SEQ_{vt}_{corner}_nldm_220123.lib SIMPLE_{vt}_{corner}_nldm_211120.lib.gz}
set marked [dict create]
foreach corner {SS TT FF} {
  foreach vt {RVT LVT SLVT} {
    set suffix [dict get {RVT R LVT L SLVT SL} $vt]
    set names {}
    foreach name $banned {
      if {[string match *_ASAP7_75t_$suffix $name]} {
        lappend names $name
      }
    }
    foreach family $families {
      set file asap7sc7p5t_[string map [list {{vt}} $vt {{corner}} $corner] $family]
      set text [read_text $kit/lib/NLDM/$file]
      if {[regexp {\mdont_use\M} $text]} {
        fail "$file already carries a dont_use attribute"
      }
      if {![regexp -line "^library\\s*\\(\\s*\"?asap7sc7p5t_" $text]} {
        fail "$file holds no ASAP7 library group"
      }

      set cell_line [format {^([ \t]*cell[ \t]*\([ \t]*"?(%s)"?[ \t]*\)[ \t]*\{)[ \t]*$} [join $names |]]
      set hits {}
      foreach {line head name} [regexp -all -inline -line $cell_line $text] {
        lappend hits $name
        dict incr marked $name
      }
      set count [regsub -all -line $cell_line $text "\\1\n    dont_use : true;" text]
      if {$count != [llength $hits]} {
        fail "$file: $count cell groups changed, [llength $hits] expected"
      }
      write_text $out/lib/NLDM/$file $text
      lappend summary [format "liberty %-44s %3d cells dont_use" $file $count]
    }
  }
}

# Each banned master must sit in exactly one file of each corner.
foreach name $banned {
  if {![dict exists $marked $name] || [dict get $marked $name] != 3} {
    fail "$name is marked in [expr {[dict exists $marked $name] ? [dict get $marked $name] : 0}] Liberty files, not 3"
  }
}

# banned list for the flow, one master a line
write_text $out/dont_use.txt "[join $banned \n]\n"

# layer RC for the flow's estimates
# Every stage sources setRC.tcl before its parasitics estimate (open.tcl,
# check_setup.tcl, views.tcl), and set_wire_rc -layer M3 or M5 then takes
# those layers' figures. The two averaged set_wire_rc lines are raised too,
# since every signal and clock wire of both levels runs on M1 to M7.
set capacitance_scale 1.12
set raised {}
set lines {}
foreach line [split [read_text $kit/setRC.tcl] \n] {
  if {[regexp {^(set_layer_rc\s+-layer\s+(M[1-7])\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)\s*$} $line -> head layer value]} {
    if {$layer in $raised} {
      fail "setRC.tcl sets $layer twice"
    }
    lappend raised $layer
    set line $head[format %.5E [expr {$value * $capacitance_scale}]]
    lappend summary [format "setRC   %-7s capacitance %s -> %s" $layer $value [lindex $line end]]
  } elseif {[regexp {^(set_wire_rc\s+(-signal|-clock)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)\s*$} $line -> head kind value]} {
    lappend raised $kind
    set line $head[format %.5E [expr {$value * $capacitance_scale}]]
    lappend summary [format "setRC   %-7s capacitance %s -> %s" $kind $value [lindex $line end]]
  } elseif {[regexp {^set_layer_rc\s+-layer\s+M[1-7]\M} $line]} {
    fail "setRC.tcl line of an unknown form: $line"
  }
  lappend lines $line
}
foreach item {M1 M2 M3 M4 M5 M6 M7 -signal -clock} {
  if {$item ni $raised} {
    fail "setRC.tcl has no capacitance for $item"
  }
}
write_text $out/setRC.tcl [join $lines \n]

# extraction rules
# OpenRCX reads these in the flow's finish, eco and views stages, and sign-off
# extracts all three ASAP7 corners with this one file. A table row holds
# distance, coupling, fringe and resistance. In a RESOVER table the first two
# columns are distances and the third repeats one of them, so those tables
# hold no capacitance and stay as they are.
set rules [split [read_text $kit/rcx_patterns.rules] \n]
if {[lindex $rules 0] ne "Extraction Rules for OpenRCX"} {
  fail "rcx_patterns.rules opens with an unknown line: [lindex $rules 0]"
}
set metal 0
set table ""
set in_dist 0
set rows_left 0
set models 0
set scaled [dict create]
set kept [dict create]
set lines {}
set number {[-+]?(?:[0-9]+\.?[0-9]*|\.[0-9]+)(?:[eE][-+]?[0-9]+)?}
set line_number 0
foreach line $rules {
  incr line_number
  set words [regexp -all -inline {\S+} $line]
  if {$in_dist} {
    if {$line eq "END DIST"} {
      if {$rows_left != 0} {
        fail "rcx_patterns.rules line $line_number: table ends $rows_left rows short"
      }
      set in_dist 0
    } elseif {[llength $words] == 4 && [regexp "^$number $number $number $number\$" [join $words]]} {
      incr rows_left -1
      lassign $words distance coupling fringe resistance
      if {$table ne "RESOVER" && $metal >= 1 && $metal <= 7} {
        set line [format "%s %g %g %s" $distance [expr {$coupling * $capacitance_scale}] \
          [expr {$fringe * $capacitance_scale}] $resistance]
        dict incr scaled $metal
      } else {
        dict incr kept $metal
      }
    } else {
      fail "rcx_patterns.rules line $line_number: unexpected table row: $line"
    }
  } elseif {[regexp {^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)(?: \d+)?(?: UNDER \d+)?$} $line -> metal table]} {
    if {$table eq "OVER" && [lindex $words 4] eq "UNDER"} {
      set table OVERUNDER
    }
  } elseif {[regexp {^DIST count (\d+) width \S+$} $line -> rows_left]} {
    set in_dist 1
  } elseif {[regexp {^DensityModel \d+$} $line]} {
    incr models
  } elseif {$line eq "" || [regexp {^(Extraction Rules for OpenRCX|DIAGMODEL ON|LayerCount 10|DensityRate .*|WIDTH Table \d+ entries:.*|END DensityModel \d+)$} $line]} {
  } else {
    fail "rcx_patterns.rules line $line_number: unknown line: $line"
  }
  lappend lines $line
}
if {$in_dist || $models == 0} {
  fail "rcx_patterns.rules ends inside a table or holds no density model"
}
foreach metal {1 2 3 4 5 6 7} {
  if {![dict exists $scaled $metal]} {
    fail "rcx_patterns.rules has no capacitance table for metal $metal"
  }
  lappend summary [format "rules   metal %d  %4d rows raised" $metal [dict get $scaled $metal]]
}
foreach metal {8 9} {
  if {![dict exists $kept $metal]} {
    fail "rcx_patterns.rules has no table for metal $metal"
  }
  lappend summary [format "rules   metal %d  %4d rows kept" $metal [dict get $kept $metal]]
}
write_text $out/rcx_patterns.rules [join $lines \n]

# summary
lappend summary "banned total [llength $banned] masters in $out/dont_use.txt"
write_text $out/summary.txt "[join $summary \n]\n"
puts [join $summary \n]
