# =============================================================================
# reserve_report.tcl
# Slack left for a metal-only change, one mode and corner
# =============================================================================

# A metal-only change can neither resize a cell nor add a hold buffer, so the
# slack on the paths that a change near the register block or the east
# outputs would load is reported for every mode and corner.

source $::env(TICAL_ROOT)/flow/tical_corners.tcl
set_thread_count $::env(TICAL_THREADS)

set mode   $::env(RESERVE_MODE)
set corner $::env(RESERVE_CORNER)
set ::clock_tree_built 1
tical_load_corners $::env(RESERVE_ODB) $mode [list $corner]
read_spef $::env(RESERVE_SPEF)

proc fail {message} {
  puts "reserve: FAIL $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Path groups
# -----------------------------------------------------------------------------

# Each group names its paths by endpoint or by a pin that they pass. A group
# that finds no pin fails, so that a renamed register is not read as slack.
set read_bits {}
foreach cell [get_cells -quiet u_regs.u_core_rdata.q*] {
  if {![regexp {^u_regs\.u_core_rdata\.q\[(8|9|10|11)\]} [get_full_name $cell]]} continue
  lappend read_bits [get_pins -of_objects $cell -filter "name == D"]
}
if {[llength $read_bits] != 4} { fail "found [llength $read_bits] read data registers of bits 11:8, not 4" }
set register_block [get_pins -quiet u_regs.*/D]
set east_registers [get_pins -quiet u_correct.cor_*/Q]
set east_outputs   [get_ports -quiet {cor_data[*] cor_ovr[*] cor_valid}]

set groups [list \
  "read data bits 11:8"      -to      $read_bits \
  "register block"           -to      $register_block \
  "from east output registers" -through $east_registers \
  "east outputs"             -to      $east_outputs]

foreach {label option pins} $groups {
  if {![llength $pins]} { fail "$label: no pins" }
  foreach {delay name} {max setup min hold} {
    set path_ends [find_timing_paths $option $pins -path_delay $delay -group_path_count 1 -sort_by_slack]

    # In shift the output ports are held low by scan_en, so no path reaches
    # them. That is printed as such, never as slack.
    if {![llength $path_ends]} {
      puts [format "reserve: %-7s %-5s %-5s %-28s %8s  %s" $mode $corner $name $label none "no timed path"]
      continue
    }
    set worst [lindex $path_ends 0]
    puts [format "reserve: %-7s %-5s %-5s %-28s %8.3f  %s" $mode $corner $name $label \
      [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
  }
}
