# =============================================================================
# check_floorplan.tcl
# Placed design and flow settings against floorplan targets
# =============================================================================

# Floorplan and scan targets. The flow settings are read only to be compared
# with them, never used in their place.
set target_utilization  0.52
set utilization_limit   0.005
set frozen_die          {1968.48 1312.32}
set target_aspect       1.5
set record_lane_gap     20.0
set record_min_gap      60.0
set fit_band_height     520.0
set fit_band_limit      10.0
set halo_min            10.0
set top_signal_layer    Metal5
set expected_rows {
  R0 {u_capture.u_record_2_0.u_sram u_capture.u_record_2_1.u_sram
      u_capture.u_record_3_0.u_sram u_capture.u_record_3_1.u_sram}
  MX {u_capture.u_record_0_0.u_sram u_capture.u_record_0_1.u_sram
      u_capture.u_record_1_0.u_sram u_capture.u_record_1_1.u_sram}
}
set table_names {u_fit.u_table_cos.u_sram u_fit.u_table_sin.u_sram}

set failures 0
proc check {ok item message} {
  global failures
  if {$ok} {
    puts "PASS $item"
  } else {
    puts "FAIL $item $message"
    incr failures
  }
}

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------

# Read in an interpreter of their own, so that no setting replaces a target
set settings [interp create]
$settings eval [list source $::env(TICAL_ROOT)/flow/tical_settings.tcl]
proc setting {name} { return [$::settings eval [list set $name]] }

set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set top_index [lsearch $layers $top_signal_layer]
foreach name {signal_layer_min signal_layer_max clock_layer_min clock_layer_max} {
  set value [setting $name]
  set index [lsearch $layers $value]
  check [expr {$index >= 0 && $index <= $top_index}] settings/$name "$value is above $top_signal_layer"
}
check [expr {abs([setting target_utilization] - $target_utilization) < 1e-9}] settings/utilization \
  "[setting target_utilization], not $target_utilization"
check [expr {abs([setting die_aspect] - $target_aspect) < 1e-9}] settings/aspect \
  "[setting die_aspect], not $target_aspect"
check [expr {[setting macro_halo] >= $halo_min}] settings/halo "[setting macro_halo] um is under $halo_min um"
check [expr {[setting record_lane_gap] == $record_lane_gap && [setting record_min_gap] >= $record_min_gap}] \
  settings/record_gaps "lane gap [setting record_lane_gap] um, least gap [setting record_min_gap] um"

# -----------------------------------------------------------------------------
# Utilization at start
# -----------------------------------------------------------------------------

# Cells and SRAMs of the floorplan database, before scan and repair
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(TICAL_FLOORPLAN_ODB)
set start_block [[$start_db getChip] getBlock]
set dbu [$start_block getDbUnitsPerMicron]
set area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core [$start_block getCoreArea]
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
# The core was sized for 52% at RTL freeze and its outline is held since,
# so logic added after the freeze raises the start figure. A core larger
# than that sizing fails, and the figure is printed.
check [expr {$utilization >= $target_utilization - $utilization_limit}] utilization/start \
  [format "%.2f%%, below %.1f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
puts [format "      utilization at start %.2f%%" [expr {100 * $utilization}]]

# -----------------------------------------------------------------------------
# Placed design
# -----------------------------------------------------------------------------

read_db $::env(TICAL_PLACED_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

set aspect [expr {[$die dx] / double([$die dy])}]
set die_size [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
check [expr {abs([lindex $die_size 0] - [lindex $frozen_die 0]) < 0.01 && abs([lindex $die_size 1] - [lindex $frozen_die 1]) < 0.01}] \
  die/outline [format "%.2f x %.2f um, the outline at RTL freeze is %.2f x %.2f um" {*}$die_size {*}$frozen_die]
check [expr {abs($aspect - $target_aspect) < 0.001}] die/aspect [format "%.4f, long side west-east" $aspect]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

proc sram {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

foreach {orientation names} $expected_rows {
  set previous ""
  set lane_index 0
  foreach name $names {
    set inst [sram $name]
    check [expr {[$inst getOrient] eq $orientation}] orientation/$name "[$inst getOrient], not $orientation"
    check [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] fixed/$name [$inst getPlacementStatus]
    set box [$inst getBBox]
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {$lane_index % 2} {
        check [expr {abs($gap - $record_lane_gap) < 0.01}] lane_gap/$name [format "%.2f um" $gap]
      } else {
        check [expr {$gap >= $record_min_gap}] centre_gap/$name [format "%.2f um" $gap]
      }
    } else {
      set gap [um [expr {[$box xMin] - [$core xMin]}]]
      check [expr {$gap >= $record_min_gap}] west_gap/$name [format "%.2f um" $gap]
    }
    set previous $inst
    incr lane_index
  }
}

set north [sram u_capture.u_record_2_0.u_sram]
set south [sram u_capture.u_record_0_0.u_sram]
check [expr {[um [expr {[$core yMax] - [[$north getBBox] yMax]}]] < 1.0}] row_n/north_edge \
  "row N is not at the north edge"
set band [um [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]
check [expr {abs($band - $fit_band_height) <= $fit_band_limit}] fit_band/height [format "%.1f um" $band]

foreach name $table_names {
  set box [[sram $name] getBBox]
  check [expr {[um [expr {[$core xMax] - [$box xMax]}]] < 1.0}] table/east_end/$name "not at the east end"
  check [expr {[$box yMin] >= [[$south getBBox] yMax] && [$box yMax] <= [[$north getBBox] yMin]}] \
    table/fit_band/$name "outside the fit band"
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# Each SRAM keeps a hard blockage of at least the halo around it, and no
# standard cell lies inside one.
set blockages {}
foreach blockage [$block getBlockages] { lappend blockages [$blockage getBBox] }
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { lappend cells [$inst getBBox] }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($halo_min * $dbu)}]
  set x1 [expr {max([$core xMin], [$box xMin] - $halo)}]
  set y1 [expr {max([$core yMin], [$box yMin] - $halo)}]
  set x2 [expr {min([$core xMax], [$box xMax] + $halo)}]
  set y2 [expr {min([$core yMax], [$box yMax] + $halo)}]
  set covered 0
  foreach blockage $blockages {
    if {[$blockage xMin] <= $x1 && [$blockage yMin] <= $y1 && [$blockage xMax] >= $x2 && [$blockage yMax] >= $y2} {
      set covered 1
      break
    }
  }
  check $covered keepout/[$inst getName] "no blockage covers it with a $halo_min um halo"
  set intruders 0
  foreach cell $cells {
    if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} { incr intruders }
  }
  check [expr {$intruders == 0}] halo/[$inst getName] "$intruders cells inside the halo"
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc pin_side {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
proc pin_y {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set side [pin_side $bterm]
  switch -glob $name {
    adc_* { set expected west }
    cor_* { set expected east }
    clk_smp_* { set expected west }
    default { set expected south }
  }
  if {$side ne $expected} { lappend misplaced "$name $side" }
  if {[regexp {^(adc_data|cor_data)\[(\d+)\]$} $name -> bus bit]} {
    set width [expr {$bus eq "adc_data" ? 12 : 14}]
    lappend lane_y($side,[expr {$bit / $width}]) [pin_y $bterm]
  } elseif {[regexp {^(adc_ovr|cor_ovr)\[(\d+)\]$} $name -> bus lane]} {
    lappend lane_y($side,$lane) [pin_y $bterm]
  } elseif {[string match clk_smp_* $name]} {
    lappend clock_y [pin_y $bterm]
  }
}
foreach side {west east} {
  set ordered 1
  for {set lane 1} {$lane < 4} {incr lane} {
    set lower [tcl::mathfunc::max {*}$lane_y($side,[expr {$lane - 1}])]
    set upper [tcl::mathfunc::min {*}$lane_y($side,$lane)]
    if {$lower >= $upper} { set ordered 0 }
  }
  check $ordered pins/$side/lane_order "lanes are not in order, lane 0 southmost"
}
check [expr {[tcl::mathfunc::max {*}$clock_y] < [tcl::mathfunc::min {*}$lane_y(west,0)]}] \
  pins/sample_clocks "clk_smp_a and clk_smp_b are not at the southwest corner"
check [expr {[llength $misplaced] == 0}] pins/sides "[llength $misplaced] pins off their edge: [lrange $misplaced 0 5]"

# -----------------------------------------------------------------------------
# Signal layers and scan
# -----------------------------------------------------------------------------

set high 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[lsearch $layers [[$shape getTechLayer] getName]] > $top_index} { incr high }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[lsearch $layers [[$box getTechLayer] getName]] > $top_index} { incr high }
    }
  }
}
check [expr {$high == 0}] layers/signal "$high signal shapes above $top_signal_layer"

# Repair buffers the scan enable, so its source is traced through buffers
proc buffered_source {net} {
  for {set level 0} {$level < 100} {incr level} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set scan_flops 0
set plain_flops {}
set loose_enables 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set name [$inst getName]
  if {[string match sg13g2_sdf* [$master getName]]} {
    incr scan_flops
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [buffered_source $net] ne "scan_en"} { incr loose_enables }
  } elseif {[string match sg13g2_*lgcp* [$master getName]]} {
    continue
  } elseif {![string match u_clocks.u_co*_switch.* $name] && ![string match u_clocks.u_run_*_sync.* $name]
            && ![string match u_clocks.rate_switch* $name] && ![string match u_clocks.scan_seen_* $name]} {
    lappend plain_flops $name
  }
}
check [expr {$scan_flops > 0}] scan/flops "no scan flops"
check [expr {[llength $plain_flops] == 0}] scan/replaced \
  "[llength $plain_flops] flops outside clock control are not scan flops: [lrange $plain_flops 0 4]"
check [expr {$loose_enables == 0}] scan/enable "$loose_enables scan flops not on scan_en"
puts "      $scan_flops scan flops"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Each chain is followed from its scan_in port through SCD and Q, across
# buffers, to its scan_out port. Every scan flop must lie on exactly one chain.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc next_in_chain {net} {
  set nets [list $net]
  for {set level 0} {$level < 20 && [llength $nets]} {incr level} {
    set buffered {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
      }
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop $inst] }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]} {
          lappend buffered [[$inst findITerm X] getNet]
        }
        # scan_out is gated by scan_en at the end of each chain. Setup repair
        # may swap the gate's two inputs, so the chain may enter on either.
        if {[string match sg13g2_and2_* $master]} {
          lappend buffered [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $buffered
  }
  return [list none ""]
}

set chain_count 8
set on_chain 0
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set last ""
  set end none
  while {$net ne "NULL" && $length <= $scan_flops} {
    lassign [next_in_chain $net] kind item
    if {$kind ne "flop"} { set end $kind; set end_port $item; break }
    incr length
    set last $item
    set net [[$item findITerm Q] getNet]
  }
  check [expr {$end eq "port" && $end_port eq "scan_out\[$chain\]"}] chain/$chain/ends \
    "scan_in\[$chain\] does not reach scan_out\[$chain\] ($length flops, ends: $end)"
  if {$last ne ""} {
    check [expr {![string match *sync_stage1* [$last getName]]}] chain/$chain/last \
      "ends on the synchronizer first stage [$last getName]"
  }
  incr on_chain $length
  lappend chain_lengths $length
}
check [expr {$on_chain == $scan_flops}] chain/all "$on_chain of $scan_flops scan flops on the chains"
puts "      chain lengths: [join $chain_lengths { }]"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all targets met"
