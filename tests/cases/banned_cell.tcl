# A routed database with one cell swapped to its one-third-drive twin, for
# eco/count_banned.tcl to reject.
# usage: CASE_OUTPUT=SCRATCH.odb openroad -exit -no_init -db build/fulmar_shard/final.odb tests/cases/banned_cell.tcl
if {![info exists ::env(CASE_OUTPUT)] || [string match *build/fulmar_* $::env(CASE_OUTPUT)]} {
  error "banned_cell: CASE_OUTPUT must name a scratch file outside the levels' build folders"
}
set db [ord::get_db]
set names {}
foreach inst [[ord::get_db_block] getInsts] {
  lappend names [$inst getName]
}

# The first instance by name whose function has an xp33 cell of the same Vt
set swapped ""
foreach name [lsort $names] {
  set inst [[ord::get_db_block] findInst $name]
  set master [$inst getMaster]
  if {![regexp {^([A-Z0-9]+?)x[0-9p]+_ASAP7_75t_(L|R|SL)$} [$master getName] -> function vt]} continue
  set twin [$db findMaster ${function}xp33_ASAP7_75t_$vt]
  if {$twin eq "NULL" || [$twin getName] eq [$master getName]} continue
  $inst swapMaster $twin
  set swapped "$name [$master getName] -> [$twin getName]"
  break
}
if {$swapped eq ""} {
  error "banned_cell: no cell has an xp33 twin"
}
write_db $::env(CASE_OUTPUT)
puts "banned_cell: $swapped"
