# =============================================================================
# blocked_spares.tcl
# Spare cells under a trial route's violations
# =============================================================================

# A spare whose pin lies under base wiring on Metal2 cannot be reached by a
# change that holds that wiring. The change stage's router names such pins
# as shorts and spacing faults beside the spare, and every spare cell that
# a violation box touches is listed, so that the patch is made again
# without it.

read_db $::env(CHANGE_IN_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set channel [open $::env(CHANGE_DRC_RPT)]
set boxes {}
foreach line [split [read $channel] \n] {
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
}
close $channel
if {![llength $boxes]} { error "blocked_spares: no violation boxes in $::env(CHANGE_DRC_RPT)" }

set blocked {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set found 0
  foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] < $x0 * $dbu || [$cell xMin] > $x1 * $dbu} continue
    if {[$cell yMax] < $y0 * $dbu || [$cell yMin] > $y1 * $dbu} continue
    if {[lsearch -exact $blocked [$inst getName]] < 0} { lappend blocked [$inst getName] }
    set found 1
  }
  if {!$found} { puts "blocked_spares: violation at ($x0, $y0) touches no spare cell" }
}
set channel [open $::env(CHANGE_BLOCKED_TXT) w]
puts $channel "# Spare cells that a trial route of the change could not reach under the base's wiring,"
puts $channel "# listed by eco/blocked_spares.tcl from [file tail $::env(CHANGE_DRC_RPT)]"
foreach name [lsort $blocked] { puts $channel $name }
close $channel
puts "blocked_spares: [llength $blocked] spare cells under [llength $boxes] violations"
