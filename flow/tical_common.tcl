# =============================================================================
# tical_common.tcl
# Shared loading and saving for the flow stages
# =============================================================================

set tical_root $::env(TICAL_ROOT)
set flow_dir   $::env(TICAL_FLOW_DIR)
source $tical_root/flow/tical_settings.tcl

set_thread_count $threads

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Both corners for repair, or one alone for reports, as sign-off reads them
proc tical_read_libraries {{corners {slow fast}}} {
  global platform_dir sram_dir record_master table_master
  set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  }
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $views $corner] stdcell sram
    read_liberty -corner $corner $platform_dir/lib/$stdcell.lib
    foreach master [list $record_master $table_master] {
      read_liberty -corner $corner $sram_dir/lib/${master}_$sram.lib
    }
  }
}

# -----------------------------------------------------------------------------
# Stage input and output
# -----------------------------------------------------------------------------

proc tical_load {odb {sdc flow} {corners {slow fast}}} {
  global platform_dir tical_root
  tical_read_libraries $corners
  read_db $odb
  read_sdc $tical_root/sdc/tical_$sdc.sdc
  source $platform_dir/setRC.tcl
}

proc tical_save {odb} {
  file mkdir [file dirname $odb]
  write_db $odb.tmp
  file rename -force $odb.tmp $odb
}

proc tical_routing_layers {} {
  global signal_layer_min signal_layer_max clock_layer_min clock_layer_max layer_adjustments
  set_routing_layers -signal $signal_layer_min-$signal_layer_max \
    -clock $clock_layer_min-$clock_layer_max
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
