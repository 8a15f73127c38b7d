# Taps and end caps

# Row pieces under 2 um wide beside the macros are dropped: they would hold only their own end caps.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width 2
