# =============================================================================
# abstract.tcl
# Abstract LEF of the routed block
# =============================================================================

source $::env(TICAL_ROOT)/flow/tical_common.tcl

if {[info exists ::env(TICAL_THREADS)]} { set_thread_count $::env(TICAL_THREADS) }

set out_lef $::env(TICAL_OUT_LEF)
read_db $::env(TICAL_IN_ODB)
write_abstract_lef -bloat_occupied_layers $out_lef.tmp

set handle [open $out_lef.tmp]
set text [read $handle]
close $handle

# -----------------------------------------------------------------------------
# Obstructions
# -----------------------------------------------------------------------------

# The bloated layers stop at the last routed shape and include TopMetal1.
# Metal1 to Metal5 are obstructed over the whole die instead, and TopMetal1
# carries the supply pins alone, so that the chip can reach them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set box   [format "%g %g %g %g" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

set obstruction "  OBS\n"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  append obstruction "    LAYER $layer ;\n     RECT  $box ;\n"
}
append obstruction "  END\n"
if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text] != 1} {
  error "abstract: no single OBS section in the written LEF"
}

# -----------------------------------------------------------------------------
# Pin layers
# -----------------------------------------------------------------------------

foreach net {VDD VSS} {
  if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text - body]} { error "abstract: no pin $net" }
  set layers [lsort -unique [regexp -all -inline {LAYER \S+} $body]]
  if {$layers ne [list "LAYER TopMetal1"]} { error "abstract: $net pin on $layers, expected TopMetal1 only" }
}

set handle [open $out_lef.tmp w]
puts -nonewline $handle $text
close $handle
file rename -force $out_lef.tmp $out_lef
puts "abstract: $out_lef, obstructions Metal1 to Metal5 over $box"
