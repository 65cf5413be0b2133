# =============================================================================
# spare_map.tcl
# Map of the spare groups over the core
# =============================================================================

read_db $::env(TICAL_IN_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# One character for each 40 x 40 um square: # a macro, a letter or digit for
# the group whose cells lie in it, and a dot for standard cells
set step 40.0
set core [$block getCoreArea]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / $dbu / $step))}]
set rows    [expr {int(ceil(([$core yMax] - [$core yMin]) / $dbu / $step))}]
for {set row 0} {$row < $rows} {incr row} {
  set line($row) [string repeat . $columns]
}

proc mark {x y symbol} {
  global core dbu step columns rows line
  set column [expr {int(($x - [$core xMin]) / $dbu / $step)}]
  set row    [expr {int(($y - [$core yMin]) / $dbu / $step)}]
  if {$column < 0 || $column >= $columns || $row < 0 || $row >= $rows} return
  set line($row) [string replace $line($row) $column $column $symbol]
}

# Macros
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {set y [expr {$y + $step * $dbu}]} {
    for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {$x + $step * $dbu}]} {
      mark [expr {$x + $step * $dbu / 2}] [expr {$y + $step * $dbu / 2}] #
    }
  }
}

# Groups, numbered 0 to 9, then A to Z and a to z
set symbols 0123456789ABCDEFGHIJKLMNOPQRSTUVWXYZabcdefghijklmnopqrstuvwxyz
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} continue
  set group [scan $group %d]
  lassign [$inst getLocation] x y
  mark $x $y [string index $symbols $group]
  dict lappend groups $group [list $x $y]
}
if {![dict size $groups]} { error "spare_map: no spare cells in $::env(TICAL_IN_ODB)" }

puts "spare_map: [dict size $groups] groups, north at the top, [format %.0f $step] um a character"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  puts "spare_map: $line($row)"
}
foreach group [lsort -integer [dict keys $groups]] {
  set xs [lmap point [dict get $groups $group] {lindex $point 0}]
  set ys [lmap point [dict get $groups $group] {lindex $point 1}]
  puts [format "spare_map: group %-2s g%02d  x %7.1f  y %7.1f  %2d cells" [string index $symbols $group] $group \
    [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] \
    [llength $xs]]
}
