# =============================================================================
# pdn.tcl
# Core and SRAM power grid
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl

tical_load $::env(TICAL_IN_ODB)
set block [ord::get_db_block]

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
# The rails reach TopMetal1 through via stacks. Core Metal5 stripes between
# them stop pdngen (PDN-0179, every row between two stripes is an unrepaired
# channel), so Metal5 carries supply only over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_tm1_width \
  -pitch $stripe_tm1_pitch -offset $stripe_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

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
