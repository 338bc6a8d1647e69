# Yildun-OCC clock latency procedures

source /opt/signoff/sdc.tcl

# Clock latency of a pin at the slow corner, midway between early and late arrival
proc latency_at {pin clock} {
  set sta_pin [sta::find_pin $pin]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} { error "no pin $pin" }
  set vertex [lindex [$sta_pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found $clock slow]} { error "no rising edge of $clock reaches $pin" }
  return [dict get $found $clock slow]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Find the registers where the domains meet
# A register meets the other domain when it captures from it or launches into it.
proc meeting_registers {from to} {
  set launching {}
  set capturing {}
  set data_pins {}
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -corner slow] {
    set pin [get_full_name [$path_end pin]]
    lappend data_pins $pin
    if {[regexp {^(.*)/(D|SI)$} $pin -> register]} { lappend capturing $register/CLK }
  }
  if {![llength $data_pins]} { return [list {} {}] }
  foreach start [get_fanin -to [lmap pin $data_pins {sta::find_pin $pin}] -flat -startpoints_only] {
    set start [get_full_name $start]
    if {[string match */CLK $start]} { lappend launching $start }
  }
  return [list [lsort -unique $launching] [lsort -unique $capturing]]
}

# A register's clock pin that the clock reaches
proc clocked_by {pin clock} {
  set sta_pin [sta::find_pin $pin]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} { return 0 }
  return [dict exists [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise] $clock slow]
}

proc find_meeting_registers {} {
  global clk_meeting cfg_meeting
  sta::worst_slack_cmd max
  lassign [meeting_registers clk cfg_clk] clk_launching cfg_capturing
  lassign [meeting_registers cfg_clk clk] cfg_launching clk_capturing
  set clk_meeting [lmap pin [lsort -unique [concat $clk_launching $clk_capturing]] {
    expr {[clocked_by $pin clk] ? $pin : [continue]}
  }]
  set cfg_meeting [lmap pin [lsort -unique [concat $cfg_launching $cfg_capturing]] {
    expr {[clocked_by $pin cfg_clk] ? $pin : [continue]}
  }]
  puts "Where the domains meet: [llength $clk_meeting] clk and [llength $cfg_meeting] cfg_clk registers"
  if {![llength $clk_meeting] || ![llength $cfg_meeting]} { error "no registers found where the domains meet" }
}

# Mean latency of each clock at the registers where the domains meet, at the slow corner
proc meeting_latency {} {
  global clk_meeting cfg_meeting
  sta::worst_slack_cmd max
  set clk_mean [mean [lmap pin $clk_meeting {latency_at $pin clk}]]
  set cfg_mean [mean [lmap pin $cfg_meeting {latency_at $pin cfg_clk}]]
  return [list $clk_mean $cfg_mean]
}

# Add or take off delay buffers after the cfg_clk pin buffer
# The newest buffer stands next to the pin buffer and drives the one before it. The caller legalises them. The
# buffers are SLVT, whose delay grows less from FF to SS than LVT's (1.61 against 1.69 times for a BUFx2 at
# 1.44 fF), because the clk tree's latency, with its long wires, grows less than a chain of cells.
set delay_count 0
proc delay_cfg_clk {count} {
  global delay_count
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
  while {[$block findInst "clkbuf_cfg_delay_[expr {$delay_count + 1}]"] ne "NULL"} { incr delay_count }
  set port_net [$block findNet cfgpin_net]
  if {$port_net eq "NULL"} { error "no cfg_clk pin buffer" }
  lassign [[$block findBTerm cfg_clk] getFirstPinLocation] found x y
  for {set i 0} {$i < $count} {incr i} {
    incr delay_count
    set loads [lmap load [$port_net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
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
  return $delay_count
}
