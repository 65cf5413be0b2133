# =============================================================================
# spares_check.tcl
# Spare registers clocked outside the clock gates
# =============================================================================

# A flag built on a spare register behind a clock gate would be clocked only
# when that gate opens, so every spare register must reach its switch through
# buffers and inverters alone: core spares the core switch, configuration
# spares the configuration switch.
proc spares_check_clocks {} {
  set block [ord::get_db_block]
  set checked 0
  set faults {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_g*_reg_* $name]} continue
    set switch [expr {[string match *_conf_reg_* $name] ? "u_clocks.u_conf_switch" : "u_clocks.u_core_switch"}]
    set net [[$inst findITerm CLK] getNet]
    set known [llength $faults]
    set reached 0
    for {set depth 0} {$depth < 32} {incr depth} {
      if {$net eq "NULL"} {
        lappend faults "$name has an open clock"
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} {
        lappend faults "$name: clock net [$net getName] has no driver"
        break
      }
      set driver_name [$driver getName]
      set master [[$driver getMaster] getName]
      if {$driver_name eq "$switch.root.u_combine"} {
        set reached 1
        break
      }
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        lappend faults "$name: clock passes $driver_name ($master)"
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {!$reached && [llength $faults] == $known} { lappend faults "$name: clock deeper than 32 cells" }
    incr checked
  }
  if {$checked == 0} { error "spares: no spare registers found" }
  foreach fault $faults { puts "spares: FAIL $fault" }
  if {[llength $faults]} { error "spares: [llength $faults] of $checked spare registers not clocked from their switch through buffers alone" }
  puts "spares: $checked spare registers clocked from their switches through buffers alone"
}
