# =============================================================================
# change_plant_faults.tcl
# Filler removed, held wire grown and a short, after the splice
# =============================================================================

set block [ord::get_db_block]

proc first_point {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} { set layer [$decoder getLayer] }
    if {$opcode == $odb::dbWireDecoder_POINT} { return [concat [list $layer] [$decoder getPoint]] }
  }
  error "plant: net [$net getName] has no point"
}

proc add_piece {net layer x y length} {
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x $y
  $encoder addPoint $x [expr {$y + $length}]
  $encoder end
}

# First filler in database order
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    puts "plant: filler [$inst getName] removed"
    odb::dbInst_destroy $inst
    break
  }
}

# First untouched net that starts on Metal2 grows a stub there
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
  lassign [first_point $net] layer x y
  if {[$layer getName] eq "Metal2"} break
}
add_piece $net $layer $x $y 840
puts "plant: wire of [$net getName] grown at $x $y"

# The first routed touched net gets a Metal2 piece on that stub
foreach name [lsort [dict keys $touched]] {
  set touched_net [$block findNet $name]
  if {[$touched_net getWire] ne "NULL"} break
}
add_piece $touched_net $layer $x $y 420
puts "plant: $name laid over [$net getName]"
