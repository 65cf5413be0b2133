# =============================================================================
# floorplan.tcl
# Core size, record rows, tables, pins and tracks
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl

tical_load $::env(TICAL_SYNTH_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Netlist clean-up
# -----------------------------------------------------------------------------

# ABC leaves about one buffer per logic cell. They are removed here and
# repair_design buffers what the placed wires need.
remove_buffers

repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# -----------------------------------------------------------------------------
# Cell count by unit
# -----------------------------------------------------------------------------

# Flat synthesis names only registers, macros and kit cells after their unit.
# Every other gate is counted in the unit of the nearest named cell that it
# drives, found breadth first from the named cells towards the inputs.
set queue {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_[a-z]+)\.} [$inst getName] -> unit]} {
    set unit_of([$inst getId]) $unit
    lappend queue $inst
  }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  set unit $unit_of([$inst getId])
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      if {[info exists unit_of([$source getId])]} continue
      set unit_of([$source getId]) $unit
      lappend queue $source
    }
  }
}

set std_area   0.0
set macro_area 0.0
foreach unit {u_clocks u_correct u_capture u_fit u_regs top} {
  set count($unit) 0
  set flops($unit) 0
  set area($unit)  0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  set std_area [expr {$std_area + $cell_area}]
  if {[string match sg13g2_tie* [$master getName]]} continue
  set unit top
  if {[info exists unit_of([$inst getId])]} { set unit $unit_of([$inst getId]) }
  incr count($unit)
  set area($unit) [expr {$area($unit) + $cell_area}]
  if {[$master isSequential]} { incr flops($unit) }
}

file mkdir $flow_dir/reports
set report [open $flow_dir/reports/cells_by_unit.txt w]
puts $report [format "%-10s %8s %8s %12s" unit cells flops area_um2]
set total_cells 0
foreach unit {u_clocks u_correct u_capture u_fit u_regs top} {
  puts $report [format "%-10s %8d %8d %12.1f" $unit $count($unit) $flops($unit) $area($unit)]
  incr total_cells $count($unit)
}
puts $report [format "%-10s %8d %8s %12.1f" total $total_cells "" $std_area]
puts $report [format "%-10s %8s %8s %12.1f" macros "" "" $macro_area]
close $report

# -----------------------------------------------------------------------------
# Die and core
# -----------------------------------------------------------------------------

# Utilization counts standard cells and SRAMs over the core. The die height
# steps by 0.96 um, so the die width (1.5 times) stays on the 0.48 um site
# grid, and the core holds whole rows. The outline is held at the one that
# the start utilization gave at RTL freeze. A utilization given in the
# environment sizes the die again, as the narrow-core check does.
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite CoreSite]
  if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]

proc core_size {die_height} {
  global die_aspect core_margin_x core_margin_y row_height std_area macro_area
  set die_width   [expr {$die_aspect * $die_height}]
  set core_width  [expr {$die_width - 2.0 * $core_margin_x}]
  set rows        [expr {int(($die_height - 2.0 * $core_margin_y) / $row_height)}]
  set core_height [expr {$rows * $row_height}]
  set core_util   [expr {($std_area + $macro_area) / ($core_width * $core_height)}]
  return [list $die_width $core_width $core_height $core_util]
}

if {[info exists ::env(TICAL_UTILIZATION)]} {
  set utilization $::env(TICAL_UTILIZATION)
  set needed [expr {($std_area + $macro_area) / $utilization}]
  set linear [expr {3.0 * $core_margin_y + 2.0 * $core_margin_x}]
  set die_height [expr {($linear + sqrt($linear * $linear - 6.0 * (4.0 * $core_margin_x * $core_margin_y - $needed))) / 3.0}]
  set die_height [expr {ceil($die_height / 0.96) * 0.96}]
  while 1 {
    lassign [core_size $die_height] die_width core_width core_height core_util
    if {$core_util <= $utilization} break
    set die_height [expr {$die_height + 0.96}]
  }
} else {
  set die_height $frozen_die_height
  lassign [core_size $die_height] die_width core_width core_height core_util
}

set core_left   $core_margin_x
set core_bottom $core_margin_y
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height [expr {100.0 * $core_util}]]

# -----------------------------------------------------------------------------
# Tracks
# -----------------------------------------------------------------------------

# The platform's tracks miss the cells' pin grid (0.48 um by 0.42 um)
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

# -----------------------------------------------------------------------------
# Record rows
# -----------------------------------------------------------------------------

set record [[ord::get_db] findMaster $record_master]
set record_width  [expr {[$record getWidth]  / double($dbu)}]
set record_height [expr {[$record getHeight] / double($dbu)}]

# Each row holds two lanes of two SRAMs. The width left over goes equally to
# the west gap and the centre gap, and the row ends at the core's east edge.
set row_width [expr {4.0 * $record_width + 2.0 * $record_lane_gap + 2.0 * $record_min_gap}]
if {$row_width > $core_width} {
  error [format "record row needs %.2f um but the core is %.2f um wide" $row_width $core_width]
}
set gap [expr {$record_min_gap + ($core_width - $row_width) / 2.0}]

set row_bottom(N) [expr {$core_top - $record_height}]
set row_bottom(M) [expr {$row_bottom(N) - $fit_band_height - $record_height}]

# Macros go exactly to the computed places, on the manufacturing grid, and
# must lie inside the core. Their pins miss the tracks at any offset.
proc place_sram {name x y orientation} {
  global core_left core_bottom core_right core_top
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  set x [expr {round($x / 0.005) * 0.005}]
  set y [expr {round($y / 0.005) * 0.005}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[$box xMin] < round($core_left * $dbu) || [$box yMin] < round($core_bottom * $dbu) ||
      [$box xMax] > round($core_right * $dbu) || [$box yMax] > round($core_top * $dbu)} {
    error "$name does not fit inside the core"
  }
}

foreach {row orientation lanes} $record_rows {
  set x [expr {$core_left + $gap}]
  foreach lane $lanes {
    foreach half {0 1} {
      place_sram u_capture.u_record_${lane}_${half}.u_sram $x $row_bottom($row) $orientation
      set x [expr {$x + $record_width + $record_lane_gap}]
    }
    set x [expr {$x - $record_lane_gap + $gap}]
  }
}
set centre_gap_x [expr {$core_left + $gap + 2.0 * $record_width + $record_lane_gap + $gap / 2.0}]

# -----------------------------------------------------------------------------
# Phase tables
# -----------------------------------------------------------------------------

# Stacked at the east end of the fit band, both with pins south, so that only the
# sine table's pins face the gap (run congestion_tables_r0)
set table [[ord::get_db] findMaster $table_master]
set table_width  [expr {[$table getWidth]  / double($dbu)}]
set table_height [expr {[$table getHeight] / double($dbu)}]
set band_bottom  [expr {$row_bottom(M) + $record_height}]
set table_x      [expr {$core_right - $table_width}]
set table_bottom [expr {$band_bottom + ($fit_band_height - 2.0 * $table_height - $table_gap) / 2.0}]
place_sram u_fit.u_table_cos.u_sram $table_x $table_bottom R0
place_sram u_fit.u_table_sin.u_sram $table_x [expr {$table_bottom + $table_height + $table_gap}] R0

# -----------------------------------------------------------------------------
# Halos
# -----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left   [expr {max($core_left,   [$box xMin] / double($dbu) - $macro_halo)}]
  set bottom [expr {max($core_bottom, [$box yMin] / double($dbu) - $macro_halo)}]
  set right  [expr {min($core_right,  [$box xMax] / double($dbu) + $macro_halo)}]
  set top    [expr {min($core_top,    [$box yMax] / double($dbu) + $macro_halo)}]
  create_blockage -region [list $left $bottom $right $top]
}

# Rows under the SRAMs are cut, so that the follow-pin rails stop short of
# them. Rails through an SRAM touched its own Metal1 (run route_second). A
# row piece narrower than 1.1 stripe pitches, as in the 20 um gap of
# a lane, would reach no TopMetal1 stripe of one net (PDN-0179) and goes too.
cut_rows -halo_width_x $rail_halo -halo_width_y $rail_halo \
  -row_min_width [expr {1.1 * $stripe_tm1_pitch}]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc place_pin_list {names layer edge start step} {
  global die_width die_height pin_size track_pitch_x track_pitch_y
  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list 0 [expr {round($position / $track_pitch_y) * $track_pitch_y}]] }
      east  { set location [list $die_width [expr {round($position / $track_pitch_y) * $track_pitch_y}]] }
      south { set location [list [expr {round($position / $track_pitch_x) * $track_pitch_x}] 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $pin_size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Sample lanes enter west and leave east across the correction band,
# lane 0 southmost, each lane's bits in ascending order
set band_top [expr {$row_bottom(M) - $macro_halo}]
set adc_names {}
set cor_names {}
foreach lane {0 1 2 3} {
  for {set bit 0} {$bit < 12} {incr bit} { lappend adc_names "adc_data\[[expr {12 * $lane + $bit}]\]" }
  lappend adc_names "adc_ovr\[$lane\]"
  for {set bit 0} {$bit < 14} {incr bit} { lappend cor_names "cor_data\[[expr {14 * $lane + $bit}]\]" }
  lappend cor_names "cor_ovr\[$lane\]"
}
lappend cor_names cor_valid

# Sample clocks at the southwest corner, below the first lane
place_pin_list {clk_smp_a clk_smp_b} $pin_layer_horizontal west [expr {$core_bottom + 6.0}] 6.0
set adc_start [expr {$core_bottom + 30.0}]
place_pin_list $adc_names $pin_layer_horizontal west $adc_start \
  [expr {($band_top - $adc_start) / [llength $adc_names]}]
place_pin_list $cor_names $pin_layer_horizontal east $adc_start \
  [expr {($band_top - $adc_start) / [llength $cor_names]}]

# Test, scan, configuration clock and resets on the west part of the south edge
set south_west_names {clk_test clk_cfg test_mode scan_en}
for {set chain 0} {$chain < 8} {incr chain} { lappend south_west_names "scan_in\[$chain\]" }
for {set chain 0} {$chain < 8} {incr chain} { lappend south_west_names "scan_out\[$chain\]" }
lappend south_west_names rst_core_n rst_cfg_n
place_pin_list $south_west_names $pin_layer_vertical south [expr {$core_left + 30.0}] 9.6

# Register port under the centre gap of row M, where u_regs sits
set reg_names {reg_req reg_we reg_ack reg_irq}
for {set bit 0} {$bit < 16} {incr bit} { lappend reg_names "reg_addr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend reg_names "reg_wdata\[$bit\]" "reg_rdata\[$bit\]" }
set reg_step 3.84
place_pin_list $reg_names $pin_layer_vertical south \
  [expr {$centre_gap_x - $reg_step * ([llength $reg_names] - 1) / 2.0}] $reg_step

# -----------------------------------------------------------------------------
# Clock switches
# -----------------------------------------------------------------------------

# The gates of both switches are fixed in the southwest corner beside the
# clock pins. Left to the placer, they are drawn to the centre of their
# thousands of sinks, and the wires from the pins and between the gates
# then cost a nanosecond of insertion delay.
proc place_clock_cells {names x y} {
  set block [ord::get_db_block]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} { set row $candidate }
  }
  if {$row eq ""} { error "no row at y $y for the clock switch" }
  set site_width [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no clock switch cell $name" }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + 2 * $site_width}]
  }
}

set switch_x [expr {int(($core_left + 12.0) * $dbu)}]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
place_clock_cells {
  u_clocks.u_core_switch.u_gate_0 u_clocks.u_core_switch.u_gate_1
  u_clocks.u_core_switch.third.u_gate_2 u_clocks.u_core_switch.root.u_combine
} $switch_x [expr {int($core_bottom * $dbu) + 2 * $row_pitch}]
place_clock_cells {
  u_clocks.u_conf_switch.u_gate_0 u_clocks.u_conf_switch.u_gate_1
  u_clocks.u_conf_switch.root.u_combine
} $switch_x [expr {int($core_bottom * $dbu) + 4 * $row_pitch}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins left unplaced: $unplaced" }

tical_save $::env(TICAL_OUT_ODB)
