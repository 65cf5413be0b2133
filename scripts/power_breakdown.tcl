# =============================================================================
# power_breakdown.tcl
# Workload power of the routed block by instance, with the clock pin share
# of the registers and the SRAMs, the clock gates' and SRAM enables' activity
# =============================================================================

# OpenSTA power at the typical corner on the routed database and its typical
# parasitics, with the per-pin activity of a workload run (a Tcl file that
# fills ::so::activity and sets it on every pin and port, as the sign-off
# run writes it for its power check). Writes, into TICAL_POWER_DIR:
#   instances.tsv   instance, cell, internal, switching, leakage, total (W)
#   clock_pins.tsv  the same for registers and SRAMs with every pin but the
#                   clock held still (the power that the clock pin alone draws)
#   gates.tsv       each clock gate: clock, enable and gated clock activity,
#                   registers and SRAMs behind it
#   srams.tsv       each SRAM: clock, enable and write enable activity
#   registers.tsv   each register with the clock gate that its clock pin is
#                   reached through ("-" for none) and the first cell or
#                   port above the tree's buffers
# and prints report_power for the whole design. Every pin must carry the
# workload's activity; a pin without it fails the run.

foreach name {TICAL_IN_ODB TICAL_SPEF TICAL_ACTIVITY TICAL_SDC TICAL_POWER_DIR} {
  if {![info exists ::env($name)]} { error "power: $name is not set" }
}
set out_dir $::env(TICAL_POWER_DIR)
file mkdir $out_dir

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
# Read with the SRAM's clock-to-output arc as a rising_edge arc, the pins on
# the SRAM output nets (1,009 on the layout of run route_seventh) take no
# workload activity. A copy of each SRAM view with that arc read as
# combinational is written to the output folder and read instead; the arc
# carries no power.
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  set in [open $sram_dir/lib/${master}_typ_1p20V_25C.lib]
  set text [read $in]
  close $in
  set count [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text]
  if {$count != 1} { error "power: $master has $count rising_edge arcs, not 1" }
  set copy $out_dir/${master}_typ_1p20V_25C.lib
  set lib [open $copy w]
  puts -nonewline $lib $text
  close $lib
  read_liberty $copy
}
read_db $::env(TICAL_IN_ODB)

# An estimate, for a database before routing and a workload run on another
# layout: placement parasitics, and the pins that the workload's table does
# not name take the activity that the timer propagates to them. Such a run
# says so on every line of its report.
set estimate [expr {[info exists ::env(TICAL_POWER_ESTIMATE)] && $::env(TICAL_POWER_ESTIMATE)}]
if {$estimate} {
  puts "power: ESTIMATE, placement parasitics and propagated activity where the table has none"
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(TICAL_SPEF)
}

# The output load of the mode constraints, read from them. The constraints
# themselves are left out: their constant inputs (scan enable, test mode)
# would override the workload's activity on the pins that they reach.
set load ""
set sdc [open $::env(TICAL_SDC)]
foreach line [split [read $sdc] \n] {
  regexp {^set_load\s+([0-9.]+)\s+\[all_outputs\]} $line -> load
}
close $sdc
if {$load eq ""} { error "power: no output load in $::env(TICAL_SDC)" }
foreach port [get_ports *] {
  if {[get_property $port direction] eq "output"} { set_load -pin_load $load $port }
}
puts "power: output load $load pF"

namespace eval ::so {}
source $::env(TICAL_ACTIVITY)

# -----------------------------------------------------------------------------
# Every pin annotated
# -----------------------------------------------------------------------------

set pins 0
set missing 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr missing
      if {$missing <= 10} { puts "power: no workload activity on [get_full_name $pin]" }
    }
  }
}
puts "power: $pins pins, $missing without workload activity"
if {$missing && !$estimate} { error "power: $missing pins without workload activity" }

report_power

proc write_instances {file} {
  set table [open $file w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell \
      {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $table
}
write_instances $out_dir/instances.tsv

# -----------------------------------------------------------------------------
# Clock gates and SRAM enables
# -----------------------------------------------------------------------------

proc activity_of {pin} {
  lassign [get_property $pin activity] density duty origin
  return [list $density $duty]
}

# Registers and SRAMs below a clock net, through the tree's buffers
proc sinks_below {net} {
  set registers 0
  set srams 0
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        # A tree's dummy loads drive nothing
        set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {[llength $output] != 1 || [$output net] eq "NULL"} continue
        lappend todo [get_nets -of_objects $output]
      } elseif {[string match RM_IHPSG13_* $master]} {
        incr srams
      } elseif {[get_property $pin lib_pin_name] eq "CLK" && ![string match sg13g2_*lgcp* $master]} {
        incr registers
      }
    }
  }
  return [list $registers $srams]
}

puts "power: instances written"
set gates [open $out_dir/gates.tsv w]
puts $gates "gate\tclk_density\tgate_duty\tgclk_density\tregisters\tsrams"
foreach cell [get_cells -hierarchical *] {
  if {![string match sg13g2_*lgcp* [get_property $cell ref_name]]} continue
  set name [get_full_name $cell]
  lassign [activity_of [get_pins $name/CLK]] clk_density
  lassign [activity_of [get_pins $name/GATE]] gate_density gate_duty
  lassign [activity_of [get_pins $name/GCLK]] gclk_density
  lassign [sinks_below [get_nets -of_objects [get_pins $name/GCLK]]] registers srams
  puts $gates [join [list [string map {\\ {}} $name] $clk_density $gate_duty $gclk_density $registers $srams] \t]
}
close $gates

puts "power: gates written"
set srams [open $out_dir/srams.tsv w]
puts $srams "sram\tclk_density\tmen_duty\tmen_density\twen_duty"
foreach cell [get_cells -hierarchical *] {
  if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
  set name [get_full_name $cell]
  lassign [activity_of [get_pins $name/A_CLK]] clk_density
  lassign [activity_of [get_pins $name/A_MEN]] men_density men_duty
  lassign [activity_of [get_pins $name/A_WEN]] wen_density wen_duty
  puts $srams [join [list [string map {\\ {}} $name] $clk_density $men_duty $men_density $wen_duty] \t]
}
close $srams

# -----------------------------------------------------------------------------
# Gate of each register
# -----------------------------------------------------------------------------

# Walk back from each register's clock pin through the tree's buffers and
# inverters. The first other cell is its clock gate, or the clock switch or
# port at the root for a register that no gate reaches.
proc clock_source {pin} {
  set net [get_nets -quiet -of_objects $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength $net] != 1} { return [list - "no net"] }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      set port [get_ports -quiet -of_objects $net]
      if {[llength $port] == 1} { return [list - [get_full_name $port]] }
      return [list - "no driver"]
    }
    if {[llength $driver] != 1} { return [list - "several drivers"] }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set name [string map {\\ {}} [get_full_name $cell]]
    if {[string match sg13g2_*lgcp* $master]} { return [list $name $name] }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return [list - $name]
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return [list - "deeper than 64 cells"]
}

set behind 0
set table [open $out_dir/registers.tsv w]
puts $table "register\tcell\tgate\tsource"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {![string match sg13g2_*df* $cell]} continue
  set name [string map {\\ {}} [get_full_name $inst]]
  lassign [clock_source [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]] gate source
  if {$source in {"no net" "no driver" "several drivers" "deeper than 64 cells"}} {
    error "power: clock of $name not traced ($source)"
  }
  if {$gate ne "-"} { incr behind }
  puts $table [join [list $name $cell $gate $source] \t]
}
close $table
puts "power: registers written, $behind behind a clock gate"

# -----------------------------------------------------------------------------
# Clock pin share
# -----------------------------------------------------------------------------

# Every pin of the registers and SRAMs but the clock is held still, and
# their power taken again: what is left is drawn by the clock pin toggling.
# An SRAM is held deselected (enable and write enable low, read enable high,
# as the block drives it between accesses), which gives the power of its
# clock pin while it is idle.
# All activities are set first: the power is computed again after each change.
set held {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set sram [string match RM_IHPSG13_* $cell]
  if {!$sram && ![string match sg13g2_*df* $cell]} continue
  lappend held $inst
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set port [get_property $pin lib_pin_name]
    if {$port in {CLK A_CLK}} continue
    # The duty is read from the workload's table: asking the timer would
    # propagate the power again after each change
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($key)]} {
      lassign $::so::activity($key) density duty
    } elseif {$estimate} {
      set duty 0.5
    } else {
      error "power: no workload activity for $key"
    }
    if {$sram && $port in {A_MEN A_WEN}} { set duty 0 }
    if {$sram && $port eq "A_REN"} { set duty 1 }
    sta::set_power_pin_activity $pin 0 $duty
  }
}
set table [open $out_dir/clock_pins.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst $held {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "power: [llength $held] registers and SRAMs with their clock pins alone"
puts "power: breakdown written to $out_dir"
