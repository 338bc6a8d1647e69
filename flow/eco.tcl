# Yildun-OCC ECO, func mode and routing

source [file join [file dirname [info script]] settings.tcl]
read_db $build_dir/eco_shift.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::env(MODE_SDC) $flow_dir/func.sdc
source $flow_dir/corners.tcl
source $flow_dir/eco_procs.tcl
source $flow_dir/clock_balance.tcl
set_propagated_clock [all_clocks]

# Time the routed block on its extracted wires
# The nets that the shift session changed have no wires yet, so they count as unloaded here.
extract_wires $build_dir/eco_shift.odb $build_dir/eco/eco_shift.spef
report_eco "Routed block, func mode"

# Take back the shift session's flavor swaps that func setup cannot afford
set shift_swaps [split [string trim [read [open $build_dir/eco/shift_swaps.txt]]] \n]
check_swaps [lsearch -all -inline -not -exact $shift_swaps ""] 20

# Bring the late port registers within 5% of the period of the mean clock arrival
# The port budgets count from that mean, and the late registers lie behind one gated branch on this block
# (signoff-03: the frame unit's configuration registers, 56.7 ps after the mean at SS against 44.4 ps). The branch
# is made faster by flavor to 36 ps, which keeps 8 ps for the sign-off command's own figure.
swap_clock_flavors_for_port_skew 36 5

# Match cfg_clk to clk where the domains meet, on the extracted wires, by the flavors of its delay buffers
# The tree stage matched them on placement estimates, and routing moves them apart. One flavor step of one delay
# buffer moves cfg_clk by a few ps and keeps the wires, where a whole buffer (25.5 ps on route-10) can overshoot the
# 8 ps by which the domains may differ. Steps stop within 2 ps, or before one that would overshoot. The match comes
# before the hold swaps, because it moves the hold of the paths between the domains.
find_meeting_registers
lassign [meeting_latency] clk_mean cfg_mean
puts [format "Where the domains meet: clk %.1f ps, cfg_clk %.1f ps" [expr {$clk_mean * 1e12}] [expr {$cfg_mean * 1e12}]]
# The pin buffer comes last, as the only step that can speed up a chain of SLVT buffers
set delay_buffers [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match clkbuf_cfg_delay_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
lappend delay_buffers cfgpin_buffer
set flavors {SL L R}
set steps 0
while {abs($clk_mean - $cfg_mean) > 2e-12} {
  set direction [expr {$clk_mean > $cfg_mean ? 1 : -1}]
  set candidate ""
  foreach name $delay_buffers {
    set master [get_property [get_cells $name] ref_name]
    regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavor
    set next [expr {[lsearch -exact $flavors $flavor] + $direction}]
    if {$next >= 0 && $next < [llength $flavors]} {
      set candidate [list $name $master ${base}_ASAP7_75t_[lindex $flavors $next]]
      break
    }
  }
  if {$candidate eq ""} break
  lassign $candidate name master next_master
  replace_cell [get_cells $name] $next_master
  lassign [meeting_latency] new_clk new_cfg
  if {abs($new_clk - $new_cfg) >= abs($clk_mean - $cfg_mean)} {
    replace_cell [get_cells $name] $master
    break
  }
  set clk_mean $new_clk
  set cfg_mean $new_cfg
  incr steps
}
sta::delays_invalid
lassign [meeting_latency] clk_mean cfg_mean
puts [format "cfg_clk moved by %d flavor steps, %.1f ps from clk where the domains meet" $steps \
  [expr {($cfg_mean - $clk_mean) * 1e12}]]

# Speed the paths short of setup and the drivers over their slew limit, and slow the paths short of hold, by
# flavor, which keeps the wires
# The swaps come before the incremental global route, which would take the wires off every net of a swapped cell.
# They keep a margin of 5 ps, although on signoff-02 the sign-off command's func timing equalled this stage's
# (setup +7.656 against +7.7 ps at SS, hold -9.434 against -9.43 ps at FF). The setup swaps keep 10 ps of hold
# on each cell, the launching clock branches move only while the block's hold stays at 5 ps, the slew swaps keep
# 10 ps of hold, and the hold swaps keep 20 ps of setup and take back a swap that would drive a slew over 300 ps.
swap_flavors_for_setup 5 10
swap_clock_flavors_for_setup 5 5
swap_flavors_for_slew 10
swap_flavors_for_hold 5 20

# Slow the paths still short of hold with less setup kept
# A hold buffer left by the swaps splits a routed net and starts the router's pass over the whole block, which did
# not converge on grt-11's database for one buffer. A second round keeps 8 ps of setup, which the sign-off command's
# figure has matched to within 0.1 ps on this stage's database (signoff-02).
swap_flavors_for_hold 0 8
swap_register_flavors_for_hold 8
report_hold_misses 0

# Route changed nets again on the existing routes
foreach {layer adjustment} {M2 0.5 M3 0.4 M4 0.4 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set before [net_signatures]

# Mark the shift session's nets for routing
set shift_nets [split [string trim [read [open $build_dir/eco/shift_nets.txt]]] \n]
foreach name $shift_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}

# Repair slew and capacitance after the swaps, at both corners
repair_design -verbose

# Buffer only the hold misses that the swaps leave
# A hold buffer splits a routed net, and the resizer then cannot estimate that net from global routes (RSZ-0074), so
# no repair_design follows. The hold repair keeps within the slew and capacitance limits itself, and the report
# below lists any violator.
repair_timing -hold -hold_margin 0 -verbose
place_new_cells $before
set touched [changed_nets $before [net_signatures]]
puts "Func repair: [llength $touched] nets changed, [unroute $touched] of them to route again"

# Route the changed nets, when there are any
# On this block the router's pass over a routed database costs about as much as the first iteration of a full
# route (see route-08's record), so it runs only when a net changed in either mode.
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt
set shift_changed [llength [lsearch -all -inline -not -exact $shift_nets ""]]
if {[llength $touched] || $shift_changed} {
  puts "Routing [llength $touched] func and $shift_changed shift nets again"
  route_changed_nets $build_dir/reports/eco_drc.rpt
} else {
  puts "No net changed in either mode: the routed wires stand"
  file delete -force $build_dir/reports/eco_drc.rpt
}
if {![design_is_routed]} {
  error "Some nets are not routed"
}

# Fill again
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Time the result in func mode
# The database is written before this extraction, because OpenRCX rewrites the wires that it extracts; it takes
# its name only once the report has run.
write_db $build_dir/eco.odb.new
extract_wires_here $build_dir/eco/eco.spef
report_eco "After the ECO, func mode"
lassign [meeting_latency] clk_mean cfg_mean
puts [format "Where the domains meet: cfg_clk %.1f ps from clk" [expr {($cfg_mean - $clk_mean) * 1e12}]]

file rename -force $build_dir/eco.odb.new $build_dir/eco.odb
