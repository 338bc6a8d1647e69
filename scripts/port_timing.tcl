# Yildun-OCC port timing

if {![info exists ::env(BUILD)]} { set ::env(BUILD) build/flow }
source flow/settings.tcl
set source $::env(SOURCE)
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "func"}]
set corner $::env(CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build_dir/reports"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build_dir/views"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/final.odb"}]
set spef $views/yildun_occ.spef
set lef $views/yildun_occ.lef
if {[info exists ::env(LIBERTY)]} {
  set libraries [list $::env(LIBERTY)]
} else {
  set libraries [list $views/yildun_occ_${corner}_late.lib $views/yildun_occ_${corner}_early.lib]
}
set inputs [dict get [dict create block [list $database $spef] views [list {*}$libraries $lef]] $source]
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL: $file cannot be read"
    exit 1
  }
}

if {$source eq "block"} {
  # Read the block at one corner, in func mode as signed off or with the view's constraints, which leave out the
  # port drivers
  puts "Reading $database and $spef at the $corner corner, with flow/$constraints.sdc"
  read_db $database
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $flow_dir/$constraints.sdc
  set_propagated_clock [all_clocks]
  set source block_$constraints

  # Measure each clock's mean arrival at its registers, the insertion delay that the budgets count from
  set insertion {}
  foreach clock {clk cfg_clk} {
    lappend insertion [format "%s %.1f ps" $clock [mean_clock_arrival $clock]]
  }
  puts "Mean register clock arrival: [join $insertion {, }]"
  set pins {}
  foreach port [lmap object [get_ports *] {get_full_name $object}] {
    dict set pins $port $port
  }
} else {
  # Read the views in a top with one instance, each block pin on a top port
  # A late and an early view are read for max and min delays, a single view for both
  puts "Reading $lef and [join $libraries { and }] in a top"
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $lef
  if {[llength $libraries] == 2} {
    read_liberty -max [lindex $libraries 0]
    read_liberty -min [lindex $libraries 1]
  } else {
    read_liberty [lindex $libraries 0]
  }
  read_verilog tests/cases/handoff_top.v
  link_design handoff_top

  # Top ports take the block pins' names with the brackets dropped, because a bracket makes a bus bit of a name.
  set block [ord::get_db_block]
  set pins {}
  foreach iterm [[$block findInst u_occ] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set port [string map {[ _ ] {}} $name]
    make_port $port [string tolower [$mterm getIoType]]
    [$block findBTerm $port] setIoType [$mterm getIoType]
    make_net $port
    connect_pin $port $port
    connect_pin $port u_occ/$name
    dict set pins $name $port
  }

  # Constrain each port on the clock that the block's own timing gives it, with ideal drivers
  # Input and output delays of 0 leave the arrival and required times at the pins as the arcs give them.
  create_clock -name clk -period 888.889 [get_ports clk]
  create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 2 [get_ports cfg_clk]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 25 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  set_load 5 [all_outputs]

  # Derate the chip's own cells, and not the block, whose views carry its derates
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_timing_derate -cell_delay -early 1.0 [get_cells u_occ]
  set_timing_derate -cell_delay -late 1.0 [get_cells u_occ]
  set block_file [expr {[info exists ::env(BLOCK_FIGURES)] ? $::env(BLOCK_FIGURES) : "$report_dir/port_timing_block_func_$corner.txt"}]
  if {![file readable $block_file]} {
    puts "FAIL: $block_file cannot be read; run the block's port timing first"
    exit 1
  }
  foreach line [split [read [open $block_file]] \n] {
    if {[string match #* $line] || [llength $line] < 3} continue
    lassign $line port direction clock
    if {$clock eq "-" || $port in {clk cfg_clk}} continue
    set top_port [get_ports [dict get $pins $port]]
    if {$direction eq "in"} {
      set_input_delay 0 -clock $clock $top_port
    } else {
      set_output_delay 0 -clock $clock $top_port
    }
  }
}

# Collect each port's latest and earliest arrival and required time, in ps from its clock's edge at the source
puts "Timing the ports"
sta::worst_slack_cmd max
sta::find_requireds
set infinity 1e20
set rows {}
set arcs {}
set starts {}
foreach port [lsort [dict keys $pins]] {
  set pin [sta::find_pin [dict get $pins $port]]
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} continue
  set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]

  # An input that drives nothing keeps a required time of 0, which is no figure
  set edges [$vertex out_edge_iterator]
  set loaded [$edges has_next]
  $edges finish
  set figures [dict create arrival_max -$infinity arrival_min $infinity required_max $infinity required_min -$infinity]
  set clock -
  foreach side {max min} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> path_clock clock_edge]} continue
        set clock $path_clock
        set edge_time [[sta::find_clock $path_clock] time [expr {$clock_edge eq "^" ? "rise" : "fall"}]]
        set arrival [expr {([$path arrival] - $edge_time) * 1e12}]
        set required [expr {$direction eq "in" && !$loaded ? 1e30 : [$path required]}]
        set start [list $port $edge $side]
        set other [expr {[dict exists $starts $start] ? [dict get $starts $start] : $arrival}]
        dict set starts $start [expr {$side eq "max" ? max($other, $arrival) : min($other, $arrival)}]
        set key [expr {$direction eq "in" ? "required_$side" : "arrival_$side"}]
        set value [expr {$direction eq "in" ? ($required - $edge_time) * 1e12 : $arrival}]
        if {$direction eq "out" || abs($required) < 1} {
          set worse [expr {$key in {arrival_max required_min} ? "max" : "min"}]
          # An input's required time is kept for any capturing clock
          set arc [list $port [expr {$direction eq "in" ? "*" : $path_clock}] $edge $key]
          if {[dict exists $arcs $arc]} {
            set old [dict get $arcs $arc]
            set value [expr {$worse eq "max" ? max($old, $value) : min($old, $value)}]
          }
          dict set arcs $arc $value
        }
        if {$side eq "max"} {
          dict set figures arrival_max [expr {max([dict get $figures arrival_max], $arrival)}]
          if {abs($required) < 1} {
            dict set figures required_max [expr {min([dict get $figures required_max], ($required - $edge_time) * 1e12)}]
          }
        } else {
          dict set figures arrival_min [expr {min([dict get $figures arrival_min], $arrival)}]
          if {abs($required) < 1} {
            dict set figures required_min [expr {max([dict get $figures required_min], ($required - $edge_time) * 1e12)}]
          }
        }
      }
      $paths finish
    }
  }
  set values [lmap key {arrival_max arrival_min required_max required_min} {
    set value [dict get $figures $key]
    if {abs($value) < $infinity} { format %.1f $value } else { string cat - }
  }]
  lappend rows [format "%-20s %-4s %-8s %10s %10s %10s %10s" $port $direction $clock {*}$values]
}

# Report a few port paths in full
foreach {port side} {m_axi_rdata[0] max pix_in[0] max pix_in[0] min lbl_data[0] max pix_out[0] max pix_out[0] min
    s_axil_bvalid min} {
  set object [get_ports [dict get $pins $port]]
  if {[get_property $object direction] eq "input"} {
    report_checks -from $object -path_delay $side -format full_clock_expanded
  } else {
    report_checks -to $object -path_delay $side -format full_clock_expanded
  }
}

# Report the worst slack of each port group and of the paths between the clocks, in the block's own timing
if {[string match block* $source]} {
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
  proc worst_slack_of {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return "no path" }
    return [format %.1f [tcl::mathfunc::min {*}[lmap path $paths {expr {[$path slack] * 1e12}}]]]
  }
  set slack_rows {}
  foreach {group patterns} $groups {
    set ports [get_ports $patterns]
    set side [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
    lappend slack_rows [format "%-18s %10s %10s" $group [worst_slack_of $side $ports -path_delay max] \
      [worst_slack_of $side $ports -path_delay min]]
  }
  foreach {launch capture} {clk clk clk cfg_clk cfg_clk clk cfg_clk cfg_clk} {
    set between [list -from [all_registers -clock $launch] -to [all_registers -clock $capture]]
    lappend slack_rows [format "%-18s %10s %10s" "$launch to $capture" [worst_slack_of {*}$between -path_delay max] \
      [worst_slack_of {*}$between -path_delay min]]
  }
  # Measure each clock's mean arrival at the registers where the domains meet, as the tree stage matches them
  proc meeting_mean {clock other} {
    set ends {}
    set registers {}
    foreach {from to} [list $clock $other $other $clock] {
      foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
          -group_path_count 100000 -endpoint_path_count 1] {
        lappend ends [$path_end pin]
        if {$to eq $clock && [regexp {^(.*)/(D|SI)$} [get_full_name [$path_end pin]] -> register]} {
          lappend registers $register/CLK
        }
      }
    }
    foreach start [get_fanin -to $ends -flat -startpoints_only] {
      if {[string match */CLK [get_full_name $start]]} { lappend registers [get_full_name $start] }
    }
    set latencies {}
    foreach register [lsort -unique $registers] {
      set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $register] vertices] 0] rise]
      if {[dict exists $found $clock]} { lappend latencies [lindex [dict get $found $clock] 1] }
    }
    if {![llength $latencies]} { error "no $clock registers found where the domains meet" }
    return [list [llength $latencies] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] * 1e12}]]
  }
  lassign [meeting_mean clk cfg_clk] clk_count clk_meeting
  lassign [meeting_mean cfg_clk clk] cfg_count cfg_meeting
  set phase [format "Where the domains meet: clk %.1f ps at %d registers, cfg_clk %.1f ps at %d, cfg_clk against clk %+.1f ps" \
    $clk_meeting $clk_count $cfg_meeting $cfg_count [expr {$cfg_meeting - $clk_meeting}]]
  puts $phase

  file mkdir $report_dir
  set slack_file $report_dir/port_slack_${source}_$corner.txt
  set stream [open $slack_file w]
  puts $stream "# Yildun-OCC worst slack at the $corner corner, flow/$constraints.sdc, in ps: port groups, then register"
  puts $stream "# paths between the clocks"
  puts $stream "# Mean register clock arrival: [join $insertion {, }]"
  puts $stream "# $phase"
  puts $stream [format "%-18s %10s %10s" "# group" setup hold]
  foreach row $slack_rows {
    puts $stream $row
    puts $row
  }
  close $stream
  puts "Wrote $slack_file"
}

# Write the figures for the read-back of the views
file mkdir $report_dir
set report_file $report_dir/port_timing_${source}_$corner.txt
set stream [open $report_file w]
puts $stream "# Yildun-OCC port timing at the $corner corner, func mode, from [join [lmap file $inputs {file tail $file}] { and }]"
if {[string match block* $source]} {
  puts $stream "# Constraints flow/$constraints.sdc; mean register clock arrival [join $insertion {, }]"
}
puts $stream "# Times in ps from the rising edge of the port's clock at its source. A dash is a figure without a path."
puts $stream [format "%-20s %-4s %-8s %10s %10s %10s %10s" "# port" dir clock arr_max arr_min req_max req_min]
foreach row $rows { puts $stream $row }
close $stream
puts "Wrote [llength $rows] ports to $report_file"

# Find the required times by capturing clock and edge of each input that the model checks against both clocks
# The path iterator at the port keys the required time by the launching clock. Each search from one port takes
# about half a second, so only these ports are searched.
if {[info exists ::env(ARCS_FILE)]} {
  set model_liberty [expr {[info exists ::env(MODEL_LIBERTY)] ? $::env(MODEL_LIBERTY) : "$views/model/yildun_occ_$corner.lib"}]
  set stream [open $model_liberty]
  set related {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} continue
    if {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock]} { dict lappend related $name $clock }
  }
  close $stream
  set searched {}
  dict for {name clocks} $related {
    if {[llength [lsort -unique $clocks]] > 1} { lappend searched $name }
  }
  puts "Timing [llength $searched] inputs by capturing clock: [join $searched {, }]"
  foreach port $searched {
    set object [get_ports [dict get $pins $port]]
    foreach side {max min} {
      foreach edge {rise fall} {
        foreach path_end [find_timing_paths -${edge}_from $object -path_delay $side -group_path_count 1 \
            -endpoint_path_count 1] {
          # A set_max_delay path may end on a pin that no clock checks: count it to the launching clock
          set capture [$path_end target_clk]
          if {$capture ne "NULL" && $capture ne ""} {
            set capture [get_name $capture]
          } elseif {![$path_end is_path_delay] || ![regexp {^\S+ \S+ \S+ (\S+)} [[$path_end path] tag] -> capture]} {
            continue
          }
          # The required time is the port's arrival plus the setup slack, or less the hold slack
          set slack [expr {[$path_end slack] * 1e12}]
          if {abs($slack) > 1e6 || ![dict exists $starts [list $port $edge $side]]} continue
          set arc [list $port $capture $edge required_$side]
          set start [dict get $starts [list $port $edge $side]]
          set value [expr {$side eq "max" ? $start + $slack : $start - $slack}]
          if {[dict exists $arcs $arc]} {
            set old [dict get $arcs $arc]
            set value [expr {$side eq "max" ? min($old, $value) : max($old, $value)}]
          }
          dict set arcs $arc $value
        }
      }
    }
  }
}

# Find each clock's earliest and latest arrival at the registers and macros, for the views' clock tree arcs
if {[info exists ::env(ARCS_FILE)] && [string match block* $source]} {
  set sinks [sta::all_registers -clock_pins]
  puts "Measuring the clock arrival at [llength $sinks] register and macro clock pins"
  foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    foreach side {max min} {
      foreach pin_edge {rise fall} {
        dict for {key time} [::clock_arrival::edges $vertex $pin_edge $side] {
          lassign $key clock path_corner edge
          set arc [list $clock $clock $edge clock_$side]
          set value [expr {$time * 1e12}]
          if {[dict exists $arcs $arc]} {
            set old [dict get $arcs $arc]
            set value [expr {$side eq "max" ? max($old, $value) : min($old, $value)}]
          }
          dict set arcs $arc $value
        }
      }
    }
  }
}

# Write each port's figures by clock and edge, for the fit of the views
if {[info exists ::env(ARCS_FILE)]} {
  set stream [open $::env(ARCS_FILE) w]
  puts $stream "# Yildun-OCC port figures by clock and port edge at the $corner corner, from [join [lmap file $inputs {file tail $file}] { and }], in ps"
  dict for {arc value} $arcs {
    puts $stream [format "%-20s %-8s %-5s %-13s %.4f" {*}$arc $value]
  }
  close $stream
  puts "Wrote [dict size $arcs] port figures to $::env(ARCS_FILE)"
}
