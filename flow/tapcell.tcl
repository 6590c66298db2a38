# Taps and the rows around macros

source [file join [file dirname [info script]] settings.tcl]
set previous_stage 1_floorplan
source $flow_dir/load.tcl

# The halo keeps rows, and so cells, off each macro's edge; on the pin edges it leaves the router room to reach the pins.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_tapcell
