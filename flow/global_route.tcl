# Yildun-OCC global routing

source [file join [file dirname [info script]] settings.tcl]
read_db $build_dir/cts.odb
set ::clock_tree_built 1
source $flow_dir/corners.tcl
set_propagated_clock [all_clocks]

# Keep tracks for the detailed router, most on the lower layers
# M2 carries the cells' pin access and took most of the first detailed iteration's markers (run route-04). With
# these figures in place of a flat 0.25, M2's demand fell by a quarter and the wire grew by 1%, with no overflow.
foreach {layer adjustment} {M2 0.5 M3 0.4 M4 0.4 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 30 -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "Global route before repair"
report_tns
report_worst_slack -max
report_worst_slack -min

# Split the wide nets whose estimated slew is least to be trusted
# On signoff-06 a BUFx5 with 83 loads was estimated at 271.7 ps here and read 334.2 ps on the extracted wires, over
# the kit's 320 ps limit, and the ECO's buffer for it needed a router pass that did not converge. The estimate fell
# short by 3 to 26% on the nets that came within 50 ps of the limit, and most on the nets with many loads (a net of
# 26 loads: 242.5 against 285.6 ps). A net of more than 24 loads whose slew is estimated over three quarters of the
# limit gets a buffer at the centre of its farther half: on signoff-06's global route, 4 nets, and the 83 loads'
# worst slew went to 109.9 ps (grt-10).
proc split_wide_nets {min_loads max_slew buffer_default} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] <= $min_loads} continue
    set driver ""
    set loads {}
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] <= $min_loads} continue
    set worst 0
    foreach iterm $loads {
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {$slew eq ""} { error "no slew at [$iterm getName]" }
      if {$slew > $worst} { set worst $slew }
    }
    if {$worst > $max_slew} { lappend split [list [$net getName] $driver $loads $worst] }
  }
  foreach entry $split {
    lassign $entry name driver loads worst
    # Halve the loads across the longer side of their box
    set points [lmap iterm $loads { lassign [$iterm getAvgXY] ok x y; list $x $y $iterm }]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    lassign [$driver getAvgXY] ok dx dy
    set far_distance -1
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      set cx [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group])}]
      set cy [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group])}]
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$distance > $far_distance} { lassign [list $group $cx $cy $distance] far fx fy far_distance }
    }
    # The driver's own size when it is a buffer; the timing repair below resizes it
    set master [[[$driver getInst] getMaster] getName]
    set buffer [expr {[string match BUF* $master] ? $master : $buffer_default}]
    insert_buffer -buffer_cell $buffer -load_pins [lmap point $far {get_pins [[lindex $point 2] getName]}] \
      -location [list [expr {$fx / $dbu}] [expr {$fy / $dbu}]] -buffer_name split_wide -net_name split_wide_net
    puts [format "Split %s: %d loads, estimated slew %.1f ps, %d far loads on a %s %.1f um from the driver" \
      $name [llength $loads] $worst [llength $far] $buffer [expr {$far_distance / $dbu}]]
  }
  puts "Wide nets split: [llength $split]"
}

# Halve the clock leaves that the global routes take the long way
# On signoff-07 a work list leaf of 17 registers, estimated at 35.8 ps of clock slew at SS after the tree stage, was
# routed round about: 65.7 ps at SS on the global routes, and 62.5 ps at TT on the extracted wires against the
# specification's 60 ps. On the extracted wires the 13 leaves over 50 ps here kept 0.61 to 0.95 of this estimate at
# TT, and no leaf under it came within 20 ps of the limit. A leaf whose worst register clock pin is estimated over
# max_slew (ps) is halved across the longer side of its loads' box, and the farther half gets a buffer of its own
# on the same input net, the tree stage's split of leaves whose loads lie far apart.
proc split_slow_clock_leaves {max_slew {apply 1}} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match BUF* [$master getName]]} {
        set leaf 0
        break
      }
      lappend loads $iterm
    }
    if {!$leaf || [llength $loads] < 4} continue
    set worst 0
    foreach iterm $loads {
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {$slew eq ""} { error "no slew at [$iterm getName]" }
      if {$slew > $worst} { set worst $slew }
    }
    if {$worst <= $max_slew} continue
    if {!$apply} {
      puts [format "Clock leaf %s: %d loads, estimated slew %.1f ps" [$net getName] [llength $loads] $worst]
      incr split
      continue
    }
    # A leaf halved before keeps its name and gets a number
    set suffix _grt
    for {set count 2} {[$block findInst "[$inst getName]$suffix"] ne "NULL" || \
        [$block findNet "[$net getName]$suffix"] ne "NULL"} {incr count} {
      set suffix _grt$count
    }
    set name "[$inst getName]$suffix"
    set net_name "[$net getName]$suffix"
    set points [lmap iterm $loads { lassign [$iterm getAvgXY] ok x y; list $iterm $x $y }]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    lassign [$inst getLocation] bx by
    set far_distance -1
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      set cx [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
      set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
      if {$distance > $far_distance} { lassign [list $group $cx $cy $distance] far fx fy far_distance }
    }
    set buffer [odb::dbInst_create $block [$inst getMaster] $name]
    set split_net [odb::dbNet_create $block $net_name]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm Y] connect $split_net
    foreach point $far {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $split_net
    }
    $buffer setLocation $fx $fy
    $buffer setPlacementStatus PLACED
    puts [format "Halved clock leaf %s: %d loads, estimated slew %.1f ps, %d on %s" [$net getName] [llength $loads] \
      $worst [llength $far] $name]
    incr split
  }
  puts "Clock leaves [expr {$apply ? {halved} : {over the estimate}}]: $split"
  return $split
}

# Repair slew and capacitance on the routed estimates, split the wide nets and halve the slow clock leaves
repair_design
global_route -start_incremental
split_wide_nets 24 240 BUFx4f_ASAP7_75t_L
split_slow_clock_leaves 50
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_design.rpt

# Repair setup, then hold at both corners
# Detailed routing moves both by a few ps, so each keeps a margin.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_timing.rpt
check_placement -verbose

# Repair hold again on the new global routes, and halve the clock leaves that they take the long way
# Legalising the hold buffers and routing their nets again moves the clock estimates too: grt-06 ended at -23.69 ps
# on a block-bank scan input, after a repair that had reached its 10 ps margin, and route-10 kept it at -9.4 ps.
# Each further round repairs on the routes that the last one left. The routes of the repairs move the clock leaves
# as well: signoff-07's leaf of 62.5 ps at TT was under 50 ps on the stage's first routes, and 65.7 ps on its
# last, so each round halves the leaves over 50 ps again.
# The halving edits the database directly, and the estimator marks those nets invalid whenever its callbacks
# are on, which estimate_parasitics turns on and each resizer command turns off at its end. The resizer then stops
# at its next repair with EST-0104 (inconsistent parasitics state): in the hold rounds of a make signoff, and in
# two trials on signoff-07's global route database that halved leaves after estimate_parasitics. After a resizer
# command it ran clean (a third trial: two rounds, 67 leaves halved, three hold repairs). So the halving follows a
# repair_design, in an incremental route and a new estimate of its own.
proc halve_slow_clock_leaves {max_slew} {
  if {![split_slow_clock_leaves $max_slew 0]} { return 0 }
  repair_design
  global_route -start_incremental
  set halved [split_slow_clock_leaves $max_slew]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  return $halved
}
estimate_parasitics -global_routing
for {set round 1} {$round <= 3} {incr round} {
  set halved [halve_slow_clock_leaves 50]
  set short [find_timing_paths -path_delay min -slack_max 5 -group_path_count 1 -endpoint_path_count 1]
  if {![llength $short] && !$halved} break
  if {![llength $short]} continue
  puts "Hold round $round from [format %.2f [expr {[[lindex $short 0] slack] * 1e12}]] ps"
  global_route -start_incremental
  repair_timing -hold -hold_margin 10 -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_hold_$round.rpt
  estimate_parasitics -global_routing
}
halve_slow_clock_leaves 50
check_placement -verbose

# Report the routed estimates
estimate_parasitics -global_routing
puts "Global route after repair"
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
split_slow_clock_leaves 50 0

global_connect
write_db $build_dir/global_route.odb
