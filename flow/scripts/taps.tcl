# Well taps every 25 um; rows end short of every macro by the halo, and row
# pieces under 14 um wide or areas under 10 um high are dropped, because
# their taps could not reach every cell.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14 \
  -row_min_height 10
