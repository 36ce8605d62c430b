# WELL TAPS
# Taps stand 25 um apart, within the 30 um that sign-off allows each cell.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2
