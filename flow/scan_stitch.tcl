# =============================================================================
# scan_stitch.tcl
# Eight scan chains stitched by location after global placement
# =============================================================================

# Sourced by place_global.tcl once cells have their places. Each chain holds
# the registers of one clock tree only, so that no chain crosses between the
# core and configuration trees. Within a tree the registers are ordered along
# a serpentine of horizontal bands and cut into chains of nearly equal length.
# No chain ends on a synchronizer's first stage. The clock switch enables and
# their falling-edge synchronizers stay plain flops (scan.tcl) and are listed
# as clock control.

namespace eval scan_stitch {
  variable chains      8
  variable band_height 40.0
  variable port_gate   sg13g2_and2_1
}

# -----------------------------------------------------------------------------
# Clock tree of a register
# -----------------------------------------------------------------------------

# Follows the clock net back through clock gates, buffers and inverters to the
# switch that drives it: core or conf.
proc scan_stitch::tree_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} { error "scan: [$inst getName] has no clock net" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "scan: clock net [$net getName] of [$inst getName] has no driver" }
    set name [$driver getName]
    if {[string match u_clocks.u_core_switch.* $name]} { return core }
    if {[string match u_clocks.u_conf_switch.* $name]} { return conf }
    set next ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} { set next $iterm; break }
    }
    if {$next eq ""} { error "scan: cannot trace the clock of [$inst getName] through $name" }
    set net [$next getNet]
  }
  error "scan: clock of [$inst getName] deeper than 16 cells"
}

# -----------------------------------------------------------------------------
# Order and cut
# -----------------------------------------------------------------------------

proc scan_stitch::serpentine {insts} {
  variable band_height
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key [$inst getName] $inst]
  }
  set sorted [lsort -index 2 $keyed]
  set sorted [lsort -integer -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  set result {}
  foreach entry $sorted { lappend result [lindex $entry 3] }
  return $result
}

proc scan_stitch::cut {insts count} {
  set total [llength $insts]
  set pieces {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {($index * $total) / $count}]
    set last  [expr {(($index + 1) * $total) / $count - 1}]
    lappend pieces [lrange $insts $first $last]
  }
  return $pieces
}

proc scan_stitch::is_first_stage {inst} {
  return [string match *sync_stage1* [$inst getName]]
}

# A chain must not end on a synchronizer's first stage: such a register is
# moved one place towards the start.
proc scan_stitch::fix_end {chain} {
  set length [llength $chain]
  for {set position [expr {$length - 1}]} {$position > 0} {incr position -1} {
    if {![is_first_stage [lindex $chain $position]]} break
  }
  if {$position == $length - 1} { return $chain }
  set tail [lrange $chain $position end]
  set chain [lreplace $chain $position end]
  set keep [lindex $tail 0]
  return [concat $chain [lrange $tail 1 end] [list $keep]]
}

# -----------------------------------------------------------------------------
# Nets
# -----------------------------------------------------------------------------

proc scan_stitch::output_net {inst} {
  set block [ord::get_db_block]
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[string map {. _ / _ \[ _ \] _} [$inst getName]]"]
    $q connect $net
  }
  return $net
}

proc scan_stitch::port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The scan output port is driven by a tie cell until stitching: the tie cell
# is removed and an AND gate placed at the last register drives the port.
# The gate holds scan_out low while scan_en is low, as the RTL ties it, so
# the functional outputs of the netlist match the RTL's.
proc scan_stitch::drive_output {index last} {
  variable port_gate
  set block [ord::get_db_block]
  set net [port_net "scan_out\[$index\]"]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
        error "scan: scan_out\[$index\] is driven by [$driver getName], not a tie cell"
      }
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $driver }
    }
  }
  set master [[ord::get_db] findMaster $port_gate]
  set gate [odb::dbInst_create $block $master "scan_out_gate_$index"]
  lassign [$last getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect [output_net $last]
  [$gate findITerm B] connect [port_net scan_en]
  [$gate findITerm X] connect $net
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

proc scan_stitch::run {} {
  variable chains
  set block [ord::get_db_block]
  set members(core) {}
  set members(conf) {}
  set control {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    # Timing-driven placement may have buffered scan_en, so scan flops are
    # known by their master
    if {![string match sg13g2_sdf* [$master getName]]} {
      if {[string match u_clocks.* [$inst getName]]} {
        lappend control [$inst getName]
        continue
      }
      if {[string match sg13g2_slgcp* [$master getName]] || [string match sg13g2_lgcp* [$master getName]]} continue
      error "scan: [$inst getName] ([$master getName]) is neither a scan flop nor clock control"
    }
    lappend members([tree_of $inst]) $inst
  }
  set core_count [llength $members(core)]
  set conf_count [llength $members(conf)]
  set total [expr {$core_count + $conf_count}]
  if {$core_count == 0 || $conf_count == 0} { error "scan: a tree has no scan flops ($core_count core, $conf_count conf)" }

  # Chains are shared out by register count, at least one for each tree
  set conf_chains [expr {max(1, int(round(double($chains) * $conf_count / $total)))}]
  set core_chains [expr {$chains - $conf_chains}]

  set all_chains {}
  foreach tree {core conf} count [list $core_chains $conf_chains] {
    foreach piece [cut [serpentine $members($tree)] $count] {
      lappend all_chains [list $tree [fix_end $piece]]
    }
  }

  set report [open $::env(TICAL_FLOW_DIR)/reports/scan_chains.txt w]
  puts $report "# Scan chains of tical, written by flow/scan_stitch.tcl"
  puts $report "# chain tree length first last"
  set index 0
  foreach entry $all_chains {
    lassign $entry tree chain
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
      set scd [$inst findITerm SCD]
      if {[$scd getNet] ne "NULL"} { $scd disconnect }
      $scd connect $previous
      set previous [output_net $inst]
    }
    drive_output $index [lindex $chain end]
    puts $report [format "chain %d %s %d %s %s" $index $tree [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    puts "scan: chain $index, $tree tree, [llength $chain] registers, ends on [[lindex $chain end] getName]"
    incr index
  }
  foreach entry $all_chains {
    lassign $entry tree chain
    puts $report "order [lsearch -exact $all_chains $entry] [join [lmap inst $chain {$inst getName}] { }]"
  }
  puts $report "# clock control, left out of the chains"
  foreach name [lsort $control] { puts $report "control $name" }
  close $report
  puts "scan: $total registers in $chains chains ($core_count core, $conf_count conf), [llength $control] clock control flops left out"
}

scan_stitch::run
