# =============================================================================
# change.tcl
# Metal-only layout patch on a routed database
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl

set change_script [file normalize [info script]]
set change_dir    [file normalize $::env(TICAL_CHANGE_DIR)]
set work_dir      $change_dir/work
set python        [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set def_tool      $tical_root/flow/change_def.py
file mkdir $work_dir

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

set spare_pattern     {^spare_g[0-9]+_}
set diode_pattern     {^spare_g[0-9]+_diode_[0-9]+$}
set antenna_rounds    3

# A touched pin that only a held wire can free never converges, and the
# router's last default passes then take minutes each (a spare under base
# Metal2, 16 shorts after 60 passes). The route stops earlier and reports.
set route_iterations  30

proc change_error {message} {
  error "change: $message"
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_lines {path lines} {
  set channel [open $path w]
  foreach line $lines { puts $channel $line }
  close $channel
}

proc run_logged {log args} {
  if {[catch {exec {*}$args >& $log} message]} {
    puts [exec tail -20 $log]
    change_error "[file tail [lindex $args 0]] failed, see $log"
  }
}

# The database keeps the brackets of bus names escaped, a patch may not
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\[ \\[ \] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} { return $object }
  }
  return NULL
}

proc signal_iterm {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} { lappend found $iterm }
  }
  return $found
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# Centre-line length of each layer and the via count of a net's wire. The
# wire's own getLength comes back as a pointer in Tcl.
proc wire_lengths {net} {
  set lengths [dict create vias 0]
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $lengths }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set item [$shape cget -shape]
      if {[$item isVia]} {
        dict incr lengths vias
        continue
      }
      set long [expr {max([$item getDX], [$item getDY])}]
      set wide [expr {min([$item getDX], [$item getDY])}]
      dict incr lengths [[$item getTechLayer] getName] [expr {$long - $wide}]
    }
  }
  return $lengths
}

proc total_length {lengths} {
  set total 0
  dict for {layer length} $lengths {
    if {$layer ne "vias"} { incr total $length }
  }
  return $total
}

# =============================================================================
# Scratch session: route the touched nets with every other net held
# =============================================================================

# Every untouched net comes in as special wiring, so the router treats its
# shapes as fixed and neither global nor detailed route can move them. The
# scratch design is read from DEF, which carries nothing of the base's
# guides or access points.
if {[info exists ::env(TICAL_CHANGE_SCRATCH)]} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master [list $record_master $table_master] {
    read_lef $sram_dir/lef/$master.lef
  }
  read_def $work_dir/held.def
  tical_routing_layers

  set block   [ord::get_db_block]
  set touched [split [string trim [read_file $work_dir/touched.txt]] \n]
  set drc_file $work_dir/route_drc.rpt
  file delete -force $drc_file

  # ---------------------------------------------------------------------------
  # Route
  # ---------------------------------------------------------------------------

  pin_access
  global_route -congestion_report_file $work_dir/congestion.rpt -verbose
  detailed_route -output_drc $drc_file -or_seed 1 -verbose 1 -droute_end_iter $route_iterations

  # ---------------------------------------------------------------------------
  # Antenna mends
  # ---------------------------------------------------------------------------

  # repair_antennas would insert new diodes. A violating net takes the
  # nearest free spare diode instead and is routed again.
  proc violating_nets {names} {
    set found {}
    foreach name $names {
      set net [[ord::get_db_block] findNet $name]
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      if {[check_antennas -net $name]} { lappend found $name }
    }
    return $found
  }

  proc nearest_diode {net} {
    global diode_pattern
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} { lappend sinks [$iterm getBBox] }
    }
    set best NULL
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp $diode_pattern [$inst getName]] || ![is_diode $inst]} continue
      set iterm [lindex [signal_iterm $inst] 0]
      if {[$iterm getNet] ne "NULL"} continue
      lassign [$inst getLocation] x y
      foreach box $sinks {
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best $iterm
          set best_distance $distance
        }
      }
    }
    return [list $best $best_distance]
  }

  # A net left without a free diode keeps its violation, which fails the
  # block check in the main session
  set mends {}
  for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set mended 0
    foreach name [violating_nets $touched] {
      set net [$block findNet $name]
      lassign [nearest_diode $net] iterm distance
      if {$iterm eq "NULL"} continue
      $iterm connect $net
      odb::dbWire_destroy [$net getWire]
      lappend mends "connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name # round $round, [format %.1f [expr {$distance / 1000.0}]] um"
      incr mended
    }
    if {!$mended} break
    global_route -congestion_report_file $work_dir/congestion.rpt
    detailed_route -output_drc $drc_file -or_seed 1 -verbose 1 -droute_end_iter $route_iterations
  }
  write_lines $work_dir/diodes.patch $mends
  write_def $work_dir/routed.def
  exit
}

# =============================================================================
# Main session
# =============================================================================

set step_times {}
set step_start [clock seconds]
set run_start  $step_start
proc step_done {name} {
  global step_times step_start
  set now [clock seconds]
  lappend step_times $name [expr {$now - $step_start}]
  puts "change: $name done in [expr {$now - $step_start}] s"
  set step_start $now
}

# -----------------------------------------------------------------------------
# Base
# -----------------------------------------------------------------------------

# Libraries and constraints are not read: nothing here is timed
set base_odb   [file normalize $::env(TICAL_CHANGE_BASE)]
set patch_file [file normalize $::env(TICAL_CHANGE_PATCH)]
foreach path [list $base_odb $patch_file] {
  if {![file readable $path]} { change_error "cannot read $path" }
}
read_db $base_odb
set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]

# The scratch session reads these LEFs, so the base must hold no others
set libraries [lsort [lmap library [$db getLibs] { $library getName }]]
set expected  [lsort [list sg13g2_stdcell $record_master $table_master]]
if {$libraries ne $expected || [$tech getName] ne "sg13g2_tech"} {
  change_error "base libraries $libraries, expected $expected"
}

# Widths, spacings and via shapes for the DEF work
set layer_widths {}
set layer_spacings {}
foreach layer $track_layers {
  lappend layer_widths --width $layer=[[$tech findLayer $layer] getWidth]
}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getSpacing] > 0} {
    lappend layer_spacings --spacing [$layer getName]=[$layer getSpacing]
  }
}
set via_lines {}
foreach via [concat [$tech getVias] [$block getVias]] {
  foreach box [$via getBoxes] {
    lappend via_lines "[$via getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
write_lines $work_dir/vias.txt $via_lines

step_done base

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

# A spare may take any pin. A base cell may only have the D pin of a
# register moved, and the supply nets are never touched.
proc patch_iterm {inst_name pin_name where} {
  global spare_pattern
  set inst [find_object Inst $inst_name]
  if {$inst eq "NULL"} { change_error "$where: unknown instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { change_error "$where: [$inst getName] has no pin $pin_name" }
  if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
    change_error "$where: $inst_name/$pin_name is a supply pin"
  }
  if {![regexp $spare_pattern [$inst getName]]} {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || $pin_name ne "D"} {
      change_error "$where: $inst_name is not a spare and $pin_name is not a register D pin"
    }
  }
  return $iterm
}

proc patch_net {net_name where} {
  set net [find_object Net $net_name]
  if {$net eq "NULL"} { change_error "$where: unknown net $net_name" }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    change_error "$where: net $net_name is a supply net"
  }
  return $net
}

# Pins before the change, so that the report can show what each net gained
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] { lappend pins PIN/[$bterm getName] }
  return [lsort $pins]
}

set touched      [dict create]
set new_nets     {}
set patch_pins   {}
set base_lengths [dict create]
set base_pins    [dict create]

proc touch {net} {
  global touched base_lengths base_pins
  set name [$net getName]
  if {[dict exists $touched $name]} return
  dict set touched $name 1
  dict set base_lengths $name [total_length [wire_lengths $net]]
  dict set base_pins $name [net_pins $net]
}

# The spare gates and their tie nets are dont_touch in the base, which odb
# enforces on every connection, so the hold is lifted for the edit alone and
# put back after it
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object eq "NULL" || $object eq ""} continue
    if {[$object isDoNotTouch]} {
      lappend held $object
      $object setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} { $iterm disconnect }
  if {$net ne ""} { $iterm connect $net }
  foreach object $held { $object setDoNotTouch 1 }
}

proc apply_patch {path} {
  global block new_nets patch_pins base_pins
  set number 0
  set count 0
  foreach line [split [read_file $path] \n] {
    incr number
    set where "[file tail $path] line $number"
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {![llength $words]} continue
    incr count
    switch -- [lindex $words 0] {
      net {
        if {[llength $words] != 2} { change_error "$where: expected: net NAME" }
        set name [lindex $words 1]
        if {[find_object Net $name] ne "NULL"} { change_error "$where: net $name exists" }
        set net [odb::dbNet_create $block $name]
        touch $net
        dict set base_pins [$net getName] {}
        lappend new_nets [$net getName]
      }
      connect {
        if {[llength $words] != 4} { change_error "$where: expected: connect INST PIN NET" }
        lassign $words keyword inst_name pin_name net_name
        set iterm [patch_iterm $inst_name $pin_name $where]
        set net [patch_net $net_name $where]
        set old [$iterm getNet]
        if {$old ne "NULL"} { touch $old }
        touch $net
        rewire $iterm $net
        lappend patch_pins $iterm
      }
      disconnect {
        if {[llength $words] != 3} { change_error "$where: expected: disconnect INST PIN" }
        lassign $words keyword inst_name pin_name
        set iterm [patch_iterm $inst_name $pin_name $where]
        set old [$iterm getNet]
        if {$old eq "NULL"} { change_error "$where: $inst_name/$pin_name is already open" }
        touch $old
        rewire $iterm ""
        lappend patch_pins $iterm
      }
      default {
        change_error "$where: unknown statement [lindex $words 0]"
      }
    }
  }
  return $count
}

# Nets a patch leaves with two drivers, or with gates and no driver, and
# gate pins it leaves open, are electrical faults whatever the routing
proc check_nets {} {
  global touched patch_pins block
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    set gates 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { incr drivers }
      if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} { incr gates }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr gates }
    }
    if {$drivers > 1} { change_error "net $name has $drivers drivers after the patch" }
    if {$gates && !$drivers} { change_error "net $name has $gates loads and no driver after the patch" }
  }
  foreach iterm $patch_pins {
    if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      change_error "input [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}

# The comparison reads the base through the same DEF writer as the result
if {![info exists ::env(TICAL_CHANGE_CHECK_ONLY)]} {
  write_def $work_dir/base.def
}

set statements [apply_patch $patch_file]
check_nets

# Nets that a change cannot be routed without are released by name only,
# and the report lists them
set released {}
if {[info exists ::env(TICAL_CHANGE_RELEASE)] && $::env(TICAL_CHANGE_RELEASE) ne ""} {
  foreach line [split [read_file $::env(TICAL_CHANGE_RELEASE)] \n] {
    set name [string trim [lindex [split $line #] 0]]
    if {$name eq ""} continue
    set net [patch_net $name "[file tail $::env(TICAL_CHANGE_RELEASE)]"]
    if {![dict exists $touched [$net getName]]} { lappend released [$net getName] }
    touch $net
  }
}
if {![dict size $touched]} { change_error "the patch touches no net" }
puts "change: $statements statements, [dict size $touched] nets touched, [llength $new_nets] new, [llength $released] released"

if {[info exists ::env(TICAL_CHANGE_CHECK_ONLY)]} {
  puts "change: patch check passed"
  exit
}

# Touched nets lose their wires and their stale guides
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  $net clearGuides
}
write_lines $work_dir/touched.txt [lsort [dict keys $touched]]
write_def $work_dir/patched.def
step_done patch

# -----------------------------------------------------------------------------
# Route in the scratch session
# -----------------------------------------------------------------------------

run_logged $work_dir/hold.log $python $def_tool hold {*}$layer_widths \
  $work_dir/patched.def $work_dir/touched.txt $work_dir/held.def
step_done hold

foreach path {routed.def diodes.patch route_drc.rpt} {
  file delete -force $work_dir/$path
}
run_logged $work_dir/route.log env TICAL_CHANGE_SCRATCH=1 \
  openroad -threads $threads -no_init -exit $change_script
foreach path {routed.def diodes.patch route_drc.rpt} {
  if {![file exists $work_dir/$path]} { change_error "the scratch session wrote no $path" }
}
step_done route

# -----------------------------------------------------------------------------
# Splice
# -----------------------------------------------------------------------------

# Spare diodes taken by the antenna mends are connected as patch lines
set diode_statements [apply_patch $work_dir/diodes.patch]
check_nets

run_logged $work_dir/wires.log $python $def_tool wires \
  $work_dir/routed.def $work_dir/touched.txt $work_dir/wires.txt

# Each net is rebuilt with the encoder calls that the DEF reader makes, so
# that its DEF text comes out as the router wrote it
set encoder [odb::dbWireEncoder]
foreach line [split [string trim [read_file $work_dir/wires.txt]] \n] {
  set words [split $line]
  switch -- [lindex $words 0] {
    net {
      set net_name [lindex $words 1]
      set net [$block findNet $net_name]
      if {$net eq "NULL" || [$net getWire] ne "NULL"} { change_error "cannot splice net $net_name" }
      $encoder begin [odb::dbWire_create $net]
    }
    path {
      set layer [$tech findLayer [lindex $words 1]]
      $encoder newPath $layer ROUTED
    }
    point {
      lassign $words keyword x y extension
      if {$extension eq ""} { $encoder addPoint $x $y } else { $encoder addPoint $x $y $extension }
    }
    via {
      set via [$tech findVia [lindex $words 1]]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia [lindex $words 1]]
        if {$via eq "NULL"} { change_error "unknown via [lindex $words 1]" }
        $encoder addVia $via
      }
    }
    rect {
      $encoder addRect {*}[lrange $words 1 4]
    }
    end {
      $encoder end
    }
    default {
      change_error "wires.txt: cannot read $line"
    }
  }
}
step_done splice

# Hand edits, and the planted fault cases, go in after the splice
set edits_file none
if {[info exists ::env(TICAL_CHANGE_EDITS)] && $::env(TICAL_CHANGE_EDITS) ne ""} {
  set edits_file $::env(TICAL_CHANGE_EDITS)
  source $edits_file
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

set drc_count [regexp -all -line {^\s*violation type:} [read_file $work_dir/route_drc.rpt]]
set antenna_count [check_antennas -report_file $change_dir/antenna.rpt]
set net_antennas [dict create]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} continue
  dict set net_antennas $name [check_antennas -net $name]
}

# Unrouted touched nets with two or more pins mean the router gave up
set unrouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} { lappend unrouted $name }
}

set result_odb $change_dir/tical.odb
set result_def $change_dir/tical.def
write_def $result_def.unchecked
tical_save $result_odb.unchecked

set compare_failed [catch {
  exec $python $def_tool compare --routed $work_dir/routed.def \
    $work_dir/base.def $result_def.unchecked $work_dir/touched.txt $change_dir/compare.rpt \
    >& $work_dir/compare.log
}]
if {![file exists $change_dir/compare.rpt]} {
  puts [read_file $work_dir/compare.log]
  change_error "the comparison wrote no report"
}
set comparison [lindex [regexp -inline -line {^Comparison: (\S+)} [read_file $change_dir/compare.rpt]] 1]
if {$compare_failed && $comparison ne "FAIL"} {
  puts [read_file $work_dir/compare.log]
  change_error "the comparison stopped"
}

# The router saw the held wiring through its own reading of special wires,
# so the new wiring is measured again against every other net's exact shapes
file delete -force $change_dir/clearance.rpt
set clearance_failed [catch {
  exec $python $def_tool clearance {*}$layer_widths {*}$layer_spacings \
    $result_def.unchecked $work_dir/touched.txt $work_dir/vias.txt $change_dir/clearance.rpt \
    >& $work_dir/clearance.log
}]
if {![file exists $change_dir/clearance.rpt]} {
  puts [read_file $work_dir/clearance.log]
  change_error "the clearance check wrote no report"
}
set clearance [lindex [regexp -inline -line {^Clearance: (\S+)} [read_file $change_dir/clearance.rpt]] 1]
if {$clearance_failed && $clearance ne "FAIL"} {
  puts [read_file $work_dir/clearance.log]
  change_error "the clearance check stopped"
}
step_done checks

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc microns {value} {
  return [format %.2f [expr {$value / 1000.0}]]
}

set report [open $change_dir/change.rpt w]
puts $report "Metal-only change of [file tail $base_odb] by [file tail $patch_file]"
puts $report ""
puts $report [format "%-30s %s" "Base database" $base_odb]
puts $report [format "%-30s %s" "Patch" $patch_file]
puts $report [format "%-30s %s" "Hand edits" $edits_file]
puts $report [format "%-30s %8d" "Patch statements" $statements]
puts $report [format "%-30s %8d" "Diodes connected for antennas" $diode_statements]
puts $report [format "%-30s %8d" "Nets touched" [dict size $touched]]
puts $report [format "%-30s %8d" "  of them new" [llength $new_nets]]
puts $report [format "%-30s %8d" "  of them released" [llength $released]]
puts $report [format "%-30s %8d" "Nets left unrouted" [llength $unrouted]]
puts $report [format "%-30s %8d" "Router DRC violations" $drc_count]
puts $report [format "%-30s %8d" "Antenna violations, block" $antenna_count]
puts $report [format "%-30s %8s" "Clearance of new wiring" $clearance]
puts $report [format "%-30s %8s" "Untouched wiring and cells" $comparison]
puts $report ""

puts $report "Touched nets (lengths in um, added = after - before)"
puts $report [format "%-40s %-4s %5s %5s %10s %10s %10s %5s %4s  %s" \
  Net Kind Pins Was Before After Added Vias Ant Layers]
set total_added 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set lengths [wire_lengths $net]
  set after [total_length $lengths]
  set before [dict get $base_lengths $name]
  set total_added [expr {$total_added + $after - $before}]
  set layers {}
  dict for {layer length} $lengths {
    if {$layer ne "vias"} { lappend layers $layer=[microns $length] }
  }
  set kind [expr {$name in $new_nets ? "new" : ($name in $released ? "rel" : "base")}]
  set vias [dict get $lengths vias]
  set antennas [expr {[dict exists $net_antennas $name] ? [dict get $net_antennas $name] : "-"}]
  puts $report [format "%-40s %-4s %5d %5d %10s %10s %10s %5d %4s  %s" $name $kind \
    [llength [net_pins $net]] [llength [dict get $base_pins $name]] \
    [microns $before] [microns $after] [microns [expr {$after - $before}]] $vias $antennas [join [lsort $layers]]]
}
puts $report [format "%-40s %-4s %5s %5s %10s %10s %10s" Total "" "" "" "" "" [microns $total_added]]
puts $report ""

puts $report "Pins moved by the patch"
foreach name [lsort [dict keys $touched]] {
  set before [dict get $base_pins $name]
  set after [net_pins [$block findNet $name]]
  foreach pin $after { if {$pin ni $before} { puts $report "  $name gains $pin" } }
  foreach pin $before { if {$pin ni $after} { puts $report "  $name loses $pin" } }
}
puts $report ""

if {[llength $released]} {
  puts $report "Released nets, routed again although the patch leaves their pins"
  foreach name [lsort $released] { puts $report "  $name" }
  puts $report ""
}

puts $report "Router DRC violations (type, layer, nets)"
set violations [regexp -all -inline -line {^\s*violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*) on Layer (\S+)} \
  [read_file $work_dir/route_drc.rpt]]
if {[llength $violations] / 5 != $drc_count} {
  close $report
  change_error "route_drc.rpt holds $drc_count violations, [expr {[llength $violations] / 5}] parsed"
}
if {![llength $violations]} { puts $report "  none" }
foreach {match type sources box layer} $violations {
  puts $report [format "  %-16s %-8s %s at %s" $type $layer [string map {net: ""} $sources] $box]
}
puts $report ""

puts $report "Antenna mends"
set mends [string trim [read_file $work_dir/diodes.patch]]
puts $report [expr {$mends eq "" ? "  none needed" : "  [join [split $mends \n] "\n  "]"}]
puts $report ""

puts $report "Clearance of the touched nets to every other net"
puts $report [string trimright [read_file $change_dir/clearance.rpt]]
puts $report ""

puts $report "Comparison with the base"
puts $report [string trimright [read_file $change_dir/compare.rpt]]
puts $report ""

foreach {name seconds} $step_times {
  puts $report [format "%-30s %6d s" "Step $name" $seconds]
}
puts $report [format "%-30s %6d s" "Total" [expr {[clock seconds] - $run_start}]]
puts $report ""

set failures {}
if {[llength $unrouted]} { lappend failures "[llength $unrouted] touched nets unrouted: [lrange $unrouted 0 4]" }
if {$drc_count} { lappend failures "$drc_count DRC violations from the router" }
if {$antenna_count} { lappend failures "$antenna_count antenna violations" }
if {$clearance ne "PASS"} { lappend failures "new wiring too close to other nets" }
if {$comparison ne "PASS"} { lappend failures "untouched wiring or cells differ from the base" }
puts $report [expr {[llength $failures] ? "Result: FAIL" : "Result: PASS"}]
foreach failure $failures { puts $report "  $failure" }
close $report

if {[llength $failures]} { change_error [join $failures {, }] }

file rename -force $result_def.unchecked $result_def
file rename -force $result_odb.unchecked $result_odb
puts "change: PASS, [dict size $touched] nets, [file tail $change_dir/change.rpt]"
