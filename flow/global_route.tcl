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

# Repair slew and capacitance on the routed estimates
repair_design
global_route -start_incremental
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

# Repair hold again on the new global routes
# Legalising the hold buffers and routing their nets again moves the clock estimates too: grt-06 ended at -23.69 ps
# on a block-bank scan input, after a repair that had reached its 10 ps margin, and route-10 kept it at -9.4 ps.
# Each further round repairs on the routes that the last one left.
estimate_parasitics -global_routing
for {set round 1} {$round <= 3} {incr round} {
  set short [find_timing_paths -path_delay min -slack_max 5 -group_path_count 1 -endpoint_path_count 1]
  if {![llength $short]} break
  puts "Hold round $round from [format %.2f [expr {[[lindex $short 0] slack] * 1e12}]] ps"
  global_route -start_incremental
  repair_timing -hold -hold_margin 10 -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_hold_$round.rpt
  estimate_parasitics -global_routing
}
check_placement -verbose

# Report the routed estimates
estimate_parasitics -global_routing
puts "Global route after repair"
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
write_db $build_dir/global_route.odb
