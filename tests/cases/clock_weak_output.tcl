# =============================================================================
# clock_weak_output.tcl
# Weak clock buffers planted ahead of one output register
# =============================================================================

# The buffers that drive the clock of CLOCK_FAULT_PIN, CLOCK_FAULT_LEVELS
# levels up from the pin, become sg13g2_buf_1. No net changes, so the
# routed parasitics still describe every net and the report can read them.

set leaf   $::env(CLOCK_FAULT_PIN)
set levels 2
if {[info exists ::env(CLOCK_FAULT_LEVELS)]} {
  set levels $::env(CLOCK_FAULT_LEVELS)
}
set weak_master sg13g2_buf_1

read_db $::env(TICAL_IN_ODB)
set block [ord::get_db_block]

# Leaf pin, named as the timer prints it. The database keeps bus brackets
# escaped in instance names.
set divider   [string last / $leaf]
set inst_name [string range $leaf 0 [expr {$divider - 1}]]
set term_name [string range $leaf [expr {$divider + 1}] end]
set inst [$block findInst $inst_name]
if {$inst eq "NULL"} {
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
}
if {$inst eq "NULL"} {
  puts "plant: no instance $inst_name"
  exit 1
}
set term [$inst findITerm $term_name]
if {$term eq "NULL" || [$term getNet] eq "NULL"} {
  puts "plant: $leaf is not a connected pin"
  exit 1
}
set master [[ord::get_db] findMaster $weak_master]
if {$master eq "NULL"} {
  puts "plant: no master $weak_master"
  exit 1
}

# Walk up the tree: the driver of the pin's net, then the driver of that
# buffer's input net, and so on. Each must be a buffer with pins A and X.
set swapped 0
for {set level 0} {$level < $levels} {incr level} {
  set driver ""
  foreach iterm [[$term getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    puts "plant: net [[$term getNet] getName] has no cell driver"
    exit 1
  }
  set buffer [$driver getInst]
  set old [[$buffer getMaster] getName]
  if {![string match sg13g2_buf_* $old] || [$driver getMTerm] eq "NULL" || [[$driver getMTerm] getName] ne "X"} {
    puts "plant: driver [$buffer getName] ($old) is not a buffer"
    exit 1
  }
  if {![$buffer swapMaster $master]} {
    puts "plant: [$buffer getName] not swapped"
    exit 1
  }
  puts "plant: [$buffer getName] $old -> $weak_master"
  incr swapped
  set term [$buffer findITerm A]
}
puts "plant: $swapped buffers ahead of $leaf made $weak_master"

file mkdir [file dirname $::env(TICAL_OUT_ODB)]
write_db $::env(TICAL_OUT_ODB)
