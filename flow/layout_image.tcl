# =============================================================================
# layout_image.tcl
# Small picture of the layout
# =============================================================================

read_db $::env(TICAL_IN_ODB)

# Supply stripes would hide the cells at this size
save_image -width 560 \
  -display_option {Layers/Metal5 false} \
  -display_option {Layers/TopMetal1 false} \
  $::env(TICAL_IMAGE)
