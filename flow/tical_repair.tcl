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

# A point inside a macro or its halo is moved to the nearer of the free
# rows above or below it, so that legalization moves the buffer only a little
proc tical_clear_of_macros {x y} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {int($macro_halo * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    set y [expr {($y - $y0) < ($y1 - $y) ? $y0 - $dbu : $y1 + $dbu}]
  }
  return [list $x $y]
}

# Without a location a new buffer lands far from its loads. An SRAM's
# origin lies far from its clock pin, so a macro pin counts at its own
# shape, moved clear of the macro.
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
    if {[[$inst getMaster] isBlock]} {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      lassign [tical_clear_of_macros [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]] x y
    } else {
      lassign [$inst getLocation] x y
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# Clock pins of the SRAMs
proc tical_sram_clock_pins {} {
  set pins {}
  foreach cell [get_cells -quiet *] {
    if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "A_CLK"} { lappend pins $pin }
    }
  }
  if {![llength $pins]} { error "clock: no SRAM clock pins" }
  return $pins
}

# Registers and SRAMs of both trees by leaf net, without the switches' own
# flops, their run synchronizers, the clock gates and the output subtree
proc tical_leaf_arrivals {} {
  set leaves [dict create]
  foreach pin [concat [get_pins -hierarchical */CLK] [tical_sram_clock_pins]] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    if {[get_name [lindex $clocks 0]] ni {clk_smp_a clk_cfg}} continue
    set inst [get_name [get_cells -of_objects $pin]]
    if {[string match u_clocks.u_co*_switch.* $inst] || [string match u_clocks.u_run_*_sync.* $inst]
        || [string match u_clocks.rate_switch* $inst]} continue
    if {[dict exists [tical_output_names] $inst]} continue
    if {[string match sg13g2_*lgcp* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} continue
    set sram [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] \
      [list $pin [get_property $pin arrival_max_rise] $sram]
  }
  return $leaves
}

# A leaf net whose registers are clocked more than window before the latest
# sink gets a buffer in front of those loads, one a round, until every
# register of both trees lies inside the window. Only the early registers
# move behind the buffer, so that a net that also feeds the tree below it is
# not delayed as a whole. SRAM clock pins are held to a wider window, at
# its early end, because every step later costs hold delay on each of their
# inputs.
proc tical_balance_leaves {window parasitics} {
  global clock_balance_cell sram_clock_window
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
    set sram_floor [expr {$latest - $sram_clock_window}]
    set early [dict create]
    dict for {net sinks} $leaves {
      foreach sink $sinks {
        lassign $sink pin arrival sram
        if {$arrival < ($sram ? $sram_floor : $floor)} { dict lappend early $net $pin }
      }
    }
    puts [format "balance: round %d, sinks from %.3f to %.3f ns, %d leaf nets before %.3f ns" \
      $round $earliest $latest [dict size $early] $floor]
    if {![dict size $early]} break

    dict for {net pins} $early {
      foreach cluster [pins_clusters $pins] {
        set net_option [expr {[llength $cluster] > 1 ? [list -net $net] : {}}]
        insert_buffer -buffer_cell $clock_balance_cell {*}$net_option -load_pins $cluster \
          -location [pins_centre $cluster] -buffer_name clk_balance -net_name clk_balance_net
      }
    }
    estimate_parasitics $parasitics
  }
}

# -----------------------------------------------------------------------------
# Clock subtree balance
# -----------------------------------------------------------------------------

# The tree builder makes one tree for the registers outside the clock gates
# and one behind each gate, and leaves them up to a nanosecond apart. On the
# leaf balance alone every early leaf cluster took its own chain of buffers:
# 5,131 buf_2 in run route_seventh, 8.6 mW of the 62.1 mW workload power.
# Here a clock net whose sinks all lie early, with room below the latest
# sink, gets one buffer at its root, which delays its whole subtree; the
# search starts at the top of each tree and goes down only where a net holds
# sinks without room. One buffer a net a round, until no net gains; the leaf
# balance then takes the rest.
proc tical_clock_parent {net} {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $driver] != 1} { return "" }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {[string match sg13g2_buf_* $master]} {
    set input A
  } elseif {[string match sg13g2_*lgcp* $master]} {
    set input CLK
  } else {
    return ""
  }
  set pin [get_pins -quiet [get_full_name $cell]/$input]
  if {$pin eq ""} { return "" }
  set up [get_nets -quiet -of_objects $pin]
  if {$up eq ""} { return "" }
  return [get_full_name $up]
}

proc tical_balance_subtrees {window parasitics} {
  global clock_subtree_cell clock_subtree_step clock_subtree_need sram_clock_window
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set parents [dict create]
  set total 0
  for {set round 0} {$round < 16} {incr round} {
    set leaves [tical_leaf_arrivals]
    set latest 0.0
    dict for {net sinks} $leaves {
      foreach sink $sinks { set latest [expr {max($latest, [lindex $sink 1])}] }
    }
    set floor [expr {$latest - $window}]
    set sram_floor [expr {$latest - $sram_clock_window}]

    # Need (the most that a sink below lies before its floor) and room (the
    # least that a sink below lies before the latest sink) of every net,
    # carried up through buffers and clock gates
    set need [dict create]
    set room [dict create]
    set children [dict create]
    dict for {net sinks} $leaves {
      set net_need -1e9
      set net_room 1e9
      foreach sink $sinks {
        lassign $sink pin arrival sram
        set net_need [expr {max($net_need, ($sram ? $sram_floor : $floor) - $arrival)}]
        set net_room [expr {min($net_room, $latest - $arrival)}]
      }
      set name $net
      while {$name ne ""} {
        if {[dict exists $need $name]} {
          dict set need $name [expr {max([dict get $need $name], $net_need)}]
          dict set room $name [expr {min([dict get $room $name], $net_room)}]
        } else {
          dict set need $name $net_need
          dict set room $name $net_room
        }
        if {![dict exists $parents $name]} { dict set parents $name [tical_clock_parent $name] }
        set up [dict get $parents $name]
        if {$up ne ""} {
          if {![dict exists $children $up] || $name ni [dict get $children $up]} {
            dict lappend children $up $name
          }
        }
        set name $up
      }
    }

    # Nets that also clock pins outside the list (the switches' own flops,
    # their run synchronizers, registers on several clocks) are not delayed
    # as a whole
    set blocked [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set name [get_full_name $net]
      if {![dict exists $need $name]} continue
      set listed 0
      if {[dict exists $leaves $name]} {
        foreach sink [dict get $leaves $name] {
          if {[lindex $sink 0] eq $pin} { set listed 1; break }
        }
      }
      if {$listed} continue
      if {[string match sg13g2_*lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      while {$name ne ""} {
        dict set blocked $name 1
        set name [dict get $parents $name]
      }
    }

    # Top down from each root
    set chosen {}
    set stack {}
    dict for {name up} $parents {
      if {$up eq "" && [dict exists $need $name]} { lappend stack $name }
    }
    while {[llength $stack]} {
      set name [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      set net_need [dict get $need $name]
      if {$net_need < $clock_subtree_need} continue
      if {![dict exists $blocked $name] && [dict get $room $name] >= $clock_subtree_step} {
        lappend chosen $name
        continue
      }
      if {[dict exists $children $name]} { lappend stack {*}[dict get $children $name] }
    }
    puts [format "subtree: round %d, latest %.3f ns, %d nets in the trees, %d blocked, %d delayed" \
      $round $latest [dict size $need] [dict size $blocked] [llength $chosen]]
    if {![llength $chosen]} break

    # A net that a buffer drives is delayed ahead of that buffer, which
    # keeps driving its own wire: a delay buffer that took over the wire
    # drove it more weakly, and inside the global route's incremental mode
    # the wire's new delay was seen only once it was routed again (run
    # power_fourth: a buf_8 on 0.37 pF behind a buf_16 put 35 registers
    # 0.35 ns after the balance's latest sink, 0.719 ns of skew at sign-off).
    # A net that a clock gate drives takes the buffer behind the gate, so that
    # the gate's own clock stays where the gating checks were read.
    foreach name $chosen {
      set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
      set driver_cell [get_cells -of_objects $driver]
      set inst [$block findInst [get_full_name $driver_cell]]
      if {$inst eq "NULL"} { set inst [sta::sta_to_db_inst $driver_cell] }
      set box [$inst getBBox]
      lassign [tical_clear_of_macros [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]] x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set driver_input [get_pins -quiet -of_objects $driver_cell -filter "direction == input"]
      if {[string match sg13g2_buf_* [get_property $driver_cell ref_name]] && [llength $driver_input] == 1} {
        insert_buffer -buffer_cell $clock_subtree_cell -load_pins $driver_input -location $location \
          -buffer_name clk_delay -net_name clk_delay_net
      } else {
        insert_buffer -buffer_cell $clock_subtree_cell -net $name -location $location \
          -buffer_name clk_delay -net_name clk_delay_net
      }
      incr total
    }
    # A delayed net has a new driver or a new parent
    set parents [dict create]
    estimate_parasitics $parasitics
  }
  puts "subtree: $total delay buffers"
}

# -----------------------------------------------------------------------------
# Clock buffers with a single near load
# -----------------------------------------------------------------------------

# A subtree delay moves a net's loads behind a new buffer, and the leaf
# balance often moves all of a leaf's registers behind one, so the buffer
# before it then drives a single buffer input a few micrometres away: a
# buf_16 or buf_8 where a buf_2 does (internal power a quarter or an eighth,
# rise and fall within 3 ps of each other at that load). Trunk buffers and
# the register tree's root, whose cells trim the duty cycle, are left as
# they are.
proc tical_clock_downsize {parasitics} {
  global clock_downsize_cell clock_downsize_reach_um
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # replace_cell keeps the router and the parasitics in step, inside the
  # global route stage's incremental mode too
  set smaller {}
  foreach cell [get_cells -quiet {clkbuf* clk_delay*}] {
    if {[string match clkbuf_regs* [get_full_name $cell]]} continue
    if {[get_property $cell ref_name] ni {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} continue
    set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $output] != 1} continue
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} continue
    set load [get_cells -of_objects $loads]
    if {![string match sg13g2_buf_* [get_property $load ref_name]]} continue
    lassign [[sta::sta_to_db_inst $cell] getLocation] x0 y0
    lassign [[sta::sta_to_db_inst $load] getLocation] x1 y1
    if {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) > $clock_downsize_reach_um} continue
    lappend smaller $cell
  }
  foreach cell $smaller {
    replace_cell $cell $clock_downsize_cell
  }
  puts "downsize: [llength $smaller] clock buffers with a single near load to $clock_downsize_cell"
  estimate_parasitics $parasitics
}

# Early pins of one leaf net can lie far apart (a tree's last level groups
# the few registers of the configuration side across the die). One buffer
# at their centre then drove a wire of 700 um, and its loads broke the clock
# pin slew limit on extracted wires. The pins are grouped so that no pin
# lies more than balance_cluster_um from its group's first pin, each group
# with its own buffer.
proc pins_clusters {pins} {
  global balance_cluster_um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set located {}
  foreach pin $pins {
    set name [get_name [get_cells -of_objects $pin]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\[ \] \\]} $name]] }
    lassign [$inst getLocation] x y
    lappend located [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set clusters {}
  foreach entry [lsort -real -index 1 $located] {
    lassign $entry pin x y
    set placed 0
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      lassign [lindex $clusters $i] x0 y0 members
      if {abs($x - $x0) + abs($y - $y0) <= $balance_cluster_um && [llength $members] < 8} {
        lset clusters $i [list $x0 $y0 [concat $members [list $pin]]]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend clusters [list $x $y [list $pin]] }
  }
  return [lmap cluster $clusters { lindex $cluster 2 }]
}

# -----------------------------------------------------------------------------
# Clock pin slew
# -----------------------------------------------------------------------------

# A tree or balance buffer whose loads see a slew over the limit, on the
# parasitics of the stage, takes the next larger buffer. The limit is set at
# the slow corner, where the slew is about 1.6 times that of the typical
# corner at which the specification states its limit.
proc tical_clock_slew_upsize {parasitics} {
  global clock_slew_limit_slow
  set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  for {set round 0} {$round < 3} {incr round} {
    set drivers [dict create]
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
      set vertex [lindex [$pin vertices] 0]
      set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e9}]
      set worst [expr {max($worst, $slew)}]
      if {$slew <= $clock_slew_limit_slow} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} continue
      set cell [get_cells -of_objects $driver]
      set master [get_name [get_lib_cells -of_objects $cell]]
      if {[dict exists $larger $master]} { dict set drivers [get_full_name $cell] [dict get $larger $master] }
    }
    puts [format "clock slew: round %d, worst clock pin slew %.3f ns, %d drivers to upsize" \
      $round $worst [dict size $drivers]]
    if {![dict size $drivers]} break
    dict for {name master} $drivers {
      replace_cell [get_cells $name] $master
    }
    estimate_parasitics $parasitics
  }
}

# -----------------------------------------------------------------------------
# Output registers
# -----------------------------------------------------------------------------

# Registers that drive the cor_* ports, through the scan_en gate and any
# port buffer, by database instance
proc tical_output_registers {} {
  set block [ord::get_db_block]
  set registers {}
  set ports 0
  foreach bterm [$block getBTerms] {
    if {![string match cor_* [$bterm getName]]} continue
    incr ports
    set found [llength $registers]
    set front [list [$bterm getNet]]
    for {set level 0} {$level < 8 && [llength $front]} {incr level} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {[$inst findITerm CLK] ne "NULL"} {
            lappend registers $inst
            continue
          }
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
      set front $next
    }
    if {[llength $registers] == $found} { error "output registers: no register drives [$bterm getName]" }
  }
  if {$ports != 61} { error "output registers: $ports cor_* ports, not 61" }
  return [tical_sort_insts $registers]
}

# Database instances without repeats, in the order of their names. A handle's
# text holds its memory address, so sorting the handles themselves gives an
# order that changes from run to run.
proc tical_sort_insts {insts} {
  set by_name [dict create]
  foreach inst $insts {
    dict set by_name [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $by_name]] { dict get $by_name $name }]
}

# Names of the output registers as the timer gives them, found once a session
proc tical_output_names {} {
  global tical_output_cache
  if {![info exists tical_output_cache]} {
    set tical_output_cache [dict create]
    foreach inst [tical_output_registers] {
      set pin [sta::find_pin [$inst getName]/CLK]
      dict set tical_output_cache [get_name [get_cells -of_objects $pin]] $pin
    }
  }
  return $tical_output_cache
}

# Clock arrivals at the output registers and at the latest other sink
proc tical_output_window {} {
  set arrivals {}
  dict for {name pin} [tical_output_names] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set latest 0.0
  dict for {net sinks} [tical_leaf_arrivals] {
    foreach sink $sinks { set latest [expr {max($latest, [lindex $sink 1])}] }
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals end] $latest]
}

# The output subtree is held at the early end of the core tree, so that the
# east outputs keep their budget while the skew counts every sink: its
# earliest register no earlier than output_gap before the latest other sink,
# and its registers within output_window of each other. Early registers get a
# buffer at their leaf while that narrows the subtree's spread, and a subtree
# that still lies early as a whole is delayed at its root. A subtree that
# lies late is only reported.
proc tical_balance_outputs {parasitics} {
  global output_gap output_window output_delay_cell output_delay_step output_step_cell clock_balance_cell
  set root_input [sta::find_pin clk_out_root/A]
  if {$root_input eq "NULL" || $root_input eq ""} { error "outputs: no output subtree root clk_out_root" }
  set before 1e9
  for {set round 0} {$round < 24} {incr round} {
    lassign [tical_output_window] earliest latest_output latest
    set target [expr {$latest - $output_gap}]
    puts [format "outputs: round %d, output registers %.3f to %.3f ns, earliest at least %.3f ns, latest other sink %.3f ns" \
      $round $earliest $latest_output $target $latest]

    set floor [expr {$latest_output - $output_window}]
    set early [dict create]
    set count 0
    dict for {name pin} [tical_output_names] {
      if {[get_property $pin arrival_max_rise] < $floor} {
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
        incr count
      }
    }
    set spread [expr {$latest_output - $earliest}]
    if {$count && $spread < $before - 0.005} {
      set before $spread
      dict for {net pins} $early {
        foreach cluster [pins_clusters $pins] {
          set net_option [expr {[llength $cluster] > 1 ? [list -net $net] : {}}]
          insert_buffer -buffer_cell $clock_balance_cell {*}$net_option -load_pins $cluster \
            -location [pins_centre $cluster] -buffer_name clk_out_balance -net_name clk_out_balance_net
        }
      }
      estimate_parasitics $parasitics
      continue
    }

    set gap [expr {$target - $earliest}]
    if {$gap <= 0.03} break
    set cell [expr {$gap > $output_delay_step ? $output_delay_cell : $output_step_cell}]
    set root_input [sta::find_pin clk_out_root/A]
    insert_buffer -buffer_cell $cell -load_pins $root_input -location [pins_centre [list $root_input]] \
      -buffer_name clk_out_delay -net_name clk_out_delay_net
    estimate_parasitics $parasitics
  }
  lassign [tical_output_window] earliest latest_output latest
  puts [format "outputs: output registers %.3f to %.3f ns, latest other sink %.3f ns, %.3f ns after the earliest" \
    $earliest $latest_output $latest [expr {$latest - $earliest}]]
}
