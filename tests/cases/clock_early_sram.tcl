# =============================================================================
# clock_early_sram.tcl
# SRAM clock pin moved to the top of its tree
# =============================================================================

set sram_pin $::env(CLOCK_FAULT_PIN)

read_db $::env(TICAL_IN_ODB)
set block [ord::get_db_block]

# SRAM clock pin, named as the timer prints it. The database keeps bus
# brackets escaped in instance names.
set divider   [string last / $sram_pin]
set inst_name [string range $sram_pin 0 [expr {$divider - 1}]]
set term_name [string range $sram_pin [expr {$divider + 1}] end]
set inst [$block findInst $inst_name]
if {$inst eq "NULL"} {
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
}
if {$inst eq "NULL"} {
  puts "plant: no instance $inst_name"
  exit 1
}
if {![[$inst getMaster] isBlock]} {
  puts "plant: $inst_name is not a macro"
  exit 1
}
set sram_term [$inst findITerm $term_name]
if {$sram_term eq "NULL" || [$sram_term getNet] eq "NULL"} {
  puts "plant: $sram_pin is not a connected pin"
  exit 1
}

# -----------------------------------------------------------------------------
# Clock path above the pin
# -----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Antenna diodes have no output and are not counted as loads
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isOutputSignal]} {
        incr count
        break
      }
    }
  }
  return $count
}

# Nets from the pin up through single-input cells (tree, trunk and delay
# buffers) to the net driven by the clock switch or a port
set path_nets [list [$sram_term getNet]]
while {[llength $path_nets] < 200} {
  set driver [driver_of [lindex $path_nets end]]
  if {$driver eq "NULL"} break
  set inputs [signal_inputs [$driver getInst]]
  if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} break
  lappend path_nets [[lindex $inputs 0] getNet]
}
set top [expr {[llength $path_nets] - 1}]
set root_driver [driver_of [lindex $path_nets end]]
puts "plant: $sram_pin is [llength $path_nets] nets below [[lindex $path_nets end] getName],\
  driven by [expr {$root_driver eq "NULL" ? "a port" : [[$root_driver getInst] getName]}]"

# The trunk holds the single-load nets below the root. The first net with
# more loads feeds the tree's top buffer, whose output net is the earliest
# point of the tree that the pin is moved to.
set trunk_end -1
for {set index $top} {$index >= 0} {incr index -1} {
  if {[load_count [lindex $path_nets $index]] > 1} {
    set trunk_end $index
    break
  }
}
if {$trunk_end < 2} {
  puts "plant: no tree level between the trunk and $sram_pin"
  exit 1
}
set early_net [lindex $path_nets [expr {$trunk_end - 1}]]
set clock_net [lindex $path_nets 0]

# -----------------------------------------------------------------------------
# Move
# -----------------------------------------------------------------------------

$sram_term disconnect
$sram_term connect $early_net
puts "plant: $sram_pin moved from [$clock_net getName] to [$early_net getName],\
  [expr {$trunk_end - 1}] cells nearer the trunk end [[lindex $path_nets $trunk_end] getName]"

file mkdir [file dirname $::env(TICAL_OUT_ODB)]
write_db $::env(TICAL_OUT_ODB)
