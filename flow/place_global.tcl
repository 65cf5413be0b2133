# =============================================================================
# place_global.tcl
# Global placement and the scan stitching hook
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl

tical_load $::env(TICAL_IN_ODB)
tical_routing_layers
set_dont_use $dont_use_cells

global_placement -density $place_density -timing_driven -routability_driven

# -----------------------------------------------------------------------------
# Output registers
# -----------------------------------------------------------------------------

# The overrange flags in the register block load cor_ovr too, and the placer
# drew two of its registers about 1 mm west of their ports. Every register
# that drives a cor_* port, with the scan_en gate behind it, is moved beside
# its port, where the output subtree of the clock reaches them. Detailed
# placement legalizes them with the rest.
source $::env(TICAL_ROOT)/flow/tical_repair.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set east [[$block getCoreArea] xMax]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match cor_* [$bterm getName]]} continue
  lassign [$bterm getFirstPinLocation] found port_x port_y
  set gate [[[$bterm getNet] getFirstOutput] getInst]
  set cells [list $gate]
  foreach input [expr {[$gate findITerm CLK] eq "NULL" ? [$gate getITerms] : {}}] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] findITerm CLK] ne "NULL"} { lappend cells [$driver getInst] }
  }
  set x [expr {$east - int($output_register_inset * $dbu)}]
  foreach cell $cells {
    set width [[$cell getMaster] getWidth]
    set x [expr {$x - $width}]
    $cell setLocation $x [expr {$port_y - [[$cell getMaster] getHeight] / 2}]
    incr moved
  }
}
set output_registers [tical_output_registers]
puts "place: $moved cells moved beside the cor_* ports, [llength $output_registers] output registers"

# Chains are stitched by location once cells have their places
if {[info exists ::env(TICAL_SCAN_STITCH_TCL)] && $::env(TICAL_SCAN_STITCH_TCL) ne ""} {
  source $::env(TICAL_SCAN_STITCH_TCL)
}

# Repair buffers join the supplies by the grid stage's rules
global_connect

tical_save $::env(TICAL_OUT_ODB)
