# =============================================================================
# scan.tcl
# Scan flop replacement ahead of the power grid
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl

tical_load $::env(TICAL_IN_ODB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clock control
# -----------------------------------------------------------------------------

# The switch enables, the falling-edge synchronizers that release them and
# the falling-edge copy of the rate that selects them control the clock and
# stay out of the chains, as do the two flops that find the end of a shift. They are held dont_touch
# through the replacement only, because repair must still buffer the reset
# nets that reach them.
set control {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [$inst getName]
  if {[string match u_clocks.u_co*_switch.* $name] || [string match u_clocks.u_run_*_sync.* $name]
      || [string match u_clocks.rate_switch* $name] || [string match u_clocks.scan_seen_* $name]} {
    $inst setDoNotTouch 1
    lappend control $inst
  }
}
if {![llength $control]} { error "no clock switch enable flops found" }

# -----------------------------------------------------------------------------
# Replacement
# -----------------------------------------------------------------------------

# Runs before the grid: on IHP scan_replace crashes once the grid exists
scan_replace
foreach inst $control { $inst setDoNotTouch 0 }

# Every scan flop shifts on scan_en. Scan inputs are joined when the chains
# are stitched after global placement.
set scan_enable [$block findNet scan_en]
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} {
    if {![$master isBlock] && [lsearch -exact $control $inst] < 0} { incr plain_flops }
    continue
  }
  if {![string match sg13g2_sdf* [$master getName]]} continue
  $enable connect $scan_enable
  incr scan_flops
}
puts "scan: $scan_flops scan flops, [llength $control] clock control flops, $plain_flops other plain sequential cells"
if {$scan_flops == 0} { error "scan_replace left no scan flops" }

tical_save $::env(TICAL_OUT_ODB)
