# Yildun-OCC read-back of the hand-off views

if {![info exists ::env(BUILD)]} { set ::env(BUILD) build/flow }
source flow/settings.tcl
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build_dir/views"}]
set lef [expr {[info exists ::env(LEF)] ? $::env(LEF) : "$views/yildun_occ.lef"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build_dir/reports"}]
file mkdir $report_dir
set report_file [open $report_dir/handoff_readback.rpt w]
set misses 0

proc report {line} {
  global report_file
  puts $line
  puts $report_file $line
}

proc miss {message} {
  global misses
  report "MISS: $message"
  incr misses
}

proc finish {} {
  global misses report_file
  if {$misses} {
    report "FAIL: $misses misses"
    close $report_file
    exit 1
  }
  report "PASS: hand-off views read back"
  close $report_file
}

# Check that every input is there
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
set corners {slow fast}
set libraries {}
foreach corner $corners {
  foreach view {late early} { lappend libraries $views/yildun_occ_${corner}_$view.lib }
}
set inputs [concat [list $tech_lef $cell_lef $lef tests/cases/handoff_top.v] $libraries]
foreach file $inputs {
  if {![file readable $file]} { miss "$file cannot be read" }
}
if {$misses} { finish }

# Read the kit's technology, the block's abstract and both timing views in a top with one instance
report "Reading $lef and the late and early Liberty views of $views"
read_lef $tech_lef
read_lef $cell_lef
read_lef $lef
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner -max $views/yildun_occ_${corner}_late.lib
  read_liberty -corner $corner -min $views/yildun_occ_${corner}_early.lib
}
read_verilog tests/cases/handoff_top.v
link_design handoff_top
set block [ord::get_db_block]
set instance [$block findInst u_occ]
set master [$instance getMaster]
set units [$block getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
report [format "Master %s, class %s, %.3f x %.3f um" [$master getName] [$master getType] \
  [expr {double($width) / $units}] [expr {double($height) / $units}]]
if {[$master getType] ne "BLOCK"} { miss "the abstract's class is [$master getType], not BLOCK" }

# Routing layers in order, and the highest that the block may use
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
}
set top_level [lsearch $routing_layers $max_routing_layer]

# Check the signal pins: one shape each, on one edge, on the edge's layer
set edge_layers {north M5 south M5 west M4 east M4}
set pin_counts {}
set signal_pins {}
set supply_pins {}
set supply_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $name
    foreach box $boxes { dict incr supply_layers "[$mterm getSigType] [[$box getTechLayer] getName]" }
    continue
  }
  lappend signal_pins $name
  if {[llength $boxes] != 1} {
    miss "pin $name has [llength $boxes] shapes, not one"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set edges {}
  if {[$box yMax] == $height} { lappend edges north }
  if {[$box yMin] == 0} { lappend edges south }
  if {[$box xMin] == 0} { lappend edges west }
  if {[$box xMax] == $width} { lappend edges east }
  if {![llength $edges]} {
    miss "pin $name lies on no edge"
    continue
  }
  if {[llength $edges] > 1} {
    miss "pin $name lies in a corner, on the [join $edges { and }] edges"
    continue
  }
  set edge [lindex $edges 0]
  if {$layer ne [dict get $edge_layers $edge]} { miss "pin $name on the $edge edge is on $layer" }
  dict incr pin_counts "$edge $layer"
}
report "Signal pins by edge and layer:"
foreach edge {north east south west} {
  foreach layer $routing_layers {
    if {[dict exists $pin_counts "$edge $layer"]} {
      report [format "  %-6s %-3s %5d" $edge $layer [dict get $pin_counts "$edge $layer"]]
    }
  }
}

# Check the supply pins: shapes on the top supply layer only
report "Supply pin shapes:"
dict for {key count} $supply_layers {
  report [format "  %-12s %5d" $key $count]
  if {[lindex $key 1] ne $top_supply_layer} { miss "a [lindex $key 0] pin has shapes on [lindex $key 1]" }
}
foreach type {POWER GROUND} {
  if {![dict exists $supply_layers "$type $top_supply_layer"]} { miss "no $type pin on $top_supply_layer" }
}

# Check the obstructions: every routing layer up to the top one covered, nothing above it
set covered {}
set other_layers {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] ne "ROUTING"} {
    lappend other_layers [$layer getName]
    continue
  }
  set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / (double($width) * $height)}]
  dict set covered [$layer getName] [expr {[dict exists $covered [$layer getName]] ? [dict get $covered [$layer getName]] + $area : $area}]
}
report "Obstructions, share of the block's area:"
foreach layer $routing_layers {
  set level [lsearch $routing_layers $layer]
  set share [expr {[dict exists $covered $layer] ? [dict get $covered $layer] : 0.0}]
  if {$share > 0} { report [format "  %-4s %6.1f%%" $layer [expr {100 * $share}]] }
  if {$level <= $top_level && $share < 0.999} { miss [format "$layer is obstructed over %.1f%% of the block only" [expr {100 * $share}]] }
  if {$level > $top_level && $share > 0} { miss "the abstract obstructs $layer, which belongs to the chip" }
}
if {[llength $other_layers]} { report "  and the non-routing layers [join [lsort -unique $other_layers] {, }]" }
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[lsearch $routing_layers [[$box getTechLayer] getName]] > $top_level} {
        miss "pin [$mterm getName] has a shape on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Check that the abstract and the timing views have the same pins, in the same directions
foreach library [lmap file $libraries {file rootname [file tail $file]}] {
  # A bus is listed beside its bits, and only the bits are pins
  set library_pins {}
  foreach port [get_lib_pins $library/yildun_occ/*] {
    dict set library_pins [get_name $port] [get_property $port direction]
  }
  foreach name [dict keys $library_pins] {
    if {[llength [dict keys $library_pins "$name\\\[*"]]} { dict unset library_pins $name }
  }
  foreach name $signal_pins {
    set mterm [$master findMTerm $name]
    if {![dict exists $library_pins $name]} {
      miss "pin $name of the abstract is not in $library"
    } elseif {[dict get $library_pins $name] ne [string tolower [$mterm getIoType]]} {
      miss "pin $name is [string tolower [$mterm getIoType]] in the abstract and [dict get $library_pins $name] in $library"
    }
  }
  foreach name [dict keys $library_pins] {
    if {$name ni $signal_pins && $name ni $supply_pins} { miss "pin $name of $library is not in the abstract" }
  }
}
report "[llength $signal_pins] signal pins in the abstract and the [llength $libraries] timing views"

# Place the instance on the track grid of a top and find the router's access to every pin
# The top's own ports are placed too, because the router stops on a port without a shape.
report "Finding access points from a top"
foreach iterm [$instance getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set port [string map {[ _ ] {}} [$mterm getName]]
  make_port $port [string tolower [$mterm getIoType]]
  [$block findBTerm $port] setIoType [$mterm getIoType]
  make_net $port
  connect_pin $port $port
  connect_pin $port u_occ/[$mterm getName]
}
# A margin of 200 track pitches (0.048 um) keeps the block's pins on the top's M4 and M5 tracks
set margin 9.6
set die [list 0 0 [expr {double($width) / $units + 2 * $margin}] [expr {double($height) / $units + 2 * $margin}]]
initialize_floorplan -site $site_name -die_area $die -core_area $die
source $platform_dir/openRoad/make_tracks.tcl
place_inst -name u_occ -location [list $margin $margin] -status FIRM
set_routing_layers -signal $min_routing_layer-$max_routing_layer
place_pins -hor_layers M4 -ver_layers M5
pin_access
set unreached {}
foreach mterm [$master getMTerms] {
  set points 0
  foreach mpin [$mterm getMPins] {
    foreach access [$mpin getPinAccess] { incr points [llength $access] }
  }
  if {!$points} { lappend unreached [$mterm getName] }
}
report "[expr {[llength [$master getMTerms]] - [llength $unreached]}] of [llength [$master getMTerms]] pins have an access point"
if {[llength $unreached]} {
  miss "[llength $unreached] pins have no access point, such as [join [lrange $unreached 0 4] {, }]"
}

# Compare the views' port timing with the block's own, corner by corner
# The block is timed twice: in func mode as signed off, and with the view's constraints, which leave out the
# driving cell of every input. The first difference is the drivers' share, the second the view's own error.
# A view may differ from the block only on the safe side, and there by no more than the rounding of the views'
# tables and of the figures (0.1 ps), with a margin: a larger difference means that the view no longer follows
# the block.
proc read_timing {file} {
  set figures {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[string match #* $line] || [llength $line] != 7} continue
    lassign $line port direction clock arrival_max arrival_min required_max required_min
    dict set figures $port [dict create direction $direction clock $clock arrival_max $arrival_max \
      arrival_min $arrival_min required_max $required_max required_min $required_min]
  }
  close $stream
  return $figures
}

# Port groups by interface
set groups {
  "AXI4 read in" {m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}
  "AXI4 read out" {m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arvalid m_axi_rready}
  "Label stream in" {lbl_ready}
  "Label stream out" {lbl_data* lbl_last lbl_valid}
  "Pass-through in" {pix_in*}
  "Pass-through out" {pix_out*}
  "AXI4-Lite in" {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready
    s_axil_araddr* s_axil_arvalid s_axil_rready}
  "AXI4-Lite out" {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata*
    s_axil_rresp* s_axil_rvalid cfg_irq}
  "Scan in" {scan_in*}
  "Resets" {rst_n cfg_rst_n}
}

# The figure's name, and the sign that makes a difference optimistic: a view that puts an output earlier than the
# block, or lets an input arrive later (setup) or sooner (hold), hides a miss at the chip.
set figure_names {
  arrival_max "output, latest" arrival_min "output, earliest"
  required_max "setup, latest" required_min "hold, earliest"
}
set optimistic_sign {arrival_max -1 arrival_min 1 required_max 1 required_min -1}
set tolerance 1.0

report ""
report "Port timing in ps from the clock edge at its source, the worst port of each group: the block as signed off"
report "(func), the block without its port drivers (undriven) and the views in a top whose 5% derates leave out the"
report "block. Drivers is the drivers' largest share, and Error the views' largest difference from the undriven block,"
report "positive where the views are optimistic."
report [format "%-17s %-16s %-6s %5s %8s %9s %8s %8s %8s  %s" Group Figure Corner Ports Func Undriven Views \
  Drivers Error "Largest error at"]
foreach corner $corners {
  set files [lmap source {block_func block_views views} {expr {"$report_dir/port_timing_${source}_$corner.txt"}}]
  set unread [lmap file $files {expr {[file readable $file] ? [continue] : $file}}]
  if {[llength $unread]} {
    miss "no port timing at $corner: [join $unread { and }] cannot be read"
    continue
  }
  lassign [lmap file $files {read_timing $file}] signed_off undriven view
  foreach {group patterns} $groups {
    set ports {}
    foreach port [lsort -dictionary [dict keys $signed_off]] {
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          lappend ports $port
          break
        }
      }
    }
    if {![llength $ports]} {
      miss "no port of the group $group in the block's timing"
      continue
    }
    set direction [dict get $signed_off [lindex $ports 0] direction]
    set keys [expr {$direction eq "in" ? {required_max required_min} : {arrival_max arrival_min}}]
    foreach key $keys {
      # The latest arrival and the earliest required time are the worst
      set worse [expr {$key in {arrival_max required_min} ? "max" : "min"}]
      set sign [dict get $optimistic_sign $key]
      set worst {}
      set drivers 0.0
      set optimism ""
      set optimistic_port -
      set pessimism ""
      set pessimistic_port -
      set compared 0
      set missing {}
      foreach port $ports {
        set values [lmap figures [list $signed_off $undriven $view] {
          expr {[dict exists $figures $port] ? [dict get $figures $port $key] : "-"}
        }]
        if {[lindex $values 0] eq "-"} continue
        if {"-" in $values} {
          lappend missing $port
          continue
        }
        lassign $values func_value undriven_value view_value
        if {![llength $worst]} {
          set worst $values
        } else {
          set worst [lmap old $worst new $values {expr {$worse eq "max" ? max($old, $new) : min($old, $new)}}]
        }
        if {abs($func_value - $undriven_value) > abs($drivers)} { set drivers [expr {$func_value - $undriven_value}] }
        set error [expr {$sign * ($view_value - $undriven_value)}]
        if {$optimism eq "" || $error > $optimism} {
          set optimism $error
          set optimistic_port $port
        }
        if {$pessimism eq "" || -$error > $pessimism} {
          set pessimism [expr {-$error}]
          set pessimistic_port $port
        }
        incr compared
      }
      if {[llength $missing]} {
        miss "[llength $missing] ports of the group $group have no [dict get $figure_names $key] figure in every timing at $corner, such as [lindex $missing 0]"
      }
      if {!$compared} {
        report [format "%-17s %-16s %-6s %5d %8s %9s %8s %8s %8s" $group [dict get $figure_names $key] $corner 0 - - - - -]
        continue
      }
      set largest [expr {$optimism >= $pessimism ? [list $optimism $optimistic_port] : [list -$pessimism $pessimistic_port]}]
      report [format "%-17s %-16s %-6s %5d %8.1f %9.1f %8.1f %8.1f %8.1f  %s" $group [dict get $figure_names $key] \
        $corner $compared {*}$worst $drivers {*}$largest]
      if {$optimism > 0} {
        miss [format "%s, %s at %s: the views are %.1f ps optimistic at %s" $group \
          [dict get $figure_names $key] $corner $optimism $optimistic_port]
      }
      if {$pessimism > $tolerance} {
        miss [format "%s, %s at %s: the views are %.1f ps pessimistic at %s (tolerance %.1f ps)" $group \
          [dict get $figure_names $key] $corner $pessimism $pessimistic_port $tolerance]
      }
    }
  }
}

finish
