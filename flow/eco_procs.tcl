# Yildun-OCC ECO procedures

# Read each corner's parasitics from one extraction of a routed database on disk
# ASAP7 has one set of extraction rules, so one SPEF serves both corners. The extraction runs in a session of its
# own (flow/extract.tcl), because OpenRCX rewrites the wires of the database that it extracts, which the detailed
# router then reads wrongly.
proc extract_wires {database spef} {
  global flow_dir
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_SPEF) $spef
  file delete -force $spef
  if {[catch {exec openroad -threads [ord::thread_count] -no_init -no_splash -exit $flow_dir/extract.tcl \
      >@ stdout 2>@ stderr} message]} {
    error "extraction of $database failed: $message"
  }
  if {![file exists $spef] || [file size $spef] == 0} { error "No parasitics were written for $database" }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Extract the database in memory, for a last report only: the database must not be routed after this
proc extract_wires_here {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  file delete -force $spef
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} { error "No parasitics were written" }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Summarise timing and electrical checks at both corners
proc worst_slack {path_delay corner} {
  set path_ends [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} { return "none" }
  return [format "%.1f ps" [expr {[tcl::mathfunc::min {*}[lmap path_end $path_ends {$path_end slack}]] * 1e12}]]
}

proc report_eco {title} {
  puts $title
  foreach corner {slow fast} {
    puts "  $corner: setup [worst_slack max $corner], hold [worst_slack min $corner]"
  }
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# A master's name without its threshold voltage flavor, which names its footprint
# The L, R and SL flavors of an ASAP7 cell have the same size and pins and differ only in their implant layers.
proc footprint {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} name
  return $name
}

# Each net's pins, with each pin's cell, footprint and place
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] [footprint [[$inst getMaster] getName]] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Nets that are new, or whose pins changed or moved
proc changed_nets {before after} {
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend changed $name }
  }
  return $changed
}

# Legalise the new and resized cells only
# Every cell that had a pin before with the same footprint is locked, whichever of its pins is connected.
proc place_new_cells {before} {
  set block [ord::get_db_block]
  set old [dict create]
  dict for {name pins} $before {
    foreach pin $pins {
      set inst [string range [lindex $pin 0] 0 [expr {[string last / [lindex $pin 0]] - 1}]]
      dict set old $inst [lindex $pin 1]
    }
  }
  set unchanged {}
  set movable 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $old $name] && [dict get $old $name] eq [footprint [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    } else {
      incr movable
    }
  }
  puts "Legalising $movable new or resized cells, [llength $unchanged] locked"
  detailed_placement
  foreach inst $unchanged { $inst setPlacementStatus PLACED }
  check_placement -verbose
  # The new cells join the supplies before the router sees them
  global_connect
}

# Slow the paths short of hold at the fast corner by a slower flavor of one of their cells
# A swap keeps the cell's footprint and pins, so the routed wires stand. Each round swaps, on each path short of
# margin (ps), the cell with the most setup slack, from SLVT to LVT or from LVT to RVT, and a swap that leaves
# less than reserve (ps) of setup slack on any pin of the cell, or that drives a slew above 300 ps (the libraries'
# limit is 320 ps), is taken back. The flop that starts a path is a
# candidate too, since its clock-to-output delay counts on every path that it starts; clock gates, latches, ties and
# macros are not. The parasitics read from SPEF stay on the nets, because the pins do not change. The swaps are
# returned as a list of cell, old master and new master.
proc cell_setup_slack {inst} {
  set slacks {}
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} { lappend slacks $slack }
  }
  if {![llength $slacks]} { return 1e30 }
  return [tcl::mathfunc::min {*}$slacks]
}

# Largest slew on the nets that a cell drives, in ps
proc driven_slew {inst} {
  set slew 0.0
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
      foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value]} { set slew [expr {max($slew, $value)}] }
      }
    }
  }
  return $slew
}

proc swap_flavors_for_hold {margin reserve} {
  set swaps {}
  for {set round 1} {$round <= 8} {incr round} {
    # Name each path's candidates first, because a swap invalidates the paths found before it
    # A path's pins run from its endpoint back to its startpoint.
    set candidates {}
    set path_ends [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 100000 \
      -endpoint_path_count 1]
    foreach path_end $path_ends {
      set cells {}
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} continue
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {[regexp {^(ICG|DLL|TIE|fakeram)} $master]} break
        if {[regexp {_ASAP7_75t_(SL|L)$} $master]} { lappend cells [get_full_name $inst] }
        if {[regexp {^(DFF|SDF)} $master]} break
      }
      lappend candidates $cells
    }
    set path_count [llength $path_ends]
    unset path_ends

    set swapped [dict create]
    foreach cells $candidates {
      set best ""
      set best_setup $reserve
      foreach name $cells {
        if {[dict exists $swapped $name]} continue
        set setup [cell_setup_slack [get_cells $name]]
        if {$setup > $best_setup} {
          set best $name
          set best_setup $setup
        }
      }
      if {$best eq ""} continue
      set inst [get_cells $best]
      if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} continue
      set master [get_property $inst ref_name]
      regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavor
      set slower ${base}_ASAP7_75t_[dict get {SL L L R} $flavor]
      set slew [driven_slew $inst]
      replace_cell $inst $slower
      set new_slew [driven_slew $inst]
      if {[cell_setup_slack $inst] < $reserve || ($new_slew > 300.0 && $new_slew > $slew)} {
        replace_cell $inst $master
        continue
      }
      dict set swapped $best 1
      lappend swaps [list $best $master $slower]
    }
    # Time the whole block again, because the worst slack that the timer keeps goes stale across swaps
    sta::delays_invalid
    puts "Flavor round $round: $path_count paths short of $margin ps, [dict size $swapped] cells slowed"
    if {![dict size $swapped]} break
  }
  puts "Slowed [llength $swaps] cells by flavor"
  return $swaps
}

# Mend the registers still short of hold by their own flavor or that of the clock buffer above them
# A path from a port to a scan input, say, can hold nothing but RVT buffers, so no cell on it has a slower
# flavor. The capturing register's flavor changes its hold requirement, and a faster flavor of the clock
# buffer that drives it brings its clock earlier; both keep their footprints. Each other flavor of the
# register is tried first, then the faster flavors of its clock buffer. A swap is kept only when the endpoint's
# hold slack is then at least 0, the block's worst hold slack does not fall, and its worst setup slack stays at
# least reserve (ps) or no worse; a register swap must also leave its own pins 0 ps of hold and reserve of setup.
proc swap_register_flavors_for_hold {reserve} {
  set path_ends [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1]
  set endpoints [lmap path_end $path_ends {get_full_name [$path_end pin]}]
  unset path_ends

  set swaps {}
  foreach endpoint $endpoints {
    set inst [get_cells -of_objects [get_pins $endpoint]]
    set master [get_property $inst ref_name]
    if {![regexp {^((DFF|SDF)\S*)_ASAP7_75t_(SL|L|R)$} $master -> base kind flavor]} continue
    set best $master
    set best_slack [worst_pin_hold $endpoint]
    set block_before [worst_slack_ps min fast]
    foreach other {L R SL} {
      if {$other eq $flavor} continue
      replace_cell $inst ${base}_ASAP7_75t_$other
      set slack [worst_pin_hold $endpoint]
      if {$slack > $best_slack && $slack >= 0 && [cell_setup_slack $inst] >= $reserve && [cell_hold_slack $inst] >= 0 \
          && [worst_slack_ps min fast] >= min(0.0, $block_before)} {
        set best ${base}_ASAP7_75t_$other
        set best_slack $slack
      }
    }
    replace_cell $inst $best
    sta::delays_invalid
    puts [format "Register flavor for hold at %s: %s to %s, %.1f ps" $endpoint $master $best $best_slack]
    if {$best ne $master} {
      lappend swaps [list [get_full_name $inst] $master $best]
      continue
    }

    # Try the clock buffer next
    set buffer [lindex [clock_cells $inst] 0]
    if {$buffer eq ""} continue
    set buffer_master [get_property $buffer ref_name]
    if {![regexp {^(BUF\S*)_ASAP7_75t_(L|R)$} $buffer_master -> buffer_base buffer_flavor]} continue
    set setup_before [worst_slack_ps max slow]
    set best_buffer $buffer_master
    foreach other [dict get {R {L SL} L {SL}} $buffer_flavor] {
      replace_cell $buffer ${buffer_base}_ASAP7_75t_$other
      set slack [worst_pin_hold $endpoint]
      if {$slack >= 0 && [worst_slack_ps min fast] >= min(0.0, $block_before) && \
          [worst_slack_ps max slow] >= min($reserve, $setup_before)} {
        set best_buffer ${buffer_base}_ASAP7_75t_$other
        set best_slack $slack
        break
      }
    }
    replace_cell $buffer $best_buffer
    sta::delays_invalid
    puts [format "Clock buffer flavor for hold at %s: %s %s to %s, %.1f ps" $endpoint [get_full_name $buffer] \
      $buffer_master $best_buffer $best_slack]
    if {$best_buffer ne $buffer_master} { lappend swaps [list [get_full_name $buffer] $buffer_master $best_buffer] }
  }
  puts "Swapped [llength $swaps] registers or clock buffers for hold"
  return $swaps
}

# Hold slack at one pin at the fast corner, in ps
proc worst_pin_hold {pin} {
  set path_ends [find_timing_paths -path_delay min -corner fast -to [get_pins $pin] -group_path_count 1 \
    -endpoint_path_count 1]
  if {![llength $path_ends]} { return 1e30 }
  return [expr {[[lindex $path_ends 0] slack] * 1e12}]
}

# List the endpoints short of hold at the fast corner, with the flavor of each cell on the path
proc report_hold_misses {margin} {
  set path_ends [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1]
  puts "Hold endpoints under $margin ps after the swaps: [llength $path_ends]"

  # Name each path's cells first, because the setup slacks below time the block again and end the paths
  set misses {}
  foreach path_end $path_ends {
    set cells {}
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    lappend misses [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}] $cells]
  }
  unset path_ends

  foreach miss $misses {
    lassign $miss endpoint slack cells
    set listed [lmap name $cells {
      set inst [get_cells $name]
      format "%s %s %.1f" $name [get_property $inst ref_name] [cell_setup_slack $inst]
    }]
    puts [format "  %s %.1f ps: %s" $endpoint $slack [join $listed ", "]]
  }
}

# Least hold slack on any pin of a cell, in ps
proc cell_hold_slack {inst} {
  set slacks {}
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} { lappend slacks $slack }
  }
  if {![llength $slacks]} { return 1e30 }
  return [tcl::mathfunc::min {*}$slacks]
}

# Speed the paths short of setup at the slow corner by a faster flavor of their cells
# The mirror of the hold swap, for a route whose setup slack fell short: each round swaps every cell of each path
# short of margin (ps) that has a faster flavor, from RVT to LVT or from LVT to SLVT, the launching flop included,
# and takes a swap back when any pin of the cell is left with less than reserve (ps) of hold slack. Clock gates, latches,
# ties and macros are not swapped. The swaps are returned as a list of cell, old master and new master.
proc swap_flavors_for_setup {margin reserve} {
  set swaps {}
  for {set round 1} {$round <= 6} {incr round} {
    set candidates [dict create]
    set path_ends [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 100000 \
      -endpoint_path_count 1]
    foreach path_end $path_ends {
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} continue
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {[regexp {^(ICG|DLL|TIE|fakeram)} $master]} break
        if {[regexp {_ASAP7_75t_(L|R)$} $master]} { dict set candidates [get_full_name $inst] 1 }
        if {[regexp {^(DFF|SDF)} $master]} break
      }
    }
    set path_count [llength $path_ends]
    unset path_ends

    # Swap them all, time the block again, and take back the swaps that leave too little hold
    # The timer's pin slacks go stale across swaps, so the hold of each cell is read after a full update.
    set round_swaps {}
    foreach name [dict keys $candidates] {
      set inst [get_cells $name]
      if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} continue
      set master [get_property $inst ref_name]
      regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavor
      set faster ${base}_ASAP7_75t_[dict get {L SL R L} $flavor]
      replace_cell $inst $faster
      lappend round_swaps [list $name $master $faster]
    }
    sta::delays_invalid
    set count 0
    set undone 0
    foreach swap $round_swaps {
      lassign $swap name master faster
      if {[cell_hold_slack [get_cells $name]] < $reserve} {
        replace_cell [get_cells $name] $master
        incr undone
      } else {
        lappend swaps $swap
        incr count
      }
    }
    sta::delays_invalid
    puts "Setup flavor round $round: $path_count paths short of $margin ps, $count cells sped up, $undone taken back"
    if {!$count} break
  }
  puts "Sped up [llength $swaps] cells by flavor"
  return $swaps
}

# Worst slack at a corner in ps, for setup (max) or hold (min)
proc worst_slack_ps {path_delay corner} {
  set path_ends [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} { return 1e30 }
  return [expr {[tcl::mathfunc::min {*}[lmap path_end $path_ends {$path_end slack}]] * 1e12}]
}

# Clock buffers and gates from a register's clock pin back to the clock port, nearest first
proc named_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} { return $pin }
  }
  return ""
}

proc clock_cells {register} {
  set cells {}
  set pin [named_pin $register CLK]
  while {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} break
    set cell [get_cells -of_objects [lindex $drivers 0]]
    lappend cells $cell
    set pin [named_pin $cell [expr {[string match ICG* [get_property $cell ref_name]] ? "CLK" : "A"}]]
  }
  return $cells
}

# Move the clocks of the paths still short of setup by the flavors of their own clock cells
# Where a path's data cells have no faster flavor left, the clock cells that only the launching register's branch
# passes are made faster, one step of one cell at a time from the register up. The capturing branch is never made
# slower, which would raise its clock slew. Each step moves every register below the cell, so it is kept only when
# the worst setup slack of the block improves and its worst hold slack at either corner stays at least hold_floor
# (ps), or no worse where it was already below. At most 12 cells are tried, each with a full timing update.
proc swap_clock_flavors_for_setup {margin hold_floor} {
  set steps 0
  set tried [dict create]
  while {[set setup [worst_slack_ps max slow]] < $margin && [dict size $tried] < 12} {
    set hold [expr {min([worst_slack_ps min fast], [worst_slack_ps min slow], $hold_floor)}]
    set path_end [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack] 0]
    set launch ""
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
        set launch $cell
        break
      }
    }
    if {$launch eq ""} break
    set capture [get_cells -of_objects [$path_end pin]]
    set launch_cells [clock_cells $launch]
    set capture_cells [clock_cells $capture]
    set shared [lmap cell $launch_cells {expr {[lsearch -exact $capture_cells $cell] >= 0 ? $cell : [continue]}}]
    set moves {}
    foreach cell $launch_cells {
      if {[lsearch -exact $shared $cell] < 0} { lappend moves [list $cell {L SL R L}] }
    }
    set moved 0
    foreach move $moves {
      lassign $move cell steps_map
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[dict exists $tried $name] || ![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavor]} continue
      dict set tried $name 1
      if {![dict exists $steps_map $flavor]} continue
      replace_cell $cell ${base}_ASAP7_75t_[dict get $steps_map $flavor]
      sta::delays_invalid
      set new_setup [worst_slack_ps max slow]
      set new_hold [expr {min([worst_slack_ps min fast], [worst_slack_ps min slow])}]
      if {$new_setup > $setup && $new_hold >= $hold} {
        puts [format "Clock flavor step on %s: %s, setup %.1f to %.1f ps, hold %.1f ps" $name \
          [get_property $cell ref_name] $setup $new_setup $new_hold]
        incr steps
        set moved 1
        break
      }
      replace_cell $cell $master
      sta::delays_invalid
    }
    if {!$moved} break
  }
  puts [format "Clock flavor steps: %d, setup %.1f ps" $steps [worst_slack_ps max slow]]
  return $steps
}

# Cells that drive a pin over its slew limit at either corner
proc slew_violator_drivers {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set drivers [dict create]
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} continue
    if {[get_property $pin direction] ne "output"} {
      set pin [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    }
    if {$pin eq ""} continue
    set cell [get_cells -of_objects $pin]
    dict set drivers [get_full_name $cell] $cell
  }
  return $drivers
}

# Mend slew by a faster flavor of each driver over the limit
# A faster flavor of the same footprint drives harder and keeps the wires, where repair_design would resize or
# buffer, which needs routing. Each round swaps the driver of every pin over its limit from RVT to LVT or from LVT to
# SLVT, and takes a swap back when any pin of the cell is left with less than reserve (ps) of hold slack. The swaps
# are returned as a list of cell, old master and new master.
proc swap_flavors_for_slew {reserve} {
  set swaps {}
  for {set round 1} {$round <= 3} {incr round} {
    set round_swaps {}
    dict for {name cell} [slew_violator_drivers] {
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavor]} continue
      set faster ${base}_ASAP7_75t_[dict get {L SL R L} $flavor]
      replace_cell $cell $faster
      lappend round_swaps [list $cell $name $master $faster]
    }
    if {![llength $round_swaps]} break
    sta::delays_invalid
    set count 0
    foreach swap $round_swaps {
      lassign $swap cell name master faster
      if {[cell_hold_slack $cell] < $reserve} {
        replace_cell $cell $master
      } else {
        lappend swaps [list $name $master $faster]
        incr count
      }
    }
    sta::delays_invalid
    puts "Slew flavor round $round: $count of [llength $round_swaps] drivers sped up"
  }
  puts "Sped up [llength $swaps] drivers for slew"
  return $swaps
}

# Clock pins of the clk registers that capture from an input port or launch to an output port
proc port_registers {} {
  set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in {clk cfg_clk} ? [continue] : $port}}]
  set pins [dict create]
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[regexp {^(.*)/(D|SI)$} [get_full_name [$path_end pin]] -> register]} { dict set pins $register/CLK 1 }
  }
  foreach start [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[string match */CLK [get_full_name $start]]} { dict set pins [get_full_name $start] 1 }
  }
  return [lmap pin [dict keys $pins] {expr {[clocked_by $pin clk] ? $pin : [continue]}}]
}

# Largest distance of a port register's clk latency from the mean clk arrival at the slow corner, in ps
# The port budgets count from the mean arrival at all of the clock's registers (at_mean_arrival), so each port
# register is measured from that mean.
proc port_offsets {registers} {
  sta::worst_slack_cmd max
  set mean [expr {[mean_clock_arrival clk slow] * 1e-12}]
  return [lmap pin $registers {list $pin [expr {([latency_at $pin clk] - $mean) * 1e12}]}]
}

proc port_skew {offsets} {
  set worst {"" 0.0}
  foreach entry $offsets {
    if {abs([lindex $entry 1]) > abs([lindex $worst 1])} { set worst $entry }
  }
  return [list [expr {abs([lindex $worst 1])}] {*}$worst]
}

# Bring the latest port registers' clock earlier by the flavors of their clock cells
# The port registers must lie within 5% of the period of the mean clock arrival. The clock cells that the most of
# the late port registers share are made faster first, nearest the registers first, one step of one cell at a
# time, and a step is kept only when the skew falls and the block's worst setup and hold slack stay at least floor
# (ps), or no worse where they were already below. At most 20 cells are tried.
proc swap_clock_flavors_for_port_skew {limit floor} {
  set registers [port_registers]
  set tried [dict create]
  set steps 0
  set offsets [port_offsets $registers]
  lassign [port_skew $offsets] skew pin offset
  puts [format "Port registers: %d, skew %.1f ps at %s" [llength $registers] $skew $pin]
  while {$skew > $limit && $offset > 0 && [dict size $tried] < 20} {
    set shares [dict create]
    set order {}
    foreach entry $offsets {
      lassign $entry register_pin register_offset
      if {$register_offset <= $limit} continue
      set depth 0
      foreach cell [clock_cells [get_cells -of_objects [sta::find_pin $register_pin]]] {
        set name [get_full_name $cell]
        if {![dict exists $shares $name]} { lappend order [list $name $cell $depth] }
        dict incr shares $name
        incr depth
      }
    }
    set ranked [lmap entry $order {list [dict get $shares [lindex $entry 0]] {*}$entry}]
    set candidates [lmap entry [lsort -integer -decreasing -index 0 [lsort -integer -index 3 $ranked]] {lrange $entry 1 end}]
    set setup [expr {min([worst_slack_ps max slow], $floor)}]
    set hold [expr {min([worst_slack_ps min fast], [worst_slack_ps min slow], $floor)}]
    set moved 0
    foreach candidate $candidates {
      lassign $candidate name cell depth
      set master [get_property $cell ref_name]
      if {[dict exists $tried $name] || ![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavor]} continue
      dict set tried $name 1
      replace_cell $cell ${base}_ASAP7_75t_[dict get {L SL R L} $flavor]
      sta::delays_invalid
      set new_offsets [port_offsets $registers]
      lassign [port_skew $new_offsets] new_skew new_pin new_offset
      set new_setup [worst_slack_ps max slow]
      set new_hold [expr {min([worst_slack_ps min fast], [worst_slack_ps min slow])}]
      if {$new_skew < $skew && $new_setup >= $setup && $new_hold >= $hold} {
        puts [format "Port skew step on %s: %s, skew %.1f to %.1f ps, setup %.1f ps, hold %.1f ps" $name \
          [get_property $cell ref_name] $skew $new_skew $new_setup $new_hold]
        lassign [list $new_offsets $new_skew $new_pin $new_offset] offsets skew pin offset
        incr steps
        set moved 1
        break
      }
      replace_cell $cell $master
      sta::delays_invalid
    }
    if {!$moved} break
  }
  puts [format "Port skew steps: %d, skew %.1f ps at %s" $steps $skew $pin]
  return $steps
}

# Take back the swaps that leave a cell less than reserve (ps) of setup slack in this session's mode
proc check_swaps {swaps reserve} {
  set undone 0
  foreach swap $swaps {
    lassign $swap name master slower
    set inst [get_cells $name]
    if {[cell_setup_slack $inst] >= $reserve} continue
    replace_cell $inst $master
    incr undone
  }
  sta::delays_invalid
  puts "Took back $undone of [llength $swaps] flavor swaps"
  return $undone
}

# Take the wires off changed nets, so that the router draws them again, and count the nets left unrouted
# The resizer already takes the wires off the nets whose pins it changes.
proc unroute {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr count
  }
  return $count
}

# Route the changed nets, and route again where the router finds a pin it cannot reach
# On a routed ASAP7 block the ECO's router can stop with DRT-1231 (a pin without an access point) on a net that the
# ECO did not touch, whose old wires hold the way to the pin. Those nets lose their wires and get global routes
# again, and the router runs again, at most three more times; any other error stops the stage.
proc route_changed_nets {report} {
  set block [ord::get_db_block]
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} { return }
    set pins {}
    # This OpenROAD's binary holds the text 'No access point for INST/PIN (MASTER).'; older releases wrote
    # 'Pin INST/PIN does not have access point'. Either is read.
    foreach {match pin} [regexp -all -inline {No access point for (\S+) \(} $log] { lappend pins $pin }
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] { lappend pins $pin }
    if {$message ne "DRT-1231" || ![llength $pins] || $round > 3} {
      error "detailed routing failed in round $round: $message"
    }
    global_route -start_incremental
    set nets {}
    foreach pin $pins {
      set cut [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} { error "no instance for $pin" }
      set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "no net on $pin" }
      lappend nets [[$iterm getNet] getName]
    }
    set nets [lsort -unique $nets]
    puts "Round $round: [llength $pins] pins without access, [unroute $nets] nets to route again"
    global_route -end_incremental
  }
}
