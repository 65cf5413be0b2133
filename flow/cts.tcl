# =============================================================================
# cts.tcl
# Clock trunks and trees behind the two switches
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl
source $::env(TICAL_ROOT)/flow/tical_repair.tcl

tical_load $::env(TICAL_IN_ODB)
tical_routing_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Tree roots and sinks
# -----------------------------------------------------------------------------

proc root_net {switch} {
  set inst [[ord::get_db_block] findInst $switch.root.u_combine]
  if {$inst eq "NULL"} { error "cts: no switch output cell $switch.root.u_combine" }
  return [[$inst findITerm Y] getNet]
}

# Centre of a tree's sinks. A clock gate counts once for each register that
# it drives, so that the tap lands among the registers and not the gates.
proc sink_centre {net} {
  set sum_x 0.0
  set sum_y 0.0
  set weight 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set count 1
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
      set count [expr {max(1, [llength [[$gated getNet] getITerms]] - 1)}]
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + $count * ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + $count * ([$box yMin] + [$box yMax]) / 2.0}]
    incr weight $count
  }
  if {$weight == 0} { error "cts: net [$net getName] has no sinks" }
  return [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}] $weight]
}

# -----------------------------------------------------------------------------
# Clock gate copies
# -----------------------------------------------------------------------------

# The first sum bank gate of each lane drives 246 registers, three tree levels
# behind the gate, and that branch set the latest arrival to which every
# other branch was delayed (3.12 ns at this stage, 0.5 ns after the output
# subtree, at 7.1429 ns). A gate with more than gate_split_sinks loads is
# copied, each copy on the gate's own enable and clock and driving one part
# of its loads, cut by position along the longer side of their box, so that
# each part's tree is a level shallower.
set gate_copies 0
set split_gates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set parts [expr {int(ceil([llength $loads] / double($gate_split_sinks)))}]
  if {$parts < 2} continue
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set size [expr {int(ceil([llength $loads] / double($parts)))}]

  # The gate itself keeps the first part and moves to its centre
  set group [lrange $loads 0 [expr {$size - 1}]]
  set sum_x 0.0
  set sum_y 0.0
  foreach load $group {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  $inst setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]

  for {set part 1} {$part < $parts} {incr part} {
    set copy [odb::dbInst_create $block [$inst getMaster] clk_gate_copy_$gate_copies]
    set net [odb::dbNet_create $block clk_gate_copy_net_$gate_copies]
    incr gate_copies
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$copy findITerm GCLK] connect $net
    set sum_x 0.0
    set sum_y 0.0
    set group [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $copy setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
    $copy setPlacementStatus PLACED
  }
  puts "cts: [$inst getName] drives [llength $loads] sinks, split over $parts gates"
  lappend split_gates $inst
}
puts "cts: $gate_copies clock gate copies"

# The enable's driver now reaches gates a few hundred micrometres apart, with
# slews near 2.3 ns that the setup repair leaves on the gating checks
# (-0.71 ns after the tree repair). Each gate of a split group takes its
# enable through a buffer beside the driver, so that the driver sees only
# near buffer inputs.
foreach inst $split_gates {
  set enable [[$inst findITerm GATE] getNet]
  set driver [$enable getFirstOutput]
  if {$driver eq "NULL"} { error "cts: the enable of [$inst getName] has no driver" }
  lassign [[$driver getInst] getLocation] x y
  set gates {}
  foreach iterm [$enable getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [sta::find_pin [[$iterm getInst] getName]/GATE]
    }
  }
  foreach gate $gates {
    insert_buffer -buffer_cell $gate_enable_buffer -load_pins $gate \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clk_gate_enable -net_name clk_gate_enable_net
  }
}

# -----------------------------------------------------------------------------
# Gated branches
# -----------------------------------------------------------------------------

# The tree builder balances only the nets that it is given, so every clock
# gate output is listed with the two switch outputs.
set core_root [root_net u_clocks.u_core_switch]
set conf_root [root_net u_clocks.u_conf_switch]
lassign [sink_centre $core_root] x y core_sinks
lassign [sink_centre $conf_root] x y conf_sinks
puts "cts: $core_sinks core sinks, $conf_sinks configuration sinks"
set clock_nets [list [$core_root getName] [$conf_root getName]]
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend clock_nets [$gated getName] }
}
puts "cts: [llength $clock_nets] clock nets, [expr {[llength $clock_nets] - 2}] behind clock gates"

# -----------------------------------------------------------------------------
# Output subtree
# -----------------------------------------------------------------------------

# At 140 MHz the east outputs leave at most 2.24 ns of insertion to the
# registers that drive them, about 0.6 ns less than the register tree takes.
# The output registers therefore leave the register tree for a net of their
# own, which the tree builder balances apart and a branch of the trunk feeds.
set output_root [odb::dbInst_create $block [[ord::get_db] findMaster $output_root_cell] clk_out_root]
set output_net [odb::dbNet_create $block clk_core_out]
$output_net setSigType CLOCK
[$output_root findITerm A] connect $core_root
[$output_root findITerm X] connect $output_net
set sum_x 0.0
set sum_y 0.0
set output_registers [tical_output_registers]
foreach register $output_registers {
  set clock [$register findITerm CLK]
  $clock disconnect
  $clock connect $output_net
  lassign [$register getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set output_x [expr {round($sum_x / [llength $output_registers])}]
set output_y [expr {round($sum_y / [llength $output_registers])}]
$output_root setLocation $output_x $output_y
$output_root setPlacementStatus PLACED
lappend clock_nets [$output_net getName]
puts [format "cts: %d output registers on clk_core_out, root at (%.0f, %.0f)" \
  [llength $output_registers] [expr {$output_x / $dbu}] [expr {$output_y / $dbu}]]

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds clock nets too, so clusters hold at most
# eight sinks. The tree builder drove each cluster from a buf_16 (run
# route_seventh: 369 on the register tree, 7.3 mW), whose eight register
# clock pins a buf_8 drives with the same rise and fall delays. The tree
# builder's dummy loads (633 cells, 1.2 mW in run route_seventh) are left
# out: they evened the load of its branches, which the subtree and leaf
# balance below do on the arrivals themselves. The tree builder splits the
# net list at spaces, and names with escaped brackets must reach it unquoted.
clock_tree_synthesis -clk_nets [join $clock_nets " "] \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_buffer $clock_sink_cell \
  -dont_use_dummy_load \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60

# -----------------------------------------------------------------------------
# Trunks
# -----------------------------------------------------------------------------

# The tree builder skips a net that a buffer already drives, so the trunk
# goes in after the tree: a buf_16 chain on the wire from the switch to the
# tree's root, near the centre of the sinks. The chain runs north first
# and then east, so that it climbs beside the clock corner and enters the
# band of its sinks from the west.
proc build_trunk {switch name {first_buffer ""}} {
  global dbu trunk_buffer trunk_step
  set block [ord::get_db_block]
  set net [root_net $switch]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  if {![llength $loads]} { error "cts: $switch drives nothing after the tree" }
  set source [[$block findInst $switch.root.u_combine] getBBox]
  set x0 [expr {([$source xMin] + [$source xMax]) / 2.0}]
  set y0 [expr {([$source yMin] + [$source yMax]) / 2.0}]
  set xc 0.0
  set yc 0.0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set xc [expr {$xc + ([$box xMin] + [$box xMax]) / 2.0 / [llength $loads]}]
    set yc [expr {$yc + ([$box yMin] + [$box yMax]) / 2.0 / [llength $loads]}]
  }
  puts "cts: $switch drives [join [lmap iterm $loads {[$iterm getInst] getName}] {, }]"
  set north [expr {abs($yc - $y0)}]
  set east  [expr {abs($xc - $x0)}]
  set length [expr {($north + $east) / $dbu}]
  set count [expr {max(2, int(ceil($length / $trunk_step)))}]
  puts [format "cts: %s trunk %.0f um to the tree root at (%.0f, %.0f), %d buffers" \
    $name $length [expr {$xc / $dbu}] [expr {$yc / $dbu}] $count]

  # insert_buffer puts the buffer between the driver and the loads, which
  # keep the net and its name, and appends a number to the names given.
  # Buffers are therefore inserted from the switch outwards. The first one
  # stands beside the switch, whose NAND gate cannot drive the wire.
  set buffers {}
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {($north + $east) * ($index - 1) / $count}]
    if {$along <= $north} {
      set x $x0
      set y [expr {$y0 + ($yc > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($xc > $x0 ? 1 : -1) * ($along - $north)}]
      set y $yc
    }
    lassign [tical_clear_of_macros $x $y] x y
    set cell [expr {$index == 1 && $first_buffer ne "" ? $first_buffer : $trunk_buffer}]
    set buffer [insert_buffer -buffer_cell $cell -net [$net getName] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name ${name}_trunk -net_name ${name}_trunk_net]
    lappend buffers [$block findInst [get_full_name $buffer]]
  }
  return [list $net $buffers]
}

set trunk_buffer    sg13g2_buf_16
set trunk_step      400.0
set conf_delay_cell sg13g2_dlygate4sd3_1
set conf_step_cell  sg13g2_buf_2

# The switch's NAND3 drives the first core trunk stage with a slow falling
# edge. A buf_16 there stretches the high phase by about 55 ps at the slow
# corner, and a buf_4, a much smaller load, by little.
# The output branch leaves the trunk after its first buffer, south of the
# record rows, so the trunk's own end is placed without it
[$output_root findITerm A] disconnect
lassign [build_trunk u_clocks.u_core_switch clk_core $clock_trunk_first_cell] core_tap core_trunk
lassign [build_trunk u_clocks.u_conf_switch clk_conf] conf_tap conf_trunk

# The branch runs east along the output registers' row band to the output
# root, a buf_16 every output_branch_step. Each buffer is inserted in front
# of the last, from the root back towards the trunk. The first stands beside
# the trunk's first buffer, a buf_4 that must not drive the branch's wire.
set branch_source [lindex $core_trunk 0]
[$output_root findITerm A] connect [[$branch_source findITerm X] getNet]
lassign [$branch_source getLocation] branch_x branch_y
set branch_length [expr {(abs($output_x - $branch_x) + abs($output_y - $branch_y)) / double($dbu)}]
set branch_count [expr {max(1, int(ceil($branch_length / $output_branch_step)))}]
set branch_load [sta::find_pin clk_out_root/A]
set output_branch {}
for {set index $branch_count} {$index >= 1} {incr index -1} {
  set along [expr {double($index - 1) / $branch_count}]
  set north [expr {abs($output_y - $branch_y)}]
  set east  [expr {abs($output_x - $branch_x)}]
  set distance [expr {($north + $east) * $along}]
  if {$distance <= $north} {
    set x $branch_x
    set y [expr {$branch_y + ($output_y > $branch_y ? 1 : -1) * $distance}]
  } else {
    set x [expr {$branch_x + ($output_x > $branch_x ? 1 : -1) * ($distance - $north)}]
    set y $output_y
  }
  lassign [tical_clear_of_macros $x $y] x y
  set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins $branch_load \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clk_out_branch -net_name clk_out_branch_net]
  lappend output_branch [$block findInst [get_full_name $buffer]]
  set branch_load [get_pins -of_objects $buffer -filter "direction == input"]
}
puts [format "cts: output branch %.0f um from [$branch_source getName], %d buffers" $branch_length $branch_count]

# Long wires left inside the trees are buffered once the trunks stand
repair_clock_nets

# The registers outside the clock gates miss the gate's own shortening of
# the high phase (about 40 ps at the slow corner). A smaller root of their
# tree shortens it in the same way.
set regs_root ""
foreach iterm [[$block findNet clk_core_regs] getITerms] {
  if {[$iterm isOutputSignal]} { set regs_root [$iterm getInst] }
}
if {$regs_root eq "" || ![string match sg13g2_buf_* [[$regs_root getMaster] getName]]} {
  error "cts: clk_core_regs is not driven by a buffer"
}
puts "cts: [$regs_root getName] [[$regs_root getMaster] getName] to $clock_regs_root_cell"
replace_cell [get_cells [$regs_root getName]] $clock_regs_root_cell

# -----------------------------------------------------------------------------
# Configuration tree delay
# -----------------------------------------------------------------------------

# In shift both trees run from clk_test, so the configuration tree, which
# has far fewer sinks, is delayed at its root until its mean arrival is
# within a tenth of a nanosecond of the core tree's. A delay cell adds about
# 1.1 ns at the slow corner, so the last part is made up in buffers.
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} { error "cts: no registers on $clock" }
  return [expr {$sum / $count}]
}

set ::clock_tree_built 1
read_sdc $tical_root/sdc/tical_flow.sdc
estimate_parasitics -placement
for {set step 0} {$step < 24} {incr step} {
  set core_mean [mean_arrival clk_smp_a]
  set conf_mean [mean_arrival clk_cfg]
  puts [format "cts: mean arrival core %.3f ns, configuration %.3f ns" $core_mean $conf_mean]
  set gap [expr {$core_mean - $conf_mean}]
  if {$gap <= 0.1} break
  set cell [expr {$gap > 1.2 ? $conf_delay_cell : $conf_step_cell}]
  set delay [insert_buffer -buffer_cell $cell -net [$conf_tap getName] \
    -location [pins_centre [get_pins -of_objects [get_nets [$conf_tap getName]] -filter "direction == input"]] \
    -buffer_name clk_conf_delay -net_name clk_conf_delay_net]
  lappend conf_trunk [$block findInst [get_full_name $delay]]
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Fanout
# -----------------------------------------------------------------------------

# Without a buffer distance the tree builder leaves up to 16 sinks on the
# root buffer of a gated tree, over Liberty's limit of 8. The buffer is
# copied beside each further group of eight sinks, on the same input net, so
# that the branch gains no level and stays in balance with the others.
set clock_fanout 8
set clone_index 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set net [[$inst findITerm X] getNet]
  set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  if {[llength $pins] <= $clock_fanout} continue
  puts "cts: [$net getName] drives [llength $pins] sinks, split"
  for {set first $clock_fanout} {$first < [llength $pins]} {incr first $clock_fanout} {
    set group [lrange $pins $first [expr {$first + $clock_fanout - 1}]]
    set clone [odb::dbInst_create $block [$inst getMaster] clk_clone_$clone_index]
    set clone_net [odb::dbNet_create $block clk_clone_net_$clone_index]
    incr clone_index
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $input
    [$clone findITerm X] connect $clone_net
    foreach pin $group {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $clone_net
    }
    set dbu [$block getDbUnitsPerMicron]
    lassign [pins_centre $group] x y
    $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $clone setPlacementStatus PLACED
  }
}

# -----------------------------------------------------------------------------
# Leaf drivers
# -----------------------------------------------------------------------------

# The tree builder clusters the sinks of large nets only. Behind most clock
# gates and on the output subtree its last level is a buf_16 that drives
# three to seven register clock pins (about 700 of the 1,208 tree buf_16 in
# run grade_seventh). A buf_8 drives up to eight such pins within 200 um of
# half perimeter, which none of the tree builder's own buf_8 clusters
# exceeded there, so it takes those before any balance.
set leaf_driver_cell sg13g2_buf_8
set leaf_reach_um    200.0
set leaf_drivers [dict create]
foreach cell [get_cells -quiet {clkbuf_* clk_clone_*}] {
  if {[get_property $cell ref_name] ne "sg13g2_buf_16"} continue
  set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set net [get_nets -quiet -of_objects $output]
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $loads] || [llength $loads] > $clock_fanout} continue
  lassign [[sta::sta_to_db_inst $cell] getLocation] x_min y_min
  set x_max $x_min
  set y_max $y_min
  set registers 1
  foreach load $loads {
    set load_cell [get_cells -of_objects $load]
    set master [get_property $load_cell ref_name]
    if {[get_property $load lib_pin_name] ne "CLK" || ![string match sg13g2_*df* $master]} {
      set registers 0
      break
    }
    lassign [[sta::sta_to_db_inst $load_cell] getLocation] x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  if {!$registers} continue
  if {($x_max - $x_min + $y_max - $y_min) / double($dbu) >= $leaf_reach_um} continue
  dict set leaf_drivers [get_full_name $cell] $cell
}
foreach name [lsort [dict keys $leaf_drivers]] {
  replace_cell [dict get $leaf_drivers $name] $leaf_driver_cell
}
puts "cts: [dict size $leaf_drivers] tree buf_16 that drive only register clock pins to $leaf_driver_cell"

estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Subtree balance
# -----------------------------------------------------------------------------

# Trees that lie early as a whole, the register tree beside the gated ones
# above all, are delayed at their roots before the SRAMs and the leaves are
# brought in
tical_balance_subtrees $cts_skew_window -placement

# -----------------------------------------------------------------------------
# SRAM clock delay
# -----------------------------------------------------------------------------

# The tree builder hangs the SRAMs beside the clock gates, about a
# nanosecond ahead of the registers, and the skew counts every sink. Each
# SRAM clock pin gets buffers in front of it, one a round, until it lies
# within sram_clock_gap of the latest register. The leaf balance below
# takes the rest.
estimate_parasitics -placement
for {set round 0} {$round < 24} {incr round} {
  set latest 0.0
  dict for {net sinks} [tical_leaf_arrivals] {
    foreach sink $sinks { set latest [expr {max($latest, [lindex $sink 1])}] }
  }
  set early {}
  set earliest $latest
  foreach pin [tical_sram_clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    if {$arrival < $latest - $sram_clock_gap} { lappend early $pin }
  }
  puts [format "cts: SRAM round %d, earliest SRAM clock %.3f ns, latest sink %.3f ns, %d SRAMs early" \
    $round $earliest $latest [llength $early]]
  if {![llength $early]} break
  foreach pin $early {
    insert_buffer -buffer_cell $sram_clock_cell -load_pins $pin -location [pins_centre [list $pin]] \
      -buffer_name clk_sram_delay -net_name clk_sram_delay_net
  }
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Leaf balance
# -----------------------------------------------------------------------------

# The tree builder balances the register tree and the trees behind the clock
# gates only coarsely, and leaves them 0.75 ns apart. The window is set
# tighter than the skew target, because routed wires spread the arrivals
# again, and the global-route stage balances once more on its parasitics.
tical_balance_leaves $cts_skew_window -placement
tical_clock_downsize -placement

# The output subtree is placed in time last, against the settled tree
estimate_parasitics -placement
tical_balance_outputs -placement

# Supplies are joined before the trunk is held, since global_connect skips
# dont_touch cells
estimate_parasitics -placement
detailed_placement
global_connect
foreach inst [concat $core_trunk $conf_trunk $output_branch] {
  $inst setDoNotTouch 1
  $inst setPlacementStatus FIRM
}
check_placement -verbose

# The tree builder may hang a spare register on any leaf of its tree, so the
# spares are checked once more outside the clock gates
source $::env(TICAL_ROOT)/flow/spares_check.tcl
spares_check_clocks

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

tical_save $::env(TICAL_OUT_ODB)
