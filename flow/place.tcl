# =============================================================================
# place.tcl
# Electrical repair, legalization and timing repair
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl

tical_load $::env(TICAL_IN_ODB)
tical_routing_layers
set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------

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

# Setup repair strings dozens of rebuffer cells on side branches of the
# accumulator paths and then fails on them. The chains are removed by name
# (an empty list would strip every buffer) and setup is repaired again
# without new buffers.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
      lappend chained [$inst getName]
    }
  }
}
puts "place: [llength $chained] chained rebuffer cells removed"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_slack_margin -max_utilization $max_utilization -skip_buffering
}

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
