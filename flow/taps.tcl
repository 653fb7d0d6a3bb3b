source flow/kit.tcl
load_stage $build/2_1_floorplan.odb

# rows are cut around the macros with a small halo, then every row segment gets end caps and taps
# ASAP7 wants each cell within 30 um of a tap along both wells; taps 25 um apart in a checkerboard keep it near 12 um
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.5 \
    -halo_width_y 1.08

save_stage 2_2_taps
