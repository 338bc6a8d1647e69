# Yildun-OCC pin placement

source [file join [file dirname [info script]] settings.tcl]
read_db $build_dir/macros.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]

# Track grids of the pin layers: M4 runs east-west, M5 north-south
set horizontal_layer M4
set horizontal_offset 0.012
set vertical_layer M5
set vertical_offset 0.012
set track_pitch 0.048

proc on_track {value offset} {
  global track_pitch
  return [expr {$offset + $track_pitch * round(($value - $offset) / $track_pitch)}]
}

# Ports of a bus from bit 0 up, or a single port
proc bits {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend found [list 0 $port]
    } elseif {[string first "$name\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> index]} {
      lappend found [list $index $port]
    }
  }
  if {![llength $found]} { error "no port $name" }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc place_north {port x} {
  global vertical_layer vertical_offset die_height pin_depth
  place_pin -pin_name $port -layer $vertical_layer -location [list [on_track $x $vertical_offset] [expr {$die_height - $pin_depth / 2}]] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
}

proc place_south {port x} {
  global vertical_layer vertical_offset pin_depth
  place_pin -pin_name $port -layer $vertical_layer -location [list [on_track $x $vertical_offset] [expr {$pin_depth / 2}]] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
}

proc place_west {port y} {
  global horizontal_layer horizontal_offset pin_depth
  place_pin -pin_name $port -layer $horizontal_layer -location [list [expr {$pin_depth / 2}] [on_track $y $horizontal_offset]] \
    -pin_size [list $pin_depth 0.024] -force_to_die_boundary
}

proc place_east {port y} {
  global horizontal_layer horizontal_offset die_width pin_depth
  place_pin -pin_name $port -layer $horizontal_layer -location [list [expr {$die_width - $pin_depth / 2}] [on_track $y $horizontal_offset]] \
    -pin_size [list $pin_depth 0.024] -force_to_die_boundary
}

# Macro extents with their halos
set macro_boxes {}
set cluster_west $core_left
set cluster_east $core_right
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $units - $macro_halo}]
  set right [expr {double([$box xMax]) / $units + $macro_halo}]
  lappend macro_boxes [list $left [expr {double([$box yMin]) / $units - $macro_halo}] $right \
    [expr {double([$box yMax]) / $units + $macro_halo}]]
  if {[string match u_row_buffers* [$inst getName]]} { set cluster_west [expr {max($cluster_west, $right)}] }
  if {[string match u_refiner* [$inst getName]]} { set cluster_east [expr {min($cluster_east, $left)}] }
}

# AXI4 read master on the north edge over the fetcher, between the two clusters and beside the label map
set axi_ports [concat [bits m_axi_arid] [bits m_axi_araddr] [bits m_axi_arlen] [bits m_axi_arvalid] \
  [bits m_axi_arready] [bits m_axi_rid] [bits m_axi_rdata] [bits m_axi_rresp] [bits m_axi_rlast] \
  [bits m_axi_rvalid] [bits m_axi_rready]]

# Use the widest pitch, in whole tracks, at which the pins fit beside the label map
foreach pitch [list $pin_pitch [expr {2 * $track_pitch}]] {
  set slots {}
  for {set x [expr {$cluster_west + $pitch}]} {$x < $cluster_east - $pitch} {set x [expr {$x + $pitch}]} {
    set free 1
    foreach box $macro_boxes {
      if {$x > [lindex $box 0] && $x < [lindex $box 2]} { set free 0 }
    }
    if {$free} { lappend slots $x }
  }
  if {[llength $slots] >= [llength $axi_ports]} break
}
if {[llength $slots] < [llength $axi_ports]} {
  error "[llength $axi_ports] AXI4 pins need as many slots over the fetcher, found [llength $slots]"
}

# Take the slots nearest the middle of the fetcher
set middle [expr {($cluster_west + $cluster_east) / 2}]
set ranked [lsort -real -index 0 [lmap x $slots {list [expr {abs($x - $middle)}] $x}]]
set slots [lsort -real [lmap entry [lrange $ranked 0 [llength $axi_ports]-1] {lindex $entry 1}]]
foreach port $axi_ports x $slots {
  place_north $port $x
}
puts [format "North: %d AXI4 pins from x %.3f to %.3f at a pitch of %.3f" [llength $axi_ports] [lindex $slots 0] \
  [lindex $slots end] $pitch]

# Pass-through bus in the south of the west and east edges, bit 0 southernmost, at equal heights
set pixel_bottom [expr {$core_bottom + 4.0}]
set pixel_in [bits pix_in]
set pixel_out [bits pix_out]
set y $pixel_bottom
foreach in_port $pixel_in out_port $pixel_out {
  place_west $in_port $y
  place_east $out_port $y
  set y [expr {$y + $pin_pitch}]
}
set pixel_top [expr {$pixel_bottom + [llength $pixel_in] * $pin_pitch}]
puts [format "West and east: pass-through from y %.3f to %.3f" $pixel_bottom $pixel_top]

# Label stream on the east edge just north of the pass-through bus
set label_ports [concat [bits lbl_valid] [bits lbl_ready] [bits lbl_last] [bits lbl_data]]
set y [expr {$pixel_top + 4 * $pin_pitch}]
foreach port $label_ports {
  place_east $port $y
  set y [expr {$y + $pin_pitch}]
}
foreach box $macro_boxes {
  if {[lindex $box 2] > $core_right - 1 && [lindex $box 1] < $y} {
    error "label stream pins reach y $y beside a macro"
  }
}
puts [format "East: label stream up to y %.3f" $y]

# South edge: clocks and resets at the centre, then scan control, then the AXI4-Lite slave on both sides
set centre [expr {$die_width / 2}]
set centre_ports [list rst_n clk cfg_clk cfg_rst_n]
set west_ports [concat [bits s_axil_awaddr] [bits s_axil_awvalid] [bits s_axil_awready] [bits s_axil_wdata] \
  [bits s_axil_wstrb] [bits s_axil_wvalid] [bits s_axil_wready] [bits s_axil_bresp] [bits s_axil_bvalid] \
  [bits s_axil_bready] [bits scan_en]]
set east_ports [concat [bits test_mode] [bits s_axil_araddr] [bits s_axil_arvalid] [bits s_axil_arready] \
  [bits s_axil_rdata] [bits s_axil_rresp] [bits s_axil_rvalid] [bits s_axil_rready] [bits cfg_irq]]
set x [expr {$centre - 1.5 * $pin_pitch}]
foreach port $centre_ports {
  place_south $port $x
  set x [expr {$x + $pin_pitch}]
}
set lite_east $x
set x [expr {$centre - 2.5 * $pin_pitch}]
foreach port [lreverse $west_ports] {
  place_south $port $x
  set x [expr {$x - $pin_pitch}]
}
set lite_west $x
set x $lite_east
foreach port $east_ports {
  place_south $port $x
  set x [expr {$x + $pin_pitch}]
}
set lite_east $x
puts [format "South: clocks at x %.3f, AXI4-Lite from x %.3f to %.3f" $centre $lite_west $lite_east]

# Scan data pairs spread over the rest of the south edge, chain 0 westernmost
set scan_in [bits scan_in]
set scan_out [bits scan_out]
set half [expr {[llength $scan_in] / 2}]
set west_step [expr {($lite_west - 2.0 - $core_left) / $half}]
set east_step [expr {($core_right - $lite_east - 2.0) / ([llength $scan_in] - $half)}]
set index 0
foreach in_port $scan_in out_port $scan_out {
  if {$index < $half} {
    set x [expr {$core_left + ($index + 0.5) * $west_step}]
  } else {
    set x [expr {$lite_east + 2.0 + ($index - $half + 0.5) * $east_step}]
  }
  place_south $in_port $x
  place_south $out_port [expr {$x + $pin_pitch}]
  incr index
}

write_db $build_dir/pins.odb
