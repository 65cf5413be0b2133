# =============================================================================
# clock_phase.tcl
# Static clk_core high and low phases of one mode and corner
# =============================================================================

set mode   $::env(PHASE_MODE)
set corner $::env(PHASE_CORNER)
set odb    $::env(PHASE_ODB)
set spef   ""
if {[info exists ::env(PHASE_SPEF)]} {
  set spef $::env(PHASE_SPEF)
}
set limit  4.0
if {[info exists ::env(PHASE_LIMIT)]} {
  set limit $::env(PHASE_LIMIT)
}

set switch_clocks {
  func_a             clk_smp_a
  func_b             clk_smp_b
}
set root_pin         u_clocks.u_core_switch.root.u_combine/Y

set failures {}
proc fail {reason} {
  lappend ::failures $reason
}

proc finish {} {
  if {[llength $::failures] == 0} {
    puts "phase: PASS"
  } else {
    foreach reason $::failures {
      puts "phase: reason $reason"
    }
    puts "phase: FAIL [llength $::failures] findings"
  }
  exit 0
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# The constraints propagate the clocks only when this is set before reading
set ::clock_tree_built 1
source $::env(TICAL_ROOT)/flow/tical_common.tcl

# The shared settings ask for 8 threads, reports are held to 4
set threads 4
if {[info exists ::env(PHASE_THREADS)]} {
  set threads [expr {min(4, $::env(PHASE_THREADS))}]
}
set_thread_count $threads

if {![dict exists $switch_clocks $mode]} {
  puts "phase: FAIL mode $mode has no clk_core source"
  exit 1
}
foreach file_name [list $odb $spef] {
  if {$file_name ne "" && ![file readable $file_name]} {
    puts "phase: FAIL $file_name is not readable"
    exit 1
  }
}

tical_load $odb $mode [list $corner]
if {$spef eq ""} {
  estimate_parasitics -placement
  puts "parasitics: $mode $corner estimate_parasitics -placement, no SPEF given"
} else {
  read_spef $spef
  puts "parasitics: $mode $corner SPEF $spef"
}
puts "database: $mode $corner $odb"

set clock [get_clocks [dict get $switch_clocks $mode]]
if {![$clock is_propagated]} {
  fail "clock [get_name $clock] is ideal"
}
set period [get_property $clock period]
set waveform [$clock waveform]
set high_ideal [sta::time_sta_ui [expr {[lindex $waveform 1] - [lindex $waveform 0]}]]
puts [format "clock: %s period %.3f ns, high %.3f ns at the port" [get_name $clock] $period $high_ideal]
sta::find_timing

# -----------------------------------------------------------------------------
# Tree walk
# -----------------------------------------------------------------------------

# Buffers, delay cells, inverters and clock gates pass the clock on, with
# these pins
set tree_cells {
  sg13g2_buf_*       {A X}
  sg13g2_dlygate*    {A X}
  sg13g2_inv_*       {A Y}
  sg13g2_slgcp_*     {CLK GCLK}
}

proc tree_output {master pin} {
  foreach {pattern pins} $::tree_cells {
    if {[string match $pattern $master] && $pin eq [lindex $pins 0]} {
      return [lindex $pins 1]
    }
  }
  return ""
}

# Every input pin behind the switch output that is not a tree cell input is
# a sink. Register and SRAM clock pins are kept, antenna diodes skipped, and
# anything else is a finding, so that no sink is left out unseen.
set block [ord::get_db_block]
set root_inst [$block findInst [lindex [split $root_pin /] 0]]
if {$root_inst eq "NULL"} {
  puts "phase: FAIL no instance for $root_pin"
  exit 1
}
set pending [list [[$root_inst findITerm Y] getNet]]
set visited {}
set registers {}
set memories {}
set tree_count 0
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    set name   [$inst getName]
    set output [tree_output $master $pin]
    if {$output ne ""} {
      incr tree_count
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    } elseif {[string match sg13g2_*df* $master] && $pin eq "CLK"} {
      lappend registers $name/$pin
    } elseif {[string match RM_IHPSG13_* $master] && $pin eq "A_CLK"} {
      lappend memories $name/$pin
    } elseif {[string match sg13g2_antenna* $master]} {
      continue
    } else {
      fail "unexpected load $name/$pin ($master) on clock net [$net getName]"
    }
  }
}
puts "tree: $tree_count tree cells, [llength $registers] register and [llength $memories] SRAM clock pins"
if {[llength $registers] == 0} {
  fail "no register clock pins behind $root_pin"
}

# -----------------------------------------------------------------------------
# Phases
# -----------------------------------------------------------------------------

# Arrivals count from the clock edges at the port, so the high phase at a pin
# is its fall arrival less its rise arrival, folded into one period. Behind
# an inverter the rise comes from the port's fall, and the fold covers that.
proc high_phase {pin min_max} {
  set rise [get_property $pin arrival_${min_max}_rise]
  set fall [get_property $pin arrival_${min_max}_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]
      || abs($rise) > 1e6 || abs($fall) > 1e6} {
    return ""
  }
  set high [expr {fmod($fall - $rise, $::period)}]
  if {$high < 0} {
    set high [expr {$high + $::period}]
  }
  return $high
}

# Late and early arrivals carry the mode's derates. The nominal figure, with
# the derates removed, is the one to set beside an SDF simulation.
proc measure {label} {
  global root_pin registers memories period limit
  foreach min_max {max min} {
    set high [high_phase [get_pins $root_pin] $min_max]
    if {$high eq ""} {
      fail "no $min_max arrival at $root_pin ($label)"
      continue
    }
    set low [expr {$period - $high}]
    puts [format "phase: %-8s %-3s root      high %.3f low %.3f  %s" $label $min_max $high $low $root_pin]
    if {$label ne "nominal"} {
      foreach {level width} [list high $high low $low] {
        if {$width < $limit} {
          fail [format "root %s phase %.3f ns under %.3f ns (%s %s)" $level $width $limit $label $min_max]
        }
      }
    }

    foreach {group pins} [list registers $registers memories $memories] {
      if {[llength $pins] == 0} continue
      set high_min 1e9
      set high_max -1e9
      set missing 0
      foreach name $pins {
        set high [high_phase [get_pins $name] $min_max]
        if {$high eq ""} {
          incr missing
          if {$missing <= 5} {
            fail "no $min_max arrival at $name ($label)"
          }
          continue
        }
        if {$high < $high_min} {
          set high_min $high
          set high_min_pin $name
        }
        if {$high > $high_max} {
          set high_max $high
          set high_max_pin $name
        }
      }
      if {$missing > 0} {
        fail "$missing $group clock pins without a $min_max arrival ($label)"
        continue
      }
      set low_min [expr {$period - $high_max}]
      set low_max [expr {$period - $high_min}]
      puts [format "phase: %-8s %-3s %-9s high %.3f..%.3f low %.3f..%.3f  shortest high at %s, low at %s" \
              $label $min_max $group $high_min $high_max $low_min $low_max $high_min_pin $high_max_pin]
      if {$label ne "nominal"} {
        if {$high_min < $limit} {
          fail [format "%s high phase %.3f ns under %.3f ns at %s (%s %s)" $group $high_min $limit \
                  $high_min_pin $label $min_max]
        }
        if {$low_min < $limit} {
          fail [format "%s low phase %.3f ns under %.3f ns at %s (%s %s)" $group $low_min $limit \
                  $high_max_pin $label $min_max]
        }
      }
    }
  }
}

measure derated
unset_timing_derate
measure nominal
finish
