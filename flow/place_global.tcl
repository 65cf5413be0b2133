# =============================================================================
# place_global.tcl
# Global placement and the scan stitching hook
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl

tical_load $::env(TICAL_IN_ODB)
tical_routing_layers
set_dont_use $dont_use_cells

global_placement -density $place_density -timing_driven -routability_driven

# -----------------------------------------------------------------------------
# Output registers
# -----------------------------------------------------------------------------

# The overrange flags in the register block load cor_ovr too, and the placer
# drew two of its registers about 1 mm west of their ports. Every register
# that drives a cor_* port, with the cells between it and the port (the
# scan_en gate, and an inverter that the flags share), is moved beside its
# port, where the output subtree of the clock reaches them. Detailed placement
# legalizes them with the rest.
source $::env(TICAL_ROOT)/flow/tical_repair.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set east [[$block getCoreArea] xMax]
set moved 0
foreach register [tical_output_registers] {
  set source [sta::find_pin [$register getName]/Q]
  set ahead [dict create]
  foreach cell [get_fanout -from $source -flat -only_cells -levels 6] {
    dict set ahead [get_full_name $cell] 1
  }
  foreach port [get_fanout -from $source -flat -endpoints_only -levels 6] {
    if {![get_property $port is_port] || ![string match cor_* [get_full_name $port]]} continue
    lassign [[$block findBTerm [get_full_name $port]] getFirstPinLocation] found port_x port_y

    # The cells between the register and its port
    set cells {}
    foreach cell [get_fanin -to $port -flat -only_cells -levels 6] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL" && [dict exists $ahead [get_full_name $cell]]} { lappend cells $inst }
    }
    lappend cells $register
    set x [expr {$east - int($output_register_inset * $dbu)}]
    foreach cell [tical_sort_insts $cells] {
      set x [expr {$x - [[$cell getMaster] getWidth]}]
      $cell setLocation $x [expr {$port_y - [[$cell getMaster] getHeight] / 2}]
      incr moved
    }
  }
}
set output_registers [tical_output_registers]
puts "place: $moved cells moved beside the cor_* ports, [llength $output_registers] output registers"

# Chains are stitched by location once cells have their places
if {[info exists ::env(TICAL_SCAN_STITCH_TCL)] && $::env(TICAL_SCAN_STITCH_TCL) ne ""} {
  source $::env(TICAL_SCAN_STITCH_TCL)
}

# Repair buffers join the supplies by the grid stage's rules
global_connect

tical_save $::env(TICAL_OUT_ODB)
