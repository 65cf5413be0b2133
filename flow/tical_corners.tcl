# =============================================================================
# tical_corners.tcl
# Corners of the hand-off views and reports
# =============================================================================

# The flow stages repair at the slow and fast corners (flow/tical_common.tcl).
# The hand-off views, the clock report and the view check add the typical
# corner, which no stage reads, so that the stages' inputs stay unchanged.
# Each corner names its standard-cell and SRAM views and the factors on the
# extracted resistance and capacitance. One rule set is given for the kit.
# The slow and fast parasitics take its capacitance 12% up and down and its
# resistance as extracted, as sign-off scales them, so that the routed
# repair and the views read the sign-off run's wires.

source $::env(TICAL_ROOT)/flow/tical_common.tcl

set tical_corner_views {
  slow    {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.00 1.12}
  typical {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C   1.00 1.00}
  fast    {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 1.00 0.88}
}

proc tical_corner_view {corner field} {
  global tical_corner_views
  if {![dict exists $tical_corner_views $corner]} { error "tical_corners: unknown corner $corner" }
  return [lindex [dict get $tical_corner_views $corner] [lsearch -exact {stdcell sram res cap} $field]]
}

proc tical_read_corner_libraries {corners} {
  global platform_dir sram_dir record_master table_master
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $platform_dir/lib/[tical_corner_view $corner stdcell].lib
    foreach master [list $record_master $table_master] {
      read_liberty -corner $corner $sram_dir/lib/${master}_[tical_corner_view $corner sram].lib
    }
  }
}

proc tical_load_corners {odb sdc corners} {
  global platform_dir tical_root
  tical_read_corner_libraries $corners
  read_db $odb
  read_sdc $tical_root/sdc/tical_$sdc.sdc
  source $platform_dir/setRC.tcl
}
