# =============================================================================
# report_area.tcl
# Standard-cell area by the step that added it
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl

read_db $::env(TICAL_IN_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

# Instance names carry the step that made the cell. The first pattern that
# matches decides, so the specific names come before the general ones.
set classes {
  fill          {sg13g2_fill_* sg13g2_decap_*}            master
  spare         {spare_g*}                                name
  tap           {TAP_* tap*}                              name
  antenna       {sg13g2_antennanp}                        master
  port_buffer   {input* output*}                          name
  sram_buffer   {sram_in* sram_out*}                      name
  hold_buffer   {hold*}                                   name
  clock_trunk   {clk_core_trunk* clk_conf_trunk* clk_conf_delay* clk_conf_step*} name
  clock_delay   {clk_delay* clk_sram_delay*}              name
  clock_balance {clk_balance* clk_split*}                 name
  clock_tree    {clkbuf* clkload* clk_clone*}             name
  scan          {scan_out_gate*}                          name
  repair_buffer {rebuffer* split* wire* place* fanout* max_cap* max_length* gate_clone* clone* buffer* load_slew* resize*} name
  tie           {sg13g2_tie*}                             master
  flop          {sg13g2_sdf* sg13g2_df* sg13g2_dl*}       master
  clock_gate    {sg13g2_*lgcp*}                           master
  synth_buffer  {sg13g2_buf_* sg13g2_inv_*}               master
}

proc cell_area {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

set area  [dict create]
set count [dict create]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [cell_area $master]}]
    continue
  }
  set class logic
  foreach {name patterns kind} $classes {
    set subject [expr {$kind eq "master" ? [$master getName] : [$inst getName]}]
    foreach pattern $patterns {
      if {[string match $pattern $subject]} { set class $name; break }
    }
    if {$class ne "logic"} break
  }
  dict incr count $class
  if {![dict exists $area $class]} { dict set area $class 0.0 }
  dict set area $class [expr {[dict get $area $class] + [cell_area $master]}]
}

# -----------------------------------------------------------------------------
# Scan replacement
# -----------------------------------------------------------------------------

# A scan flop's extra area over its plain twin, counted from the masters
set scan_extra 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match sg13g2_sdf* $name]} continue
  set plain [string map {sg13g2_sdf sg13g2_df} $name]
  set twin [$db findMaster $plain]
  if {$twin eq "NULL"} continue
  set scan_extra [expr {$scan_extra + [cell_area [$inst getMaster]] - [cell_area $twin]}]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set total 0.0
dict for {class value} $area {
  if {$class ni {fill tap}} { set total [expr {$total + $value}] }
}
puts [format "area: %-14s %8s %12s" class cells um2]
foreach class [lsort [dict keys $area]] {
  puts [format "area: %-14s %8d %12.0f" $class [dict get $count $class] [dict get $area $class]]
}
puts [format "area: %-14s %8s %12.0f" scan_extra - $scan_extra]
puts [format "area: %-14s %8s %12.0f" cells - $total]
puts [format "area: %-14s %8s %12.0f" macros - $macro_area]
