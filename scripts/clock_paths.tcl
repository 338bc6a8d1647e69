# Yildun-OCC clock paths

if {![info exists ::env(BUILD)]} { set ::env(BUILD) build/flow }
source flow/settings.tcl

proc fail {reason} {
  puts "FAIL: $reason"
  exit 1
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {slow typical fast}} { fail "CORNER must be slow, typical or fast, not '$corner'" }
set tag [dict get {slow SS typical TT fast FF} $corner]
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "views"}]
if {$constraints ni {views func}} { fail "CONSTRAINTS must be views or func, not '$constraints'" }
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/views/yildun_occ.spef"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build_dir/reports"}]

# Check the inputs
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  lappend libraries $platform_dir/lib/NLDM/$macro.lib
}
set inputs [list $database $flow_dir/$constraints.sdc {*}$libraries]
if {$spef ne "estimate"} { lappend inputs $spef }
foreach file $inputs {
  if {![file readable $file]} { fail "$file cannot be read" }
}

# Read the block at one corner
puts "Reading $database at the $corner corner"
read_db $database
set block [ord::get_db_block]
foreach name {clkpin_buffer cfgpin_buffer} {
  if {[$block findInst $name] eq "NULL"} { fail "no $name in $database" }
}
define_corners $corner
foreach library $libraries { read_liberty $library }
if {$spef ne "estimate"} {
  puts "Reading $spef"
  read_spef $spef
  set parasitics "from [file normalize $spef]"
}
puts "Reading flow/$constraints.sdc"
set ::clock_tree_built 1
read_sdc $flow_dir/$constraints.sdc
set_propagated_clock [all_clocks]

# Estimate the wires after the constraints, so that the clock nets take the clock wire RC
if {$spef eq "estimate"} {
  puts "Estimating parasitics from placement, clock wires on M5"
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on M5"
}

# Read the balance procedures for this session's one corner
# They take their figures from the corner named slow, and a session of one corner names it after CORNER, so each
# procedure that names the corner is defined again with this session's name.
source $flow_dir/clock_balance.tcl
foreach name {latency_at clocked_by meeting_registers} {
  proc $name [info args $name] [string map [list slow $corner] [info body $name]]
}

set lines {}
proc report {line} {
  global lines
  puts $line
  lappend lines $line
}

# Arrival of the rising edge at a pin, in ps, midway between early and late
proc arrival {pin clock} {
  global corner
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found $clock $corner]} { fail "no rising edge of $clock reaches [get_full_name $pin]" }
  return [expr {[dict get $found $clock $corner] * 1e12}]
}

# Pins of the latest clock path to a pin, from the clock pin on
proc path_pins {pin clock} {
  set pins {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_clock] && $path_clock eq $clock} {
      set pins [lreverse [$path pins]]
      break
    }
  }
  $paths finish
  if {![llength $pins]} { fail "no propagated rising edge of $clock reaches [get_full_name $pin]" }
  return $pins
}

proc master_of {pin} {
  return [[[$pin instance] cell] name]
}

proc instance_of {pin} {
  return [get_full_name [$pin instance]]
}

proc summary {values} {
  return [list [llength $values] [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Measure each clock at its registers and where the domains meet
puts "Measuring the clock arrival at the registers"
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
puts "Finding the registers where the domains meet"
if {[catch {find_meeting_registers} message]} { fail $message }
set meeting [dict create clk $clk_meeting cfg_clk $cfg_meeting]
set register_arrivals [dict create]
set rows {}
foreach clock {clk cfg_clk} {
  if {![dict exists $latencies $clock]} { fail "$clock reaches no register" }
  set arrivals [dict create]
  dict for {pin corners} [dict get $latencies $clock] {
    if {![dict exists $corners $corner]} { fail "$clock has no $corner arrival at [get_full_name $pin]" }
    dict set arrivals [get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
  }
  dict set register_arrivals $clock $arrivals
}
if {[catch {meeting_latency} means]} { fail $means }
lassign $means clk_meeting_mean cfg_meeting_mean
set meeting_mean [dict create clk [expr {$clk_meeting_mean * 1e12}] cfg_clk [expr {$cfg_meeting_mean * 1e12}]]
foreach clock {clk cfg_clk} {
  lappend rows [format "%-8s %9d %8.1f %8.1f %8.1f %9d %8.1f" $clock \
    {*}[summary [dict values [dict get $register_arrivals $clock]]] [llength [dict get $meeting $clock]] \
    [dict get $meeting_mean $clock]]
}
set drivers {views "an ideal edge at each clock pin" func "the specification's BUFx2 driver at each clock pin"}
set driver [dict get $drivers $constraints]
report "Yildun-OCC clock paths at the $corner corner ($tag), flow/$constraints.sdc, $driver"
report "Database [file normalize $database], parasitics $parasitics"
report "Times in ps from the clock's rising edge at the [dict get {views pin func {driver's input}} $constraints],\
  midway between early and late arrival"
report ""
report "Clock arrival at the registers and where the domains meet"
report [format "%-8s %9s %8s %8s %8s %9s %8s" Clock Registers Mean Earliest Latest Meeting Mean]
foreach row $rows { report $row }
report [format "cfg_clk against clk where the domains meet: %+.1f ps" \
  [expr {[dict get $meeting_mean cfg_clk] - [dict get $meeting_mean clk]}]]

# List the stages of a clock path with their cell and wire delays
# A stage is a cell from its input pin to its output pin, and its wire runs on to the next stage's input. OpenSTA
# adds a port's driving cell delay to the port's wire, so with the specification's drivers the clock pin's wire
# carries the driver as well.
proc stage_table {pins clock} {
  global constraints
  set times [lmap pin $pins {arrival $pin $clock}]
  set stages {}
  set driver [expr {$constraints eq "func" ? "BUFx2 driver" : "ideal edge"}]
  lappend stages [list [get_full_name [lindex $pins 0]] $driver "" "" [lindex $times 0] \
    [expr {[lindex $times 1] - [lindex $times 0]}] [lindex $pins 0]]
  for {set i 1} {$i < [llength $pins] - 1} {incr i 2} {
    set input [lindex $pins $i]
    set output [lindex $pins $i+1]
    if {[$input instance] ne [$output instance]} {
      fail "clock path breaks between [get_full_name $input] and [get_full_name $output]"
    }
    lassign [lrange $times $i $i+2] input_time output_time next_time
    lappend stages [list [instance_of $input] [master_of $input] $input_time [expr {$output_time - $input_time}] \
      $output_time [expr {$next_time - $output_time}] $output]
  }
  set sink [lindex $pins end]
  lappend stages [list [instance_of $sink] [master_of $sink] [lindex $times end] "" "" "" $sink]
  return $stages
}

proc load_count {pin} {
  global block
  if {[$pin is_top_level_port]} {
    set net [[$block findBTerm [get_full_name $pin]] getNet]
  } else {
    set net [[sta::sta_to_db_pin $pin] getNet]
  }
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
}

proc report_stages {stages} {
  report [format "%-5s %-44s %-22s %8s %8s %8s %8s %6s" Stage Instance Master Input Cell Output Wire Loads]
  set index 0
  foreach stage $stages {
    lassign $stage instance master input cell output wire pin
    set label [expr {$index == 0 ? "pin" : ($index == [llength $stages] - 1 ? "sink" : $index)}]
    set figures [lmap value [list $input $cell $output $wire] {expr {$value eq "" ? "" : [format %.1f $value]}}]
    set loads [expr {$index == [llength $stages] - 1 ? "" : [load_count $pin]}]
    report [format "%-5s %-44s %-22s %8s %8s %8s %8s %6s" $label $instance $master {*}$figures $loads]
    incr index
  }
}

# Add up the cell and wire delays of the cells' stages
proc stage_totals {stages} {
  set cell 0.0
  set wire 0.0
  foreach stage [lrange $stages 1 end-1] {
    set cell [expr {$cell + [lindex $stage 3]}]
    set wire [expr {$wire + [lindex $stage 5]}]
  }
  return [list [expr {[llength $stages] - 2}] $cell $wire]
}

# Trace each clock to its meeting register nearest the mean there, or to the one named
# CLK_REGISTER and CFG_CLK_REGISTER name a register's clock pin, so that both corners can follow the same path.
set paths [dict create]
foreach {clock variable} {clk CLK_REGISTER cfg_clk CFG_CLK_REGISTER} {
  set mean_time [dict get $meeting_mean $clock]
  if {[info exists ::env($variable)]} {
    set register $::env($variable)
    if {$register ni [dict get $meeting $clock]} {
      fail "$variable $register is no $clock register where the domains meet"
    }
    set chosen "named by $variable"
  } else {
    set ranked [lsort -real -index 1 [lmap name [dict get $meeting $clock] {
      list $name [expr {abs([arrival [sta::find_pin $name] $clock] - $mean_time)}]
    }]]
    set register [lindex $ranked 0 0]
    set chosen "nearest their mean"
  }
  puts "Tracing $clock to $register"
  set stages [stage_table [path_pins [sta::find_pin $register] $clock] $clock]
  dict set paths $clock $stages
  lassign [stage_totals $stages] cells cell wire
  report ""
  report [format "Clock path of %s to %s, a register where the domains meet, %s (%.1f ps)" $clock $register $chosen \
    $mean_time]
  report_stages $stages
  report [format "Totals: clock pin to the first cell %.1f ps, %d cells %.1f ps, their wires %.1f ps, arrival %.1f ps" \
    [expr {[lindex $stages 0 4] + [lindex $stages 0 5]}] $cells $cell $wire [lindex $stages end 2]]
}

# Add up the cell delays of the builder's balancing buffers on a path
proc balancing_delay {pins} {
  global balancing
  set total 0.0
  for {set i 1} {$i < [llength $pins] - 1} {incr i 2} {
    set name [instance_of [lindex $pins $i]]
    if {![string match delaybuf_* $name]} continue
    if {![dict exists $balancing $name]} {
      dict set balancing $name [expr {[arrival [lindex $pins $i+1] clk] - [arrival [lindex $pins $i] clk]}]
    }
    set total [expr {$total + [dict get $balancing $name]}]
  }
  return $total
}

# Find the register behind a clock gate nearest the mean clk arrival
# Most clk registers lie behind one of the clock gates, so the gate's share of the insertion delay shows at such a
# register. Every register's path is traced to split the mean over all gated registers as well.
puts "Tracing every clk register to its clock gate"
set balancing [dict create]
set clk_mean [mean [dict values [dict get $register_arrivals clk]]]
set gated {}
set ungated {}
set nearest ""
set nearest_off 1e12
dict for {name register_time} [dict get $register_arrivals clk] {
  set pins [path_pins [sta::find_pin $name] clk]
  set gate_index [lsearch -exact [lmap pin $pins {expr {[$pin is_load] ? [string match ICG* [master_of $pin]] : 0}}] 1]
  if {[instance_of [lindex $pins 1]] ne "clkpin_buffer"} { fail "$name is not clocked through clkpin_buffer" }
  if {$gate_index < 0} {
    lappend ungated [list $name $register_time [arrival [lindex $pins 3] clk] [balancing_delay $pins]]
    continue
  }
  set gate_input [arrival [lindex $pins $gate_index] clk]
  set gate_output [arrival [lindex $pins $gate_index+1] clk]
  lappend gated [list $name $register_time [arrival [lindex $pins 3] clk] $gate_input $gate_output \
    [instance_of [lindex $pins $gate_index]] [balancing_delay $pins]]
  if {abs($register_time - $clk_mean) < $nearest_off} {
    set nearest_off [expr {abs($register_time - $clk_mean)}]
    set nearest $pins
    set nearest_gate $gate_index
  }
}
if {$nearest eq ""} { fail "no clk register lies behind a clock gate" }

# Split the insertion delay of clk into its parts
# The pins run clk, clkpin_buffer/A, clkpin_buffer/Y, the root's input, and on through the tree to the gate.
set times [lmap pin $nearest {arrival $pin clk}]
set gate [lindex $nearest $nearest_gate]
set parts [list \
  "Clock pin to the pin buffer" [lindex $times 1] \
  "Pin buffer (clkpin_buffer)" [expr {[lindex $times 2] - [lindex $times 1]}] \
  "Pin net (clkpin_net) to the root" [expr {[lindex $times 3] - [lindex $times 2]}] \
  "Root to the clock gate's input" [expr {[lindex $times $nearest_gate] - [lindex $times 3]}] \
  "Clock gate" [expr {[lindex $times $nearest_gate+1] - [lindex $times $nearest_gate]}] \
  "Below the gate to the register" [expr {[lindex $times end] - [lindex $times $nearest_gate+1]}] \
  "Total" [lindex $times end]]
set averages [list \
  "Pin net (clkpin_net) to the root" [expr {[mean [lmap entry $gated {lindex $entry 2}]] - [lindex $times 2]}] \
  "Root to the clock gate's input" [mean [lmap entry $gated {expr {[lindex $entry 3] - [lindex $entry 2]}}]] \
  "Clock gate" [mean [lmap entry $gated {expr {[lindex $entry 4] - [lindex $entry 3]}}]] \
  "Below the gate to the register" [mean [lmap entry $gated {expr {[lindex $entry 1] - [lindex $entry 4]}}]] \
  "Total" [mean [lmap entry $gated {lindex $entry 1}]]]
report ""
report [format "Parts of the clk insertion delay at %s, behind %s (%s), %.1f ps from the mean of all registers\
  (%.1f ps)" [instance_of [lindex $nearest end]] [instance_of $gate] [master_of $gate] $nearest_off $clk_mean]
report [format "%-34s %10s %14s" Part "This path" "Gated mean"]
foreach {part value} $parts {
  set average [expr {[dict exists $averages $part] ? [format %.1f [dict get $averages $part]] : "same"}]
  report [format "%-34s %10.1f %14s" $part $value $average]
}
report [format "Registers behind a clock gate: %d, mean %.1f ps; ungated: %d" [llength $gated] \
  [mean [lmap entry $gated {lindex $entry 1}]] [llength $ungated]]
if {[llength $ungated]} {
  report [format "Ungated registers: mean %.1f ps, of which %.1f ps from the root's input" \
    [mean [lmap entry $ungated {lindex $entry 1}]] \
    [mean [lmap entry $ungated {expr {[lindex $entry 1] - [lindex $entry 2]}}]]]
}
report [format "Builder's balancing buffers (delaybuf_*): %d on the paths, %.1f ps of cell delay on this path, %.1f ps\
  on average behind the gates and %s ps at the ungated registers" [dict size $balancing] [balancing_delay $nearest] \
  [mean [lmap entry $gated {lindex $entry 6}]] \
  [expr {[llength $ungated] ? [format %.1f [mean [lmap entry $ungated {lindex $entry 3}]]] : "no figure"}]]
set gates [dict create]
foreach entry $gated {
  lassign $entry name register_time root_input gate_input gate_output gate
  dict set gates $gate [list $gate_input [expr {$gate_output - $gate_input}]]
}
set gate_inputs [lmap value [dict values $gates] {lindex $value 0}]
set gate_delays [lmap value [dict values $gates] {lindex $value 1}]
report [format "Clock gates: %d, input %.1f to %.1f ps, delay %.1f to %.1f ps, mean %.1f ps" [dict size $gates] \
  [tcl::mathfunc::min {*}$gate_inputs] [tcl::mathfunc::max {*}$gate_inputs] [tcl::mathfunc::min {*}$gate_delays] \
  [tcl::mathfunc::max {*}$gate_delays] [mean $gate_delays]]

# Trace each macro's clock feed
puts "Tracing the macro clock feeds"
report ""
report "Macro clock feeds"
report [format "%-48s %-26s %8s %8s %8s %8s %8s" Macro "Tree buffer feeding it" Tap Wire Feed Wire Clock]
set feeds 0
set feed_masters [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [$inst getName]
  set pins [path_pins [sta::find_pin $macro/clk] clk]
  set feed [lindex $pins end-1]
  if {![string match clkbuf_macro_* [instance_of $feed]]} { fail "$macro/clk is not fed by a macro clock buffer" }
  set times [lmap pin [lrange $pins end-3 end] {arrival $pin clk}]
  lassign $times tap input output clock
  report [format "%-48s %-26s %8.1f %8.1f %8.1f %8.1f %8.1f" $macro [instance_of [lindex $pins end-3]] $tap \
    [expr {$input - $tap}] [expr {$output - $input}] [expr {$clock - $output}] $clock]
  dict incr feed_masters [master_of $feed]
  incr feeds
}
if {!$feeds} { fail "no macro clock pin found" }
report "Feed buffers: [join [lmap {master count} $feed_masters {string cat "$count $master"}] {, }]"

# Split the insertion delay of cfg_clk into the pin buffer, the delay chain and the tree below it
# The newest delay buffer stands next to the pin buffer, so the chain runs from the highest number down to 1.
set stages [dict get $paths cfg_clk]
set chain [lsearch -all [lmap stage $stages {string match clkbuf_cfg_delay_* [lindex $stage 0]}] 1]
if {![llength $chain]} { fail "no cfg_clk delay buffer on the path to the registers" }
if {[lindex $stages 1 0] ne "cfgpin_buffer"} { fail "cfg_clk does not enter through cfgpin_buffer" }
set placed [llength [lmap inst [$block getInsts] {
  expr {[string match clkbuf_cfg_delay_* [$inst getName]] ? 1 : [continue]}
}]]
set first [lindex $chain 0]
set last [lindex $chain end]
if {$placed != [llength $chain] || $last - $first + 1 != $placed} {
  fail "the $placed delay buffers do not form one chain on the cfg_clk path"
}
set chain_cell [tcl::mathop::+ {*}[lmap stage [lrange $stages $first $last] {lindex $stage 3}]]
set chain_wire [tcl::mathop::+ [lindex $stages 1 5] {*}[lmap stage [lrange $stages $first $last-1] {lindex $stage 5}]]
set tree_cell [tcl::mathop::+ 0.0 {*}[lmap stage [lrange $stages $last+1 end-1] {lindex $stage 3}]]
set tree_wire [tcl::mathop::+ [lindex $stages $last 5] {*}[lmap stage [lrange $stages $last+1 end-1] {lindex $stage 5}]]
set masters [dict create]
foreach stage [lrange $stages $first $last] { dict incr masters [lindex $stage 1] }
report ""
report [format "Parts of the cfg_clk insertion delay at %s" [lindex $stages end 0]]
report [format "%-34s %8s %8s %8s" Part Cell Wire Total]
report [format "%-34s %8s %8s %8.1f" "Clock pin to the pin buffer" "" "" [lindex $stages 1 2]]
report [format "%-34s %8.1f %8s %8.1f" "Pin buffer (cfgpin_buffer)" [lindex $stages 1 3] "" [lindex $stages 1 3]]
report [format "%-34s %8.1f %8.1f %8.1f" "Delay chain, [llength $chain] buffers" $chain_cell $chain_wire \
  [expr {$chain_cell + $chain_wire}]]
report [format "%-34s %8.1f %8.1f %8.1f" "Tree below the chain, [expr {[llength $stages] - 2 - $last}] cells" \
  $tree_cell $tree_wire [expr {$tree_cell + $tree_wire}]]
report [format "%-34s %8s %8s %8.1f" Total "" "" [lindex $stages end 2]]
report [format "Delay buffers: %s, %.1f ps each on average with their wires" \
  [join [lmap {master count} $masters {string cat "$count $master"}] {, }] \
  [expr {($chain_cell + $chain_wire) / [llength $chain]}]]

# Write the report
file mkdir $report_dir
set report_file $report_dir/clock_paths_${constraints}_$corner.txt
set stream [open $report_file w]
foreach line $lines { puts $stream $line }
close $stream
puts "Wrote $report_file"
