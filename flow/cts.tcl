# Yildun-OCC clock trees

source [file join [file dirname [info script]] settings.tcl]
read_db $build_dir/place.odb
source $flow_dir/corners.tcl
source $flow_dir/clock_balance.tcl
set block [ord::get_db_block]

# Take the macros' clock pins off the tree
# The builder would put the nine macros on a tree of their own, far from the registers' arrival. Each macro is
# hung on the register tree after it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_pins $pin
  $pin disconnect
}
puts "Took [llength $macro_pins] macro clock pins off clk"

# Build the trees from LVT buffers
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Move clock buffers back beside their loads, leaves first
# Where a gated subtree's registers lie on both sides of a macro, the builder legalises the far side's buffers
# onto the macro's near edge, so that a leaf drives its registers across the macro. On route-10 such a BUFx12
# stood 40 um from its 23 aligner registers, whose clock slew reached 100 ps at TT against 60. A buffer more than
# 15 um from the centre of its loads is moved to that centre, and the legaliser then finds it a site.
proc load_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    incr count
  }
  if {!$count} { return "" }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
proc tree_height {inst} {
  set height 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match clkbuf* [$load getName]]} { set height [expr {max($height, [tree_height $load] + 1)}] }
  }
  return $height
}

# Split each leaf whose loads lie in two groups far apart
# The builder cuts a gated clock's sink region by area, so a leaf can take a few control registers 60 um away from
# the rest of its loads, with the buffer between them on a macro's edge. The fill unit's odd clock had such a leaf,
# 8 registers across 80 um, with 91 ps of clock slew at TT on the global routes. A leaf whose loads span more than
# 30 um along either axis is cut at the widest gap along that axis, when the gap is over 15 um, and the smaller
# group gets a buffer of its own on the same input net.
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || [tree_height $inst] != 0} continue
  set net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] < 2} continue
  set points [lmap iterm $loads {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]
  set best_gap 0
  foreach axis {1 2} {
    set sorted [lsort -integer -index $axis $points]
    if {[lindex $sorted end $axis] - [lindex $sorted 0 $axis] <= 30000} continue
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
      if {$gap > $best_gap} {
        set best_gap $gap
        set groups [list [lrange $sorted 0 $index-1] [lrange $sorted $index end]]
      }
    }
  }
  if {$best_gap <= 15000} continue
  set moved_group [lindex [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups] 0]
  set name "[$inst getName]_split"
  set buffer [odb::dbInst_create $block [$inst getMaster] $name]
  set split_net [odb::dbNet_create $block "[$net getName]_split"]
  $split_net setSigType CLOCK
  [$buffer findITerm A] connect [[$inst findITerm A] getNet]
  [$buffer findITerm Y] connect $split_net
  set x 0
  set y 0
  foreach point $moved_group {
    lassign $point iterm pin_x pin_y
    $iterm disconnect
    $iterm connect $split_net
    incr x $pin_x
    incr y $pin_y
  }
  $buffer setLocation [expr {$x / [llength $moved_group]}] [expr {$y / [llength $moved_group]}]
  $buffer setPlacementStatus PLACED
  incr split
}
puts "Split $split clock leaves whose loads lay far apart"

set builder_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} { lappend builder_buffers [list $inst [tree_height $inst]] }
}
set moved 0
set moved_distance 0.0
foreach entry [lsort -integer -index 1 $builder_buffers] {
  set inst [lindex $entry 0]
  set centre [load_centre $inst]
  if {$centre eq ""} continue
  lassign $centre centre_x centre_y
  lassign [$inst getLocation] x y
  set distance [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / 1000.0}]
  if {$distance <= 15.0} continue
  $inst setLocation $centre_x $centre_y
  incr moved
  set moved_distance [expr {$moved_distance + $distance}]
}
puts [format "Moved %d of %d clock buffers beside their loads, %.0f um in all" $moved [llength $builder_buffers] \
  $moved_distance]

# Buffer each clock pin beside it
# The builder drives the tree's root straight from the pin, 111 um away. On signoff-04's database that net loaded
# the pin with 32 fF, so the specification's BUFx2 driver added 121.5 ps at SS to clk and 36.4 ps to cfg_clk,
# and the two trees met in phase only with those drivers. Edges aligned at the pins by a chip's stronger driver
# put cfg_clk 85 ps late where the domains meet, and hold from clk missed by 54 ps. The same buffer at each clock
# pin gives any driver the same load on both pins, so that it adds the same delay to both clocks; the cfg_clk
# delay buffers follow its pin buffer.
foreach {port buffer_name net_name} {clk clkpin_buffer clkpin_net cfg_clk cfgpin_buffer cfgpin_net} {
  set port_net [[$block findBTerm $port] getNet]
  set root_loads [$port_net getITerms]
  set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] $buffer_name]
  set pin_net [odb::dbNet_create $block $net_name]
  $pin_net setSigType CLOCK
  foreach load $root_loads {
    $load disconnect
    $load connect $pin_net
  }
  [$pin_buffer findITerm A] connect $port_net
  [$pin_buffer findITerm Y] connect $pin_net
  lassign [[$block findBTerm $port] getFirstPinLocation] found pin_x pin_y
  $pin_buffer setLocation $pin_x [expr {$pin_y + 2000}]
  $pin_buffer setPlacementStatus PLACED
  puts "Buffered the $port pin for [llength $root_loads] loads"
}

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the buffers of the ungated clk tree
proc tree_root {net} {
  while 1 {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
}
set tree_buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  if {[tree_root [[$inst findITerm A] getNet]] ne "clk"} continue
  lappend tree_buffers $inst
}
puts "Found [llength $tree_buffers] ungated clk tree buffers"

# Give each macro a buffer of its own beside its clock pin, fed from a nearby tree net
# The registers that write and read a macro set its clock. Each macro is first fed for its registers' mean
# arrival, and then moved to the net that centres its inputs between setup and hold.
sta::worst_slack_cmd max
set taps {}
foreach buffer $tree_buffers {
  set output [$buffer findITerm Y]
  set points [list [$buffer getLocation]]
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal]} { lappend points [lrange [$load getAvgXY] 1 2] }
  }
  lappend taps [list $buffer [latency_at [$buffer getName]/Y clk] $points]
}

# Find the tap within reach whose arrival comes nearest the one wanted
# A tap is within reach up to 30 um beyond the nearest one. Each um of wire counts as 0.3 ps, so that a near tap
# wins over a far one of about the same arrival.
proc nearest_tap {pin wanted} {
  global taps
  lassign [$pin getAvgXY] found pin_x pin_y
  set candidates {}
  foreach tap $taps {
    lassign $tap buffer arrival points
    set distance 1e12
    foreach point $points {
      lassign $point x y
      set distance [expr {min($distance, (abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0)}]
    }
    lappend candidates [list $buffer $arrival $distance]
  }
  set reach [expr {[lindex [lsort -real -index 2 $candidates] 0 2] + 30.0}]
  set best ""
  set best_cost 1e12
  foreach candidate $candidates {
    lassign $candidate buffer arrival distance
    if {$distance > $reach} continue
    set cost [expr {abs($arrival - $wanted) + 0.3e-12 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  return $best
}

# Input slack of a macro at its worst corners
proc macro_slack {inputs} {
  set setup [tcl::mathfunc::min {*}[lmap input $inputs {get_property [sta::find_pin $input] slack_max}]]
  set hold [tcl::mathfunc::min {*}[lmap input $inputs {get_property [sta::find_pin $input] slack_min}]]
  return [list [expr {$setup * 1e-12}] [expr {$hold * 1e-12}]]
}

# Feed each macro for its registers' mean arrival first
# The buffer and the macro's clock pin add about 55 ps at the slow corner.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set insertion 55e-12
set macros [dict create]
foreach pin $macro_pins {
  set macro [$pin getInst]
  set name [$macro getName]
  set inputs [lmap iterm [$macro getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL" ? "$name/[[$iterm getMTerm] getName]" : [continue]}
  }]
  set outputs [lmap iterm [$macro getITerms] {
    expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? "$name/[[$iterm getMTerm] getName]" : [continue]}
  }]
  set register_pins {}
  foreach start [get_fanin -to [lmap input $inputs {sta::find_pin $input}] -flat -startpoints_only] {
    set start [get_full_name $start]
    if {[string match */CLK $start]} { lappend register_pins $start }
  }
  foreach end [get_fanout -from [lmap output $outputs {sta::find_pin $output}] -flat -endpoints_only] {
    if {[regexp {^(.*)/(D|SI)$} [get_full_name $end] -> register]} { lappend register_pins $register/CLK }
  }
  set register_pins [lsort -unique $register_pins]
  if {![llength $register_pins]} { error "no registers found around $name" }
  set registers [mean [lmap register $register_pins {latency_at $register clk}]]
  lassign [nearest_tap $pin [expr {$registers - $insertion}]] feed arrival distance

  set buffer_name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} $name _]"
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  set net [odb::dbNet_create $block "${buffer_name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$feed findITerm Y] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Place the buffer in the channel beside the macro's pin edge
  lassign [$pin getAvgXY] found pin_x pin_y
  set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {$pin_x + $side * 2000}] $pin_y
  $buffer setPlacementStatus PLACED
  dict set macros $name [list $pin $buffer $registers $inputs [llength $register_pins] $feed $arrival]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Move each macro's clock earlier where its inputs need hold or its reads come late
# An earlier clock gives the fakeram inputs their 50 ps of hold without hold buffers, and the reads gain the
# same time, while the input setup slack pays for it. Each macro's clock moves earlier until its hold slack
# reaches 10 ps at the fast corner, which moves about 0.55 ps for each ps at the slow corner, and at least back
# to its registers' mean, but by no more than leaves 40 ps of input setup slack at the slow corner.
set setup_kept 40e-12
set hold_wanted 10e-12
set fast_ratio 0.55
sta::worst_slack_cmd max
dict for {name entry} $macros {
  lassign $entry pin buffer registers inputs count feed arrival
  lassign [macro_slack $inputs] setup hold
  set clock [latency_at $name/clk clk]
  set earlier [expr {max(0.0, min($setup - $setup_kept, max($clock - $registers, ($hold_wanted - $hold) / $fast_ratio)))}]
  if {$earlier < 5e-12} continue
  lassign [nearest_tap $pin [expr {$arrival - $earlier}]] new_feed new_arrival distance
  if {$new_feed eq $feed} continue
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [[$new_feed findITerm Y] getNet]
  dict set macros $name [list $pin $buffer $registers $inputs $count $new_feed $new_arrival]
  puts [format "%s moved %.1f ps earlier, from %s to %s" $name [expr {($arrival - $new_arrival) * 1e12}] \
    [$feed getName] [$new_feed getName]]
}
estimate_parasitics -placement

# Report each macro's clock against its registers, and the slack at its inputs
sta::worst_slack_cmd max
dict for {name entry} $macros {
  lassign $entry pin buffer registers inputs count feed arrival
  lassign [macro_slack $inputs] setup hold
  set clock [latency_at $name/clk clk]
  puts [format "%s on %s: clock %.1f ps, %d registers %.1f ps, %.1f ps earlier; input setup %.1f ps, hold %.1f ps" \
    $name [$feed getName] [expr {$clock * 1e12}] $count [expr {$registers * 1e12}] \
    [expr {($registers - $clock) * 1e12}] [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}

# Delay the cfg_clk tree to clk's arrival where the domains meet, at the slow corner
# The chip's aligned edges must arrive together there. The ECO stage matches them again on extracted wires.
find_meeting_registers
lassign [meeting_latency] clk_mean cfg_mean
puts [format "Latency where the domains meet, slow: clk %.1f ps, cfg_clk %.1f ps" [expr {$clk_mean * 1e12}] \
  [expr {$cfg_mean * 1e12}]]

# Measure two buffers, then add or take off buffers in at most six steps
# The first buffer takes the pin buffer's long net over, which leaves little of its own delay (1.4 ps on a
# trial, against about 17 ps for each later one), so the step is measured from the second buffer on.
proc delay_and_measure {count} {
  delay_cfg_clk $count
  detailed_placement
  estimate_parasitics -placement
  return [lindex [meeting_latency] 1]
}
set first [delay_and_measure 1]
set delayed [delay_and_measure 1]
set step [expr {$delayed - $first}]
for {set round 0} {$round < 6 && abs($clk_mean - $delayed) > 4e-12} {incr round} {
  puts [format "cfg_clk: %d delay buffers, %.1f ps from clk, %.1f ps a buffer" $delay_count \
    [expr {($delayed - $clk_mean) * 1e12}] [expr {$step * 1e12}]]
  if {$step < 5e-12} { error "a cfg_clk delay buffer adds [expr {$step * 1e12}] ps, too little to match clk" }
  set count [expr {round(($clk_mean - $delayed) / $step)}]
  if {$count == 0} break
  set previous $delayed
  set delayed [delay_and_measure $count]
  set step [expr {max(($delayed - $previous) / $count, 5e-12)}]
}
if {$delay_count > 60} { error "cfg_clk needs $delay_count delay buffers to match clk" }
global_connect
puts [format "cfg_clk delayed by %d buffers, %.1f ps from clk where the domains meet" $delay_count \
  [expr {($delayed - $clk_mean) * 1e12}]]

# Restitch the chains after the tree, whole clock leaves at a time
# Chains stitched by placement cross from one leaf to another every few flops, and each crossing into a later leaf
# needs hold buffers on the scan input. Each domain keeps its chains, pins and scan-out gates; its flops are dealt
# out again in stripes from west to east, but by leaf, so that the flops of one leaf follow each other.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_gate_* [$inst getName]]} {
      lappend found $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]] && ![string match clkbuf* [$inst getName]]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set chains {}
set heads [dict create]
set index 0
while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set flops {}
  set net [$port getNet]
  set head ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} { error "chain $index forks or stops after [llength $flops] flops" }
    set inst [[lindex $loads 0] getInst]
    if {[string match scan_out_gate_* [$inst getName]]} break
    if {$head eq ""} { set head [[lindex $loads 0] getNet] }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[$inst getName] ne "scan_out_gate_$index"} { error "chain $index ends on [$inst getName]" }
  dict set heads $index $head
  lappend chains [list $index $flops]
  incr index
}
if {$index != $scan_chains} { error "found $index chains, not $scan_chains" }

# Group the chains by the clock port behind their flops
proc clock_port {net} {
  while {1} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
}
set domain_chains [dict create]
set domain_flops [dict create]
set crossings_before 0
foreach chain $chains {
  lassign $chain index flops
  set domain [clock_port [[[lindex $flops 0] findITerm CLK] getNet]]
  dict lappend domain_chains $domain $index
  dict lappend domain_flops $domain {*}$flops
  set previous ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} { incr crossings_before }
    set previous $leaf
  }
}

# Deal each domain's leaves into stripes by the leaves' centres, west to east
set report [open $build_dir/scan_chains.txt w]
set crossings_after 0
dict for {domain indices} $domain_chains {
  set leaves [dict create]
  foreach inst [dict get $domain_flops $domain] {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set centres {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] ix iy
      incr x $ix
      incr y $iy
    }
    lappend centres [list $leaf [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] [llength $members]]
  }
  set centres [lsort -integer -index 1 $centres]
  set total [llength [dict get $domain_flops $domain]]
  set share [llength $indices]
  set stripes [lrepeat $share {}]
  set dealt 0
  foreach centre $centres {
    set stripe [expr {min($share - 1, ($dealt + [lindex $centre 3] / 2) * $share / $total)}]
    lset stripes $stripe [concat [lindex $stripes $stripe] [list $centre]]
    incr dealt [lindex $centre 3]
  }

  # Each chain climbs the west half of its stripe and returns down the east half, leaf by leaf
  foreach index [lsort -integer $indices] stripe $stripes {
    set stripe [lsort -integer -index 1 $stripe]
    set half [expr {[llength $stripe] / 2}]
    set order [concat [lsort -integer -index 2 [lrange $stripe 0 $half-1]] \
      [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]
    set flops {}
    foreach centre $order {
      set rising [expr {[lsearch -exact $order $centre] < $half}]
      set members [lmap inst [dict get $leaves [lindex $centre 0]] {
        lassign [$inst getLocation] x y
        list $inst $x $y
      }]
      set members [lsort -integer {*}[expr {$rising ? {} : {-decreasing}}] -index 2 $members]
      lappend flops {*}[lmap member $members {lindex $member 0}]
      incr crossings_after
    }
    incr crossings_after -1
    if {[llength $flops] > $chain_limit} { error "chain $index would hold [llength $flops] flops" }

    # Stitch scan_in through each flop's inverted output to the scan-out gate
    foreach inst $flops { [$inst findITerm SI] disconnect }
    set net [dict get $heads $index]
    foreach inst $flops {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    set gate_input [[$block findInst "scan_out_gate_$index"] findITerm A]
    $gate_input disconnect
    $gate_input connect $net
    puts $report "chain $index domain $domain length [llength $flops] first [[lindex $flops 0] getName]\
      last [[lindex $flops end] getName]"
  }
}
close $report
puts "Scan chains restitched by clock leaf: $crossings_before leaf crossings before, $crossings_after after"

# Read the constraints again, so that port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $mode_sdc
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Keep the built tree before repair
write_db $build_dir/cts_tree.odb

# Repair setup, then hold at both corners
# Routing moves both by a few ps, so each keeps a margin.
set setup_margin 15
set hold_margin 10
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
# The hold repair's buffer cap is raised from the default 20% of the cells: at 20% it stopped this design
# (RSZ-0060, run cts-02), with the macros' inputs and the scan inputs between subtrees still to mend.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min

# Route the trunk at double spacing
# With double width as well, 22,157 of the first detailed iteration's 47,749 markers lay on clock nets (run
# route-03), so the rule keeps the layers' own width. Global routing then reserves what detailed routing draws.
create_ndr -name clock_trunk -spacing *2
set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set buffers_only 1
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![string match clkbuf* [[$load getInst] getName]]} { set buffers_only 0 }
  }
  if {!$buffers_only || [llength [$net getITerms]] < 2} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunk
}
puts "Trunk nets with the non-default rule: $trunk"

# Join the new cells to the supplies, and stop on any cell left off them
global_connect
check_power_grid -net VDD -error_file $build_dir/reports/cts_VDD.rpt
check_power_grid -net VSS -error_file $build_dir/reports/cts_VSS.rpt

write_db $build_dir/cts.odb
