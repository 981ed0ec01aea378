# Well taps and row ends

# Space taps at 20 um, inside the 30 um that the kit allows between a cell and its tap, and end every row cut by a macro halo.
tapcell \
  -distance 20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
