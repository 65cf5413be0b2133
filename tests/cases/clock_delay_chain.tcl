# =============================================================================
# clock_delay_chain.tcl
# Delay chain planted ahead of one clock leaf
# =============================================================================

set leaf    $::env(CLOCK_FAULT_PIN)
set stages  8
if {[info exists ::env(CLOCK_FAULT_STAGES)]} {
  set stages $::env(CLOCK_FAULT_STAGES)
}
set delay_master sg13g2_dlygate4sd3_1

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
set master [[ord::get_db] findMaster $delay_master]
if {$master eq "NULL"} {
  puts "plant: no master $delay_master"
  exit 1
}

# Chain between the leaf's clock net and the leaf
lassign [$inst getLocation] x y
$leaf_term disconnect
set previous $clock_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set cell [odb::dbInst_create $block $master clock_fault_delay_$stage]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $previous
  set previous [odb::dbNet_create $block clock_fault_net_$stage]
  [$cell findITerm X] connect $previous
}
$leaf_term connect $previous
puts "plant: $stages x $delay_master between [$clock_net getName] and $leaf"

file mkdir [file dirname $::env(TICAL_OUT_ODB)]
write_db $::env(TICAL_OUT_ODB)
