# =============================================================================
# pdn.tcl
# Core and SRAM power grid
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl

tical_load $::env(TICAL_IN_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Core Metal5 stripes
# -----------------------------------------------------------------------------

# Pitch and offset are counted in rows. The VSS stripe starts two rows up and
# the VDD stripe follows half a pitch (seven rows) later, so each stripe lies
# on a follow-pin rail of its own net. Any other count leaves a rail without
# a connection, and pdngen stops with PDN-0179.
set stripe_m5_width         1.20
set stripe_m5_pitch_rows    14
set stripe_m5_offset_rows   2
set stripe_m5_cut_pitch     10.08

set row_height       [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set stripe_m5_pitch  [expr {$stripe_m5_pitch_rows * $row_height}]
set stripe_m5_offset [expr {$stripe_m5_offset_rows * $row_height}]

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# TopMetal1 stripes are the block's supply pins. TopMetal2 belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $stripe_m5_width \
  -pitch $stripe_m5_pitch -offset $stripe_m5_offset -starts_with GROUND
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_tm1_width \
  -pitch $stripe_tm1_pitch -offset $stripe_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# pdngen leaves out the Metal1 to TopMetal1 stack wherever a Metal5 stripe
# lies over the rail (failed via report: Obstructed, Metal1 -> TopMetal1), so
# the rail under each stripe is joined to it directly. Without the split the
# join is one via array along the whole rail, and its Metal2 to Metal4 bars
# would close the core to vertical routing. The stripes stay narrower than
# 1.4 um, from which Metal5 asks for two cuts per via.
add_pdn_connect -grid core -layers {Metal1 Metal5} -split_cuts [list \
  Metal2 $stripe_m5_cut_pitch Metal3 $stripe_m5_cut_pitch \
  Metal4 $stripe_m5_cut_pitch Metal5 $stripe_m5_cut_pitch]

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# The SRAM supplies are upright Metal4 pins, which the core grid never
# reaches. The halo stops the Metal1 rails short of the SRAMs, whose own
# Metal1 reaches their edge; rails up to the edge broke Metal1 spacing there
# and shorted into the macros. Metal5 stripes cross them and join the TopMetal1 stripes above.
define_pdn_grid -name sram -macro -cells [list $record_master $table_master] \
  -voltage_domains CORE -halo [lrepeat 4 $rail_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $macro_m5_width \
  -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend floating [$inst getName]/[[$iterm getMTerm] getName] }
  }
}
if {[llength $floating]} { error "supply pins left unconnected: [lrange $floating 0 9]" }

tical_save $::env(TICAL_OUT_ODB)
