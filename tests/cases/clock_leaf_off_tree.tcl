# =============================================================================
# clock_leaf_off_tree.tcl
# One clock leaf moved to an undriven net
# =============================================================================

set leaf $::env(CLOCK_FAULT_PIN)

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
set leaf_term [$inst findITerm $term_name]
set clock_net [$leaf_term getNet]
if {$leaf_term eq "NULL" || $clock_net eq "NULL"} {
  puts "plant: $leaf is not a connected pin"
  exit 1
}

$leaf_term disconnect
$leaf_term connect [odb::dbNet_create $block clock_fault_floating]
puts "plant: $leaf moved from [$clock_net getName] to clock_fault_floating"

file mkdir [file dirname $::env(TICAL_OUT_ODB)]
write_db $::env(TICAL_OUT_ODB)
