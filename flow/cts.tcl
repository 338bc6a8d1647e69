# Yildun-OCC clock trees

source [file join [file dirname [info script]] settings.tcl]
read_db $build_dir/place.odb
source $flow_dir/corners.tcl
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
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the leaf buffers of the ungated clk tree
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
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  set register_loads 0
  foreach load [$output getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} { incr register_loads }
  }
  if {$register_loads == 0} continue
  if {[tree_root [[$inst findITerm A] getNet]] ne "clk"} continue
  lappend leaves $inst
}
puts "Found [llength $leaves] ungated clk leaf buffers"

# Give each macro its own buffer, fed beside the nearest leaf buffer
# Fed from the leaf buffer's input, the macro's clock arrives with the registers' around it.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach pin $macro_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set macro [$pin getInst]
  set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # Place the buffer in the channel beside the macro's pin edge
  set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {$pin_x + $side * 2000}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s on the input net of %s, %.1f um away" [$macro getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Delay the cfg_clk tree to the clk tree's mean arrival at the slow corner
# The domains meet at the configuration registers, so the chip's aligned edges must arrive together.
proc mean_latency {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [tcl::mathfunc::max {*}[dict values $means]]
}
proc delay_cfg_clk {count} {
  global block delay_master delay_count
  set port_net [$block findNet cfg_clk]
  lassign [[lindex [$port_net getBTerms] 0] getFirstPinLocation] found x y
  for {set i 0} {$i < $count} {incr i} {
    incr delay_count
    set loads [lmap load [$port_net getITerms] {set load}]
    set buffer [odb::dbInst_create $block $delay_master "clkbuf_cfg_delay_$delay_count"]
    set net [odb::dbNet_create $block "clk_cfg_delay_$delay_count"]
    $net setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x [expr {$y + 3000 + 270 * $delay_count}]
    $buffer setPlacementStatus PLACED
  }
  for {set i 0} {$i > $count} {incr i -1} {
    set buffer [$block findInst "clkbuf_cfg_delay_$delay_count"]
    set net [[$buffer findITerm Y] getNet]
    set loads [lmap load [$net getITerms] {expr {[$load getInst] eq $buffer ? [continue] : $load}}]
    odb::dbInst_destroy $buffer
    foreach load $loads {
      $load disconnect
      $load connect $port_net
    }
    odb::dbNet_destroy $net
    incr delay_count -1
  }
  detailed_placement
  estimate_parasitics -placement
  return [mean_latency cfg_clk]
}
source /opt/signoff/sdc.tcl
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_count 0
set clk_mean [mean_latency clk]
set cfg_mean [mean_latency cfg_clk]
puts [format "Mean latency at slow: clk %.1f ps, cfg_clk %.1f ps" [expr {$clk_mean * 1e12}] [expr {$cfg_mean * 1e12}]]

# Measure one buffer, then add or take off buffers in at most four steps
set delayed [delay_cfg_clk 1]
for {set round 0} {$round < 4 && abs($clk_mean - $delayed) > 8e-12} {incr round} {
  set step [expr {($delayed - $cfg_mean) / $delay_count}]
  set delayed [delay_cfg_clk [expr {round(($clk_mean - $delayed) / $step)}]]
}
global_connect
puts [format "cfg_clk delayed by %d buffers, %.1f ps from clk" $delay_count [expr {($delayed - $clk_mean) * 1e12}]]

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

# Route the trunk with double width and spacing
create_ndr -name clock_trunk -spacing *2 -width *2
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
