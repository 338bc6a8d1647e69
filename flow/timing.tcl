# Slow-corner timing setup

# Read the slow libraries, cells first so that the SDC is in ps and fF
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*] {
      read_liberty $file
    }
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# Read the constraints of the mode
set mode_sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : "$flow_dir/yildun_occ.sdc"}]
read_sdc $mode_sdc

# Estimate wires
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
