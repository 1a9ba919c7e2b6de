# Rows around the macros and well taps. The notch rows are already cut.

cut_rows -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# The kit allows 30 um from a tap along either well; 25 leaves room for rows
# that start beside a macro.
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
