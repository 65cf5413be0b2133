# =============================================================================
# plant_flipped_sram.tcl
# Flips one row M record SRAM for the floorplan check
# =============================================================================

# The copy keeps every other target, so check_floorplan must fail on the
# orientation of this SRAM alone.
read_db $::env(TICAL_IN_ODB)
set inst [[ord::get_db_block] findInst u_capture.u_record_0_0.u_sram]
set left   [[$inst getBBox] xMin]
set bottom [[$inst getBBox] yMin]
$inst setPlacementStatus PLACED
$inst setOrient R0

# Same outline as before, so only the orientation differs
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $left - [[$inst getBBox] xMin]}] [expr {$y + $bottom - [[$inst getBBox] yMin]}]
$inst setPlacementStatus FIRM
file mkdir [file dirname $::env(TICAL_OUT_ODB)]
write_db $::env(TICAL_OUT_ODB)
