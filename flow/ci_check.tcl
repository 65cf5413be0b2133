# =============================================================================
# ci_check.tcl
# Constraint, macro and supply checks after global placement
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl

set mode $::env(TICAL_MODE)
tical_read_libraries
read_db $::env(TICAL_IN_ODB)
set sdc $tical_root/sdc/tical_$mode.sdc
if {[info exists ::env(TICAL_SDC_FILE)]} { set sdc $::env(TICAL_SDC_FILE) }
read_sdc $sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures mode
  puts "ci: $mode: FAIL $message"
  incr failures
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  fail "check_setup reports clock or loop problems"
}

# Until the chains are stitched the scan data pins have no driver. They are
# the only unconstrained endpoints allowed, as in sign-off's early run.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoint_report [split [string trim [sta::redirect_string_end]] \n]
set unstitched 0
set bounded_heads 0
set unconstrained {}

# The first register of each chain takes scan_in, which the functional modes
# bound only by set_max_delay, as they hold scan_en low. Such a head has no
# clocked path and is counted apart, but only when scan_in reaches it.
proc scan_input_head {pin} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return 0 }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[string match scan_in* [get_full_name $port]]} { return 1 }
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { return 0 }
    set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $driver]]]
    if {![regexp {sg13g2_(buf|dlygate)} $cell]} { return 0 }
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
  return 0
}
foreach line [lrange $endpoint_report 1 end] {
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [get_property $pin lib_pin_name] eq "SCD" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
    incr unstitched
  } elseif {$pin ne "" && [get_property $pin lib_pin_name] eq "SCD" && [scan_input_head $pin]} {
    incr bounded_heads
  } else {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained]} {
  puts [join [lrange $unconstrained 0 19] \n]
  fail "[llength $unconstrained] unconstrained endpoints"
}
if {$unstitched} { puts "ci: $mode: note $unstitched scan data pins wait for chain stitching" }
if {$bounded_heads} { puts "ci: $mode: note $bounded_heads chain heads bounded from scan_in alone" }

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % round(0.005 * $dbu) || [$box yMin] % round(0.005 * $dbu)} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 10} { fail "[llength $macros] macros, not 10" }

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {$floating < 10} { puts "  [$inst getName]/[[$iterm getMTerm] getName]" }
      incr floating
    }
  }
}
if {$floating} { fail "$floating supply pins not on VDD or VSS" }

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid $net: $message"
  }
}

if {$failures} {
  puts "ci: $mode: $failures failures"
  exit 1
}
puts "ci: $mode: constraints, macros and supplies clean"
