# =============================================================================
# port_registers.tcl
# Clock insertion delay at the registers that take or drive the ports
# =============================================================================

# The chip matches the converter's launch of adc_data and the capture of
# cor_data against the delay from the clock pin to these registers. For one
# mode and corner, each clock pin's port registers are listed with the mean
# of their clock arrival and the largest departure from that mean.

source $::env(TICAL_ROOT)/flow/tical_corners.tcl
set_thread_count $::env(TICAL_THREADS)

set mode   $::env(PORT_MODE)
set corner $::env(PORT_CORNER)
set ::clock_tree_built 1
tical_load_corners $::env(PORT_ODB) $mode [list $corner]
if {$::env(PORT_SPEF) ne ""} {
  read_spef $::env(PORT_SPEF)
} else {
  estimate_parasitics -placement
}

proc fail {message} {
  puts "port_registers: FAIL $message"
  exit 1
}

# Registers in the fanout of the data inputs and the fanin of the outputs.
# The clock, reset and scan ports are left out, and so are the test and
# scan enables, which reach every register. Each clock port's registers are
# also listed by side, because the output registers of clk_smp_a stand on an
# early subtree of their own.
set data_inputs  [get_ports -quiet {adc_data[*] adc_ovr[*] reg_req reg_we reg_addr[*] reg_wdata[*]}]
set data_outputs [get_ports -quiet {cor_data[*] cor_ovr[*] cor_valid reg_ack reg_rdata[*] reg_irq}]
if {[llength $data_inputs] != 102 || [llength $data_outputs] != 95} {
  fail "found [llength $data_inputs] data inputs and [llength $data_outputs] data outputs, expected 102 and 95"
}

# An antenna diode on a net ends the timer's fanout there, but a cell without
# an output is no register
proc no_output {pin} {
  return [expr {[llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]] == 0}]
}

set registers {}
set roles [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  if {[get_property $pin is_port] || [no_output $pin]} continue
  lappend registers [get_cells -of_objects $pin]
  dict set roles [get_full_name [get_cells -of_objects $pin]] inputs
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  lappend registers [get_cells -of_objects $pin]
  dict set roles [get_full_name [get_cells -of_objects $pin]] outputs
}

set arrivals [dict create]
set names [dict create]
foreach cell [lsort -unique $registers] {
  # A clock gate's enable is a data input, but its clock pin is no register's
  if {[string match *lgcp* [get_full_name [get_lib_cells -of_objects $cell]]]} continue
  set clock_pin [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock"]
  if {[llength $clock_pin] != 1} { fail "[get_full_name $cell] has [llength $clock_pin] clock pins" }
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] != 1} { fail "[get_full_name $clock_pin] has [llength $clocks] clocks" }
  set arrival [get_property $clock_pin arrival_max_rise]
  if {![string is double -strict $arrival]} { fail "no arrival at [get_full_name $clock_pin]" }
  set port [get_full_name [lindex [get_property [lindex $clocks 0] sources] 0]]
  dict lappend arrivals $port $arrival
  dict lappend names $port [get_full_name $clock_pin]
  set role [dict get $roles [get_full_name $cell]]
  dict lappend arrivals "$port $role" $arrival
  dict lappend names "$port $role" [get_full_name $clock_pin]
}
if {![dict size $arrivals]} { fail "no clocked port register" }

dict for {port values} $arrivals {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set mean [expr {$sum / [llength $values]}]
  set departure 0.0
  set farthest ""
  foreach value $values name [dict get $names $port] {
    if {abs($value - $mean) > $departure} {
      set departure [expr {abs($value - $mean)}]
      set farthest $name
    }
  }
  set label [expr {[llength $port] > 1 ? "[lindex $port 0] [lindex $port 1]" : "$port all"}]
  puts [format "port_registers: %s %s %s registers=%d mean_ns=%.3f departure_ns=%.3f farthest=%s" \
    $mode $corner $label [llength $values] $mean $departure $farthest]
}
puts "port_registers: PASS"
