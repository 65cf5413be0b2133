# =============================================================================
# place.tcl
# Electrical repair, legalization and timing repair
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl
source $::env(TICAL_ROOT)/flow/tical_repair.tcl

tical_load $::env(TICAL_IN_ODB)
tical_routing_layers
set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------

# Every switching port gets its own buffer, so that no port meets logic
buffer_ports -inputs -outputs -max_utilization $max_utilization

# Every switching SRAM input gets a buffer at its pin, and every used A_DOUT
# a single buffer that drives its loads. A long wire at a macro pin broke the
# macros' slew and load limits once routed.
set block [ord::get_db_block]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin_name [[$iterm getMTerm] getName]
    if {[string match *CLK $pin_name]} continue
    set loads {}
    set tied 0
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
      if {[$other isInputSignal]} { lappend loads [list [$other getInst] [[$other getMTerm] getName]] }
    }
    if {$tied} continue
    lassign [$iterm getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {[$iterm isInputSignal]} {
      insert_buffer -buffer_cell $sram_pin_buffer -load_pins [sta::find_pin [$inst getName]/$pin_name] \
        -location $location -buffer_name sram_in -net_name sram_in_net
    } elseif {[$iterm isOutputSignal] && [llength $loads]} {
      set pins {}
      foreach load $loads {
        lassign $load load_inst load_pin
        lappend pins [sta::find_pin [$load_inst getName]/$load_pin]
      }
      set net_option [expr {[llength $pins] > 1 ? [list -net [get_full_name [get_nets -of_objects [lindex $pins 0]]]] : {}}]
      insert_buffer -buffer_cell $sram_pin_buffer {*}$net_option \
        -load_pins $pins -location $location -buffer_name sram_out -net_name sram_out_net
    } else {
      continue
    }
    incr sram_buffers
  }
}
puts "place: $sram_buffers SRAM pin buffers"
estimate_parasitics -placement
repair_design -max_utilization $max_utilization

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

detailed_placement
optimize_mirroring

# -----------------------------------------------------------------------------
# Timing repair, slow and fast corners together
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_slack_margin -max_utilization $max_utilization

tical_remove_rebuffer_chains

repair_timing -hold -hold_margin $hold_slack_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

# Repair buffers join the supplies by the grid stage's rules
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

tical_save $::env(TICAL_OUT_ODB)
