# =============================================================================
# spares.tcl
# Spare cell groups in the base layers
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl
source $::env(TICAL_ROOT)/flow/spares_check.tcl

tical_load $::env(TICAL_IN_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# Groups stand on a grid of this pitch over the standard-cell area. A point
# that falls near a macro's halo is dropped, and the sites that are then
# farther than the reach from every group get one more group each.
set spare_pitch_x     240.0
set spare_pitch_y     220.0
set spare_reach       150.0
set spare_reach_limit 200.0
set spare_keep_out    2.0
set spare_sample      20.0

# Mix of one group. A register's scan input is left for the chain stitching,
# which cannot take it off a held tie net.
set spare_registers {reg 2 sg13g2_sdfrbp_1}
set spare_gates {
  inv    2 sg13g2_inv_2
  nand2  2 sg13g2_nand2_2
  nor2   2 sg13g2_nor2_2
  a21oi  1 sg13g2_a21oi_2
  o21ai  1 sg13g2_o21ai_1
  mux2   1 sg13g2_mux2_2
  xor2   1 sg13g2_xor2_1
  buf    2 sg13g2_buf_4
  diode  2 sg13g2_antennanp
}

# Groups whose centre lies within this distance of the core's south edge
# also hold two configuration-clock registers
set spare_conf_band 150.0

# -----------------------------------------------------------------------------
# Clocks and resets of the spare registers
# -----------------------------------------------------------------------------

proc switch_root_net {switch} {
  set inst [[ord::get_db_block] findInst $switch.root.u_combine]
  if {$inst eq "NULL"} { error "spares: no switch output cell $switch.root.u_combine" }
  return [[$inst findITerm Y] getNet]
}

# The reset of a domain is the one on most registers clocked straight from
# its switch, outside the clock gates
proc domain_reset_net {root} {
  set count [dict create]
  foreach iterm [$root getITerms] {
    set reset [[$iterm getInst] findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
    dict incr count [[$reset getNet] getName]
  }
  if {![dict size $count]} { error "spares: no reset on the registers of [$root getName]" }
  set best ""
  set most 0
  foreach name [lsort [dict keys $count]] {
    if {[dict get $count $name] > $most} {
      set best $name
      set most [dict get $count $name]
    }
  }
  puts "spares: reset $best on $most registers of [$root getName]"
  return [[ord::get_db_block] findNet $best]
}

set core_clock [switch_root_net u_clocks.u_core_switch]
set conf_clock [switch_root_net u_clocks.u_conf_switch]
set core_reset [domain_reset_net $core_clock]
set conf_reset [domain_reset_net $conf_clock]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "spares: no scan_en net" }

# -----------------------------------------------------------------------------
# Free standard-cell area
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                   [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
# Macros and their halos, which the floorplan holds as placement blockages
set blocked_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend blocked_boxes [$inst getBBox]
}
foreach blockage [$block getBlockages] { lappend blocked_boxes [$blockage getBBox] }
set blocked_boxes [lmap box $blocked_boxes {
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
       [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}]

proc in_blocked {x y margin} {
  global blocked_boxes
  foreach box $blocked_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} { return 1 }
  }
  return 0
}

proc nearest_distance {x y points} {
  set best 1e9
  foreach point $points {
    lassign $point px py
    set distance [expr {hypot($x - $px, $y - $py)}]
    if {$distance < $best} { set best $distance }
  }
  return $best
}

# Sample points of the standard-cell area, every spare_sample microns
lassign $core_box core_x0 core_y0 core_x1 core_y1
set samples {}
for {set y [expr {$core_y0 + $spare_sample / 2}]} {$y < $core_y1} {set y [expr {$y + $spare_sample}]} {
  for {set x [expr {$core_x0 + $spare_sample / 2}]} {$x < $core_x1} {set x [expr {$x + $spare_sample}]} {
    if {![in_blocked $x $y 0.0]} { lappend samples [list $x $y] }
  }
}

# -----------------------------------------------------------------------------
# Group centres
# -----------------------------------------------------------------------------

# A group spans about 48 um and up to three rows. Its centre must leave that
# much room inside the core, outside every keep-out and clear of the other
# groups.
set half_width  26.0
set half_height 12.0
proc usable {x y} {
  global core_x0 core_y0 core_x1 core_y1 half_width half_height spare_keep_out centres
  if {$x - $half_width < $core_x0 || $x + $half_width > $core_x1} { return 0 }
  if {$y - $half_height < $core_y0 || $y + $half_height > $core_y1} { return 0 }
  foreach centre $centres {
    lassign $centre gx gy
    if {abs($x - $gx) < 2 * $half_width + 4 && abs($y - $gy) < 2 * $half_height + 4} { return 0 }
  }
  foreach dx [list -$half_width 0 $half_width] {
    foreach dy [list -$half_height 0 $half_height] {
      if {[in_blocked [expr {$x + $dx}] [expr {$y + $dy}] $spare_keep_out]} { return 0 }
    }
  }
  return 1
}

set centres {}
for {set y [expr {$core_y0 + $spare_pitch_y / 2}]} {$y < $core_y1} {set y [expr {$y + $spare_pitch_y}]} {
  for {set x [expr {$core_x0 + $spare_pitch_x / 2}]} {$x < $core_x1} {set x [expr {$x + $spare_pitch_x}]} {
    if {[usable $x $y]} { lappend centres [list $x $y] }
  }
}
set on_grid [llength $centres]

# Sites left out of reach get a group at the usable point nearest to the
# farthest of them. A site that no new group brings nearer (a narrow pocket
# between halos) keeps its distance, which may not exceed the limit.
set distances {}
foreach sample $samples { lappend distances [nearest_distance {*}$sample $centres] }
set pockets 0
while 1 {
  set worst 0.0
  set worst_index -1
  set position 0
  foreach distance $distances {
    if {$distance > $worst} {
      set worst $distance
      set worst_index $position
    }
    incr position
  }
  if {$worst <= $spare_reach} break
  lassign [lindex $samples $worst_index] wx wy
  set best {}
  set best_distance 1e9
  foreach sample $samples {
    lassign $sample sx sy
    set distance [expr {hypot($sx - $wx, $sy - $wy)}]
    if {$distance >= $best_distance || ![usable $sx $sy]} continue
    set best_distance $distance
    set best $sample
  }
  if {$best eq "" || $best_distance >= $worst - $spare_sample} {
    if {$worst > $spare_reach_limit} { error "spares: a site at ($wx, $wy) is [format %.0f $worst] um from every group" }
    lset distances $worst_index [expr {-$worst}]
    puts [format "spares: site (%.0f, %.0f) in a pocket, %.0f um from the nearest group" $wx $wy $worst]
    incr pockets
    continue
  }
  lappend centres $best
  lassign $best bx by
  set position 0
  foreach sample $samples distance $distances {
    lassign $sample sx sy
    set reach [expr {hypot($sx - $bx, $sy - $by)}]
    if {$reach < abs($distance)} { lset distances $position $reach }
    incr position
  }
}
set worst 0.0
foreach distance $distances { set worst [expr {max($worst, abs($distance))}] }

# Groups are numbered from south-west to north-east
set centres [lsort -real -index 0 $centres]
set centres [lsort -real -index 1 $centres]
puts [format "spares: %d groups, %d on the %.0f x %.0f um grid, every site within %.0f um of a group (%d sample sites in pockets over %.0f um)" \
  [llength $centres] $on_grid $spare_pitch_x $spare_pitch_y $worst $pockets $spare_reach]

# -----------------------------------------------------------------------------
# Placement in rows
# -----------------------------------------------------------------------------

proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} { return $row }
  }
  error "spares: no row at y = [expr {$y / 1000.0}] um"
}

# Cells of one row are abutted from x, snapped to the row's sites
proc place_row {insts x y} {
  set row [row_at $y]
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set x [expr {$origin + int(($x - $origin) / $site) * $site}]
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

proc make_inst {master name} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "spares: no master $master" }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if {$inst eq "NULL"} { error "spares: cannot create $name" }
  return $inst
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "spares: [$inst getName] has no pin $pin" }
  $iterm connect $net
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

set report [open $::env(TICAL_FLOW_DIR)/reports/spares.txt w]
puts $report "# Spare groups of tical, written by flow/spares.tcl"
puts $report "# group x_um y_um registers cells"
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set totals [dict create]
set spare_names {}

set index 0
foreach centre $centres {
  lassign $centre cx cy
  set group [format "spare_g%02d" $index]
  set low  [odb::dbNet_create $block ${group}_lo]
  set high [odb::dbNet_create $block ${group}_hi]
  set tie_low  [make_inst sg13g2_tielo ${group}_tielo]
  set tie_high [make_inst sg13g2_tiehi ${group}_tiehi]
  connect_pin $tie_low L_LO $low
  connect_pin $tie_high L_HI $high

  # Registers
  set registers {}
  set conf_registers {}
  set domains [list core $core_clock $core_reset]
  if {$cy - $core_y0 < $spare_conf_band} { lappend domains conf $conf_clock $conf_reset }
  foreach {domain clock reset} $domains {
    lassign $spare_registers kind count master
    set prefix [expr {$domain eq "core" ? "reg" : "conf_reg"}]
    set list_name [expr {$domain eq "core" ? "registers" : "conf_registers"}]
    for {set number 0} {$number < $count} {incr number} {
      set inst [make_inst $master ${group}_${prefix}_$number]
      connect_pin $inst CLK $clock
      connect_pin $inst RESET_B $reset
      connect_pin $inst D $low
      connect_pin $inst SCE $scan_enable
      lappend $list_name $inst
      dict incr totals $master
    }
  }

  # Gates and diodes, inputs on the group's low tie
  set gates [list $tie_low $tie_high]
  foreach {kind count master} $spare_gates {
    for {set number 0} {$number < $count} {incr number} {
      set inst [make_inst $master ${group}_${kind}_$number]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
        if {$kind eq "diode"} continue
        $iterm connect $low
      }
      lappend gates $inst
      dict incr totals $master
    }
  }

  # The gates take the centre's row, the core registers the row below and
  # the configuration registers the one below that
  set x [expr {round(($cx - $half_width + 2.0) * 1000)}]
  set y [expr {round($cy * 1000)}]
  place_row $gates $x $y
  place_row $registers $x [expr {$y - $row_height}]
  if {[llength $conf_registers]} { place_row $conf_registers $x [expr {$y - 2 * $row_height}] }
  set registers [concat $registers $conf_registers]

  foreach inst [concat $registers $gates] { lappend spare_names [$inst getName] }
  puts $report [format "%s %.1f %.1f %d %d" $group $cx $cy [llength $registers] \
    [expr {[llength $registers] + [llength $gates]}]]
  incr index
}

dict incr totals sg13g2_tielo $index
dict incr totals sg13g2_tiehi $index
puts $report "# cells by master"
foreach master [lsort [dict keys $totals]] {
  puts $report "total $master [dict get $totals $master]"
}
close $report
puts "spares: [llength $spare_names] cells in $index groups"
foreach master [lsort [dict keys $totals]] {
  puts "spares: [dict get $totals $master] $master"
}

# -----------------------------------------------------------------------------
# Supplies and protection
# -----------------------------------------------------------------------------

global_connect

# The spare gates, buffers, ties and diodes are held against repair and
# buffer removal. The spare registers stay free, since the tree builder stops
# on a dont_touch register.
foreach name $spare_names {
  set inst [$block findInst $name]
  if {[[$inst getMaster] isSequential]} continue
  $inst setDoNotTouch 1
}
for {set group 0} {$group < [llength $centres]} {incr group} {
  foreach suffix {lo hi} {
    [$block findNet [format "spare_g%02d_%s" $group $suffix]] setDoNotTouch 1
  }
}

spares_check_clocks

tical_save $::env(TICAL_OUT_ODB)
