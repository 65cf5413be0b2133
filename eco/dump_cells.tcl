# =============================================================================
# dump_cells.tcl
# Cell positions, spare cells and netlist of a database
# =============================================================================

read_db $::env(CHANGE_IN_ODB)

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]

proc cell_line {inst micron} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  return [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] $x $y]
}

# -----------------------------------------------------------------------------
# Every cell
# -----------------------------------------------------------------------------

set cells [open $::env(CHANGE_CELLS_TSV) w]
puts $cells [format "# core\t%.3f\t%.3f\t%.3f\t%.3f" \
  [expr {[$core xMin] / $micron}] [expr {[$core yMin] / $micron}] \
  [expr {[$core xMax] / $micron}] [expr {[$core yMax] / $micron}]]
set spare_lines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  set line [cell_line $inst $micron]
  puts $cells $line
  if {[string match spare_g* [$inst getName]]} { lappend spare_lines $line }
}
close $cells

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

set spares [open $::env(CHANGE_SPARES_TSV) w]
foreach line [lsort $spare_lines] { puts $spares $line }
close $spares
puts "dump_cells: [llength $spare_lines] spare cells"

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# Written as the finish stage writes it, so that the spare diodes stay in
write_verilog -remove_cells {sg13g2_fill_*} $::env(CHANGE_OUT_V)
