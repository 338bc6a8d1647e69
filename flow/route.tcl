# Yildun-OCC detailed routing and fill

source [file join [file dirname [info script]] settings.tcl]
read_db $build_dir/global_route.odb
if {![grt::have_routes]} {
  error "The database has no global routes"
}

# The clock trunk keeps double spacing but takes the layers' own width
# With double width as well, 22,157 of the first iteration's 47,749 markers lay on clock nets, among them
# 7,400 of the 7,574 RECTONLY markers on M4 and M5 (run route-03). The tree stage still writes the wide rule, so that global
# routing reserves the same space; the rule is narrowed here before the wires are drawn.
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  error "The clock trunk's non-default rule is missing"
}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set rule [$trunk_rule getLayerRule $layer]
  if {$rule eq "NULL"} continue
  $rule setWidth [$layer getWidth]
}

# Route, and stop on an unrouted net
# The first pass stops after the router's first iteration, so that a routed database and its markers come
# within a working day; the full 64 iterations of the stock flow took over 80 minutes an iteration here.
# The bound is the last iteration's index: with 1 the router went on into its second iteration.
set end_iteration 0
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $end_iteration \
  -verbose 1
if {![design_is_routed]} {
  error "Some nets are not routed"
}
# Keep the routed database before fill, so that a failure after it does not cost the route
write_db $build_dir/route_detailed.odb

# ASAP7's technology LEF has no antenna rules, so this check is a report only
check_antennas -report_file $build_dir/reports/route_antennas.rpt

# Fill every row gap, decaps where they fit
# The filler must match the threshold implant of its neighbours, so each flavour's fill cells are given: with LVT
# alone the placer stopped on the first RVT gap (DPL-0050).
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build_dir/route.odb
