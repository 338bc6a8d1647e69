# Yildun-OCC taps and end caps

source [file join [file dirname [info script]] settings.tcl]
read_db $build_dir/pins.odb

# Cut the rows at the macro halos, then place end caps and taps
# A tap every 25 um keeps every cell within 12.5 um of one, well inside the kit's 30 um.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/taps.odb
