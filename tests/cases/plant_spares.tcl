# =============================================================================
# plant_spares.tcl
# Test spare cells in place of fill on a routed copy
# =============================================================================

read_db $::env(TICAL_IN_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# Six groups on a three by two grid of the core, each with the cells that
# release 1.3 names. The inputs are tied by the seed patch, not here.
set group_columns {0.15 0.50 0.85}
set group_rows    {0.25 0.75}
set group_cells {
  buf    sg13g2_buf_4     1
  nand2  sg13g2_nand2_2   1
  inv    sg13g2_inv_2     2
  diode  sg13g2_antennanp 2
  tielo  sg13g2_tielo     1
  tiehi  sg13g2_tiehi     1
}
set fill_masters  {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set search_um     60.0
set clearance     200

set core [$block getCoreArea]

# -----------------------------------------------------------------------------
# Fill runs and wiring
# -----------------------------------------------------------------------------

# Fill in each row, by x
set rows [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
}
dict for {y fills} $rows { dict set rows $y [lsort -integer -index 0 $fills] }

# A spare lands on cell area that the router left open on Metal1 and
# Metal2, because the kit's cells carry Metal1 shapes that fill does not and
# their pins are reached through Metal2. Wiring seldom leaves its pins'
# extent by much, so nets are picked by that extent and a margin.
proc wiring_boxes {x_min y_min x_max y_max} {
  set margin 30000
  set boxes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set box [$net getTermBBox]
    if {[$box xMax] + $margin < $x_min || [$box xMin] - $margin > $x_max
        || [$box yMax] + $margin < $y_min || [$box yMin] - $margin > $y_max} continue
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $shape]} {
        set item [$shape cget -shape]
        set layer [expr {[$item isVia] ? [[[$item getTechVia] getBottomLayer] getName] : [[$item getTechLayer] getName]}]
        if {$layer in {Metal1 Metal2}} { lappend boxes [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]] }
      }
    }
  }
  return $boxes
}

proc clear_of {boxes x_min y_min x_max y_max} {
  foreach box $boxes {
    lassign $box a b c d
    if {$a < $x_max && $c > $x_min && $b < $y_max && $d > $y_min} { return 0 }
  }
  return 1
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set seed {}
set group 0
set site_height [[lindex [$block getRows] 0] getSite]
set site_height [$site_height getHeight]
foreach fraction_y $group_rows {
  foreach fraction_x $group_columns {
    set prefix spare_g[format %02d $group]
    set center_x [expr {int([$core xMin] + $fraction_x * [$core dx])}]
    set center_y [expr {int([$core yMin] + $fraction_y * [$core dy])}]
    set reach [expr {int($search_um * 1000)}]
    set boxes [wiring_boxes [expr {$center_x - $reach}] [expr {$center_y - $reach}] \
      [expr {$center_x + $reach}] [expr {$center_y + $reach}]]

    lappend seed "net ${prefix}_lo" "net ${prefix}_hi"
    foreach {short master_name count} $group_cells {
      set master [$db findMaster $master_name]
      set width [$master getWidth]
      for {set index 0} {$index < $count} {incr index} {
        set name [expr {$short in {tielo tiehi} ? "${prefix}_$short" : "${prefix}_${short}_$index"}]

        # Nearest run of abutting fill that is wide enough and clear
        set best {}
        dict for {y fills} $rows {
          if {abs($y - $center_y) > $reach} continue
          for {set first 0} {$first < [llength $fills]} {incr first} {
            lassign [lindex $fills $first] start
            if {abs($start - $center_x) > $reach} continue
            set end $start
            set last $first
            while {$last < [llength $fills]} {
              lassign [lindex $fills $last] x w
              if {$x != $end} break
              set end [expr {$x + $w}]
              if {$end - $start >= $width} break
              incr last
            }
            if {$end - $start < $width} continue
            if {![clear_of $boxes [expr {$start - $clearance}] $y [expr {$start + $width + $clearance}] [expr {$y + $site_height}]]} continue
            set distance [expr {abs($start - $center_x) + abs($y - $center_y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
              set best [list $distance $y $first $last $start $end]
            }
          }
        }
        if {![llength $best]} { error "plant_spares: no room for $name near $center_x $center_y" }
        lassign $best distance y first last start end

        # The fill under the spare goes, and what is left of the run is filled again
        set orient [[lindex [lindex [dict get $rows $y] $first] 2] getOrient]
        foreach item [lrange [dict get $rows $y] $first $last] {
          odb::dbInst_destroy [lindex $item 2]
        }
        dict set rows $y [lreplace [dict get $rows $y] $first $last]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $start $y
        $inst setPlacementStatus PLACED
        set x [expr {$start + $width}]
        set fill_index 0
        while {$x < $end} {
          foreach fill_name $fill_masters {
            set fill [$db findMaster $fill_name]
            if {$x + [$fill getWidth] <= $end} break
          }
          set filler [odb::dbInst_create $block $fill "FILLER_${name}_$fill_index"]
          $filler setOrient $orient
          $filler setLocation $x $y
          $filler setPlacementStatus PLACED
          incr x [$fill getWidth]
          incr fill_index
        }

        # Inputs go to the low tie
        switch $short {
          tielo { lappend seed "connect $name L_LO ${prefix}_lo" }
          tiehi { lappend seed "connect $name L_HI ${prefix}_hi" }
          diode {}
          default {
            foreach mterm [$master getMTerms] {
              if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                lappend seed "connect $name [$mterm getName] ${prefix}_lo"
              }
            }
          }
        }
        puts "plant_spares: $name [$master getName] at [expr {$start / 1000.0}] [expr {$y / 1000.0}] um"
      }
    }
    incr group
  }
}

global_connect
check_placement -verbose

write_db $::env(TICAL_OUT_ODB)
set channel [open $::env(TICAL_SEED_PATCH) w]
puts $channel "# Ties for the planted spares"
foreach line $seed { puts $channel $line }
close $channel
