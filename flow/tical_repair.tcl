# =============================================================================
# tical_repair.tcl
# Shared steps of the timing repair stages
# =============================================================================

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Setup repair strings dozens of rebuffer cells on side branches of the
# accumulator paths and then fails on them. The chains are removed by name
# (an empty list would strip every buffer) and setup is repaired again
# without new buffers.
proc tical_remove_rebuffer_chains {{parasitics -placement}} {
  global setup_slack_margin max_utilization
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
  puts "repair: [llength $chained] chained rebuffer cells removed"
  if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics $parasitics
    repair_timing -setup -setup_margin $setup_slack_margin -max_utilization $max_utilization -skip_buffering
  }
}
