# =============================================================================
# clock_phase_inverted_branch.tcl
# Fault case: one clk_core tree buffer replaced by an inverter
# =============================================================================

# The first branching buf_16 above the cor_valid register is replaced in
# place by an inverter. Every register behind it then sees the clock upside
# down, its high phase being the low phase of the others, so clock-phase must
# fail on a high phase there even where the unchanged tree fails on low ones.

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set out   $::env(FAULT_OUT)

proc driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

set register [$block findInst {u_correct.cor_valid$_DFF_PN0_}]
if {$register eq "NULL"} {
  puts "fault: no cor_valid register"
  exit 1
}
# Up the tree to the first buf_16 that branches to three or more loads
set buffer [driver [$register findITerm CLK]]
while {$buffer ne "" && [string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
  set loads [llength [lsearch -all -inline -not [lmap iterm [[[$buffer findITerm X] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? 1 : 0}}] 0]]
  if {[[$buffer getMaster] getName] eq "sg13g2_buf_16" && $loads >= 3} break
  set buffer [driver [$buffer findITerm A]]
}
if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
  puts "fault: no branching buf_16 above cor_valid"
  exit 1
}

# Register clock pins behind the buffer, through buffers and clock gates
set sinks {}
set pending [list [[$buffer findITerm X] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend pending [[$inst findITerm X] getNet]
    } elseif {[string match sg13g2_slgcp_* $master] && $pin eq "CLK"} {
      lappend pending [[$inst findITerm GCLK] getNet]
    } elseif {[string match sg13g2_*df* $master] && $pin eq "CLK"} {
      lappend sinks "[$inst getName]/CLK"
    }
  }
}

# The new inverter takes the buffer's place, name and nets
set inverter [[ord::get_db] findMaster sg13g2_inv_16]
set from     [[$buffer getMaster] getName]
set name     [$buffer getName]
set input    [[$buffer findITerm A] getNet]
set output   [[$buffer findITerm X] getNet]
lassign [$buffer getLocation] x y
$buffer setDoNotTouch 0
odb::dbInst_destroy $buffer
set buffer [odb::dbInst_create $block $inverter $name]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $input
[$buffer findITerm Y] connect $output

set handle [open $out/sinks.txt w]
puts $handle [join $sinks \n]
close $handle
set handle [open $out/buffer.txt w]
puts $handle "[$buffer getName] ($from replaced by sg13g2_inv_16, [llength $sinks] register clock pins)"
close $handle

write_db $out/tical_inverted.odb
puts "fault: [$buffer getName] replaced, $from by sg13g2_inv_16, [llength $sinks] register clock pins"
