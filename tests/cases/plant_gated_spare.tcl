# =============================================================================
# plant_gated_spare.tcl
# Spare register moved behind a clock gate
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl
source $::env(TICAL_ROOT)/flow/spares_check.tcl

tical_load $::env(TICAL_IN_ODB)
set block [ord::get_db_block]

set spare [$block findInst spare_g00_reg_0]
if {$spare eq "NULL"} { error "plant: no spare_g00_reg_0" }
set gated ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    break
  }
}
if {$gated eq "" || $gated eq "NULL"} { error "plant: no clock gate output" }
[$spare findITerm CLK] connect $gated
puts "plant: spare_g00_reg_0 clocked from [$gated getName]"

spares_check_clocks
