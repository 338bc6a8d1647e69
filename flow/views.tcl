# Yildun-OCC timing views

source [file join [file dirname [info script]] settings.tcl]
read_db $build_dir/final.odb
set views $build_dir/views

# A Liberty view takes one corner alone, so that it carries that corner's delays only. A mode's SDC takes both,
# so that its reference pins sit nearest the mean clock arrival at each.
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
} else {
  set mode $::env(MODE)
  set corners {slow fast}
}

# Read the libraries and the parasitics of each corner
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
  read_spef -corner $corner $views/yildun_occ.spef
}
set ::clock_tree_built 1

# Write the corner's timing model in func mode, or the constraints of the mode as signed off
# The model carries no derates and one table an arc. flow/views_fit.py moves it to the block's own late and early
# timing, which scripts/port_timing.tcl measures.
if {[info exists ::env(CORNER)]} {
  read_sdc $flow_dir/views.sdc
  set_propagated_clock [all_clocks]
  file mkdir $views/model
  write_timing_model -library_name yildun_occ_$corner $views/model/yildun_occ_$corner.lib
  puts "Wrote $views/model/yildun_occ_$corner.lib"
} else {
  read_sdc $flow_dir/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/yildun_occ_$mode.sdc
  puts "Wrote $views/yildun_occ_$mode.sdc"
}
