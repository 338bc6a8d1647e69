# Yildun-OCC placed timing report

source [file join [file dirname [info script]] settings.tcl]
read_db $build_dir/place.odb
source $flow_dir/timing.tcl
estimate_parasitics -placement
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "flow"}]

# Totals
puts "Placed timing, mode $mode, SS, 5% derate, setup uncertainty 25 ps, hold 8 ps, clocks ideal"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Cells by threshold voltage
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr counts $vt }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "Cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $total [dict get $counts L] [dict get $counts R] \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]

# Stall copies: the worst path into each copy, and from it to its loads
set copies [get_cells {*tile_miss_copy* *almost_full_copy*}]
foreach cell $copies {
  foreach pin [get_pins -of_objects $cell] {
    set slack([get_property $pin lib_pin_name]) [get_property $pin slack_max]
  }
  puts [format "stall copy %-48s into %8.1f ps  out %8.1f ps" [get_full_name $cell] $slack(D) $slack(QN)]
}
report_checks -through [get_pins -of_objects $copies -filter "direction == output"] -path_delay max \
  -format full_clock_expanded
report_checks -to $copies -path_delay max -format full_clock_expanded

# Stop on an unconstrained endpoint in func
# OpenSTA passes no clock through a clock gate whose SE is held at 1, so shift leaves the gated registers untimed
# here although sign-off times them.
if {$mode eq "func"} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -verbose
  set unconstrained [sta::redirect_string_end]
  if {[string match *unconstrained* $unconstrained]} {
    puts $unconstrained
    error "func mode has unconstrained endpoints"
  }
}
