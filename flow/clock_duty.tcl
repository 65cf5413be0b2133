# =============================================================================
# clock_duty.tcl
# clk_core duty-cycle trim on the built clock tree
# =============================================================================

# Sourced on a database that holds the clk_core trunk and tree, with the
# libraries read. Only clock-tree cells are changed, by master swaps in place
# to narrower cells, so the placement stays legal.

set duty_switch        u_clocks.u_core_switch.root.u_combine
set duty_trunk_cell    sg13g2_buf_4
set duty_balance_from  sg13g2_buf_4
set duty_balance_cell  sg13g2_buf_2

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

# Trunk cells are dont_touch, so the flag is lifted for the swap and restored
proc duty_swap {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock_duty: no master $master_name"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set done [$inst swapMaster $master]
  $inst setDoNotTouch $held
  if {!$done} {
    error "clock_duty: cannot swap [$inst getName] to $master_name"
  }
}

proc duty_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# -----------------------------------------------------------------------------
# Trunk input
# -----------------------------------------------------------------------------

# The NAND3 of the switch is the weakest stage on the path. Its slow falling
# edge, and the first trunk buf_16 that it drives, stretch the high phase by
# about 135 ps at the slow corner. A buf_4 as the first trunk stage lightens
# the NAND3's load and takes most of that back.
set duty_block [ord::get_db_block]
set duty_root  [$duty_block findInst $duty_switch]
if {$duty_root eq "NULL"} {
  error "clock_duty: no instance $duty_switch"
}
set duty_first [duty_loads [[$duty_root findITerm Y] getNet]]
if {[llength $duty_first] != 1
    || ![string match sg13g2_buf_* [[[[lindex $duty_first 0] getInst] getMaster] getName]]} {
  error "clock_duty: the switch output does not drive exactly one trunk buffer"
}
set duty_trunk [[lindex $duty_first 0] getInst]
puts "clock_duty: [$duty_trunk getName] [[$duty_trunk getMaster] getName] to $duty_trunk_cell"
duty_swap $duty_trunk $duty_trunk_cell

# -----------------------------------------------------------------------------
# Register tree root
# -----------------------------------------------------------------------------

# The registers outside the clock gates miss the clock gate's own shortening
# of the high phase (about 40 ps at the slow corner), so they sit above the
# gated ones. A buf_4 at the root of their tree brings them down.
set duty_regs_net [$duty_block findNet clk_core_regs]
if {$duty_regs_net eq "NULL"} {
  error "clock_duty: no net clk_core_regs"
}
set duty_regs_root ""
foreach duty_iterm [$duty_regs_net getITerms] {
  if {[$duty_iterm isOutputSignal]} {
    set duty_regs_root [$duty_iterm getInst]
  }
}
if {$duty_regs_root eq "" || ![string match sg13g2_buf_* [[$duty_regs_root getMaster] getName]]} {
  error "clock_duty: clk_core_regs is not driven by a buffer"
}
puts "clock_duty: [$duty_regs_root getName] [[$duty_regs_root getMaster] getName] to $duty_trunk_cell"
duty_swap $duty_regs_root $duty_trunk_cell

# -----------------------------------------------------------------------------
# Balance chains
# -----------------------------------------------------------------------------

# A buf_4 that drives one more buf_4 over a short wire shortens the high
# phase by about 25 ps at the slow corner, and the chains are up to five
# cells long, so the registers behind them spread from the rest. A buf_2
# there shortens it by less.
set duty_pending [list [[$duty_trunk findITerm X] getNet]]
set duty_visited [dict create]
set duty_swapped 0
while {[llength $duty_pending] > 0} {
  set duty_net [lindex $duty_pending end]
  set duty_pending [lrange $duty_pending 0 end-1]
  if {$duty_net eq "NULL" || [dict exists $duty_visited [$duty_net getName]]} continue
  dict set duty_visited [$duty_net getName] 1
  foreach duty_load [duty_loads $duty_net] {
    set duty_inst   [$duty_load getInst]
    set duty_master [[$duty_inst getMaster] getName]
    set duty_pin    [[$duty_load getMTerm] getName]
    if {[string match sg13g2_buf_* $duty_master] && $duty_pin eq "A"} {
      if {[string match clk_balance* [$duty_inst getName]] && $duty_master eq $duty_balance_from} {
        duty_swap $duty_inst $duty_balance_cell
        incr duty_swapped
      }
      lappend duty_pending [[$duty_inst findITerm X] getNet]
    } elseif {[string match sg13g2_slgcp_* $duty_master] && $duty_pin eq "CLK"} {
      lappend duty_pending [[$duty_inst findITerm GCLK] getNet]
    }
  }
}
puts "clock_duty: $duty_swapped balance cells $duty_balance_from to $duty_balance_cell"

estimate_parasitics -placement
