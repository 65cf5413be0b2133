# =============================================================================
# tical_repair.tcl
# Shared steps of the timing repair stages
# =============================================================================

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Setup repair strings dozens of rebuffer cells on side branches of the
# accumulator paths and then fails on them. The chains are removed by name
# (an empty list would strip every buffer) and setup is repaired again
# without new buffers.
proc tical_remove_rebuffer_chains {{parasitics -placement}} {
  global setup_slack_margin max_utilization
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        lappend chained [$inst getName]
      }
    }
  }
  puts "repair: [llength $chained] chained rebuffer cells removed"
  if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics $parasitics
    repair_timing -setup -setup_margin $setup_slack_margin -max_utilization $max_utilization -skip_buffering
  }
}

# -----------------------------------------------------------------------------
# Clock leaf balance
# -----------------------------------------------------------------------------

# Without a location a new buffer lands far from its loads
proc pins_centre {pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach pin $pins {
    set name [get_name [get_cells -of_objects $pin]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\[ \] \\]} $name]] }
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# Registers of both trees by leaf net, without the switches' own flops,
# their run synchronizers and the clock gates
proc tical_leaf_arrivals {} {
  set leaves [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    if {[get_name [lindex $clocks 0]] ni {clk_smp_a clk_cfg}} continue
    set inst [get_name [get_cells -of_objects $pin]]
    if {[string match u_clocks.u_co*_switch.* $inst] || [string match u_clocks.u_run_*_sync.* $inst]} continue
    if {[string match sg13g2_*lgcp* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} continue
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [list $pin [get_property $pin arrival_max_rise]]
  }
  return $leaves
}

# A leaf net whose registers are clocked more than window before the latest
# register gets a buffer in front of those loads, one a round, until every
# register of both trees lies inside the window. Only the early registers
# move behind the buffer, so that a net that also feeds the tree below it is
# not delayed as a whole.
proc tical_balance_leaves {window parasitics} {
  set balance_cell sg13g2_buf_4
  for {set round 0} {$round < 8} {incr round} {
    set leaves [tical_leaf_arrivals]
    set latest 0.0
    set earliest 1e9
    dict for {net sinks} $leaves {
      foreach sink $sinks {
        set latest   [expr {max($latest, [lindex $sink 1])}]
        set earliest [expr {min($earliest, [lindex $sink 1])}]
      }
    }
    set floor [expr {$latest - $window}]
    set early [dict create]
    dict for {net sinks} $leaves {
      foreach sink $sinks {
        if {[lindex $sink 1] < $floor} { dict lappend early $net [lindex $sink 0] }
      }
    }
    puts [format "balance: round %d, registers from %.3f to %.3f ns, %d leaf nets before %.3f ns" \
      $round $earliest $latest [dict size $early] $floor]
    if {![dict size $early]} break

    dict for {net pins} $early {
      set net_option [expr {[llength $pins] > 1 ? [list -net $net] : {}}]
      insert_buffer -buffer_cell $balance_cell {*}$net_option -load_pins $pins \
        -location [pins_centre $pins] -buffer_name clk_balance -net_name clk_balance_net
    }
    estimate_parasitics $parasitics
  }
}
