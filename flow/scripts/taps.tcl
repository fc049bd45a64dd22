# TAPS AND END CAPS
# Taps 25 um apart keep every cell well within the kit's 30 um rule. Rows
# stop at the 2 um halo around each bank.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
