# Taps and end caps

# Cut the rows clear of every macro and place a tap every 25 um, so that no cell
# lies more than the kit's 30 um from one.
# Above and below a macro one more row goes, because a rail on the edge of the
# macro's power grid loses its vias to M5 and reaches the grid only at its far end.
set row_halo_y [expr {$::env(MACRO_ROWS_HALO_Y) + 0.27}]
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $row_halo_y
