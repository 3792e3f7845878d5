# rows stop a micron short of the banks, which leaves the pin side room for access
tapcell -distance 20 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 1.0 \
    -halo_width_y 1.0
