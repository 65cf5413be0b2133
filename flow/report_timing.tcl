# =============================================================================
# report_timing.tcl
# Placed timing of one mode at one corner
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl

set mode   $::env(TICAL_MODE)
set corner $::env(TICAL_CORNER)
tical_load $::env(TICAL_IN_ODB) $mode [list $corner]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "summary: %-6s %-4s setup_wns %8.3f setup_tns %10.3f hold_wns %8.3f hold_tns %10.3f" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

# -----------------------------------------------------------------------------
# Worst setup paths with their logic depth
# -----------------------------------------------------------------------------

puts [format "%-8s %5s %-10s %-60s %s" slack depth unit startpoint endpoint]
set path_ends [find_timing_paths -path_delay max -group_path_count 30 -sort_by_slack]
foreach path_end [lrange $path_ends 0 29] {
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    if {[regexp {^(sg13g2_s?df|sg13g2_dl|RM_IHPSG13)} [get_property $cell ref_name]]} continue
    incr depth
  }
  if {[catch {
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
  } message]} {
    puts "path with depth $depth not named: $message"
    continue
  }
  set unit top
  regexp {^(u_[a-z]+)\.} $end -> unit
  puts [format "%8.3f %5d %-10s %-60s %s" [get_property $path_end slack] $depth $unit $start $end]
}

report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -digits 3
