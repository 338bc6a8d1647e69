# Yildun-OCC global placement and scan chains

source [file join [file dirname [info script]] settings.tcl]
read_db $build_dir/scan.odb
source $flow_dir/timing.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Place each pass-through stage about 30 um inside its edge, each bit level with its pin
# The first stage takes pix_in straight from the port, the second stage drives pix_out. The flops stay fixed
# through global placement and are legal already, so detailed placement leaves them where they are.
set core [$block getCoreArea]
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} { lappend taps [$inst getBBox] }
}
set stages {}
foreach inst [$block getInsts] {
  if {![string match u_passthrough* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
  set data [[$inst findITerm D] getNet]
  if {[llength [$data getBTerms]]} {
    set bterm [lindex [$data getBTerms] 0]
    set side west
  } else {
    set output [[$inst findITerm QN] getNet]
    set bterm [lindex [$output getBTerms] 0]
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] findITerm Y] eq "NULL"} continue
      set loads [[[[$iterm getInst] findITerm Y] getNet] getBTerms]
      if {[llength $loads]} { set bterm [lindex $loads 0] }
    }
    set side east
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lappend stages [list $side [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set site [expr {round($site_width * $units)}]
set row_pitch [expr {round($row_height * $units)}]
set inset [expr {round(30.0 * $units)}]
set filled [dict create]
foreach stage [lsort -integer -index 1 $stages] {
  lassign $stage side y inst
  set width [[$inst getMaster] getWidth]
  set row_y [expr {[$core yMin] + $row_pitch * (($y - [$core yMin]) / $row_pitch)}]
  set x [expr {$side eq "west" ? [$core xMin] + $inset : [$core xMax] - $inset - $width}]
  set x [expr {[$core xMin] + $site * (($x - [$core xMin]) / $site)}]
  set step [expr {$side eq "west" ? $width + $site : -$width - $site}]
  set busy [expr {[dict exists $filled $row_y] ? [concat $taps [dict get $filled $row_y]] : $taps}]
  while {1} {
    set clear 1
    foreach other $busy {
      lassign [expr {[llength $other] == 4 ? $other : [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]}] x0 y0 x1 y1
      if {$x < $x1 && $x + $width > $x0 && $row_y < $y1 && $row_y + $row_pitch > $y0} { set clear 0 }
    }
    if {$clear} break
    set x [expr {$x + $step}]
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == $row_y && [$row_box xMin] <= $x && [$row_box xMax] >= $x + $width} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  dict lappend filled $row_y [list $x $row_y [expr {$x + $width}] [expr {$row_y + $row_pitch}]]
}
puts "Pass-through stages: [llength $stages] flops placed beside their pins"

# Place by timing and congestion
global_placement -timing_driven -routability_driven -density $place_density
foreach stage $stages {
  [lindex $stage 2] setPlacementStatus PLACED
}

# Find the clock port behind a flop, through clock gates and buffers
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source $iterm }
    }
    if {$source eq ""} { return "" }
    set inst [$source getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    set net [$iterm getNet]
  }
}

# Group the scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} { error "no clock port found behind [$inst getName]" }
  set box [$inst getBBox]
  dict lappend domains $root [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Share the chains by flop count, at least enough for the length limit in each domain
set total 0
dict for {domain flops} $domains { incr total [llength $flops] }
set shares [dict create]
set given 0
dict for {domain flops} $domains {
  set count [llength $flops]
  set share [expr {max(int(ceil(double($count) / $chain_limit)), int(double($count) * $scan_chains / $total))}]
  dict set shares $domain $share
  incr given $share
}
while {$given < $scan_chains} {
  set longest ""
  dict for {domain flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $shares $domain]}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr shares $longest
  incr given
}
if {$given > $scan_chains} { error "$total flops need $given chains of at most $chain_limit" }

# Cut each domain into stripes from west to east, one stripe a chain
# Each chain climbs the west half of its stripe and returns down the east half, so it starts and ends near the
# south edge where its pins are.
set chains {}
dict for {domain flops} $domains {
  set count [llength $flops]
  set share [dict get $shares $domain]
  set flops [lsort -integer -index 1 $flops]
  for {set chain 0} {$chain < $share} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $count / $share}] [expr {($chain + 1) * $count / $share - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set rising [lsort -integer -index 2 [lrange $stripe 0 $half-1]]
    set falling [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set order [concat $rising $falling]
    set centre 0
    foreach flop $order { incr centre [lindex $flop 1] }
    lappend chains [list [expr {$centre / [llength $order]}] $domain [lmap flop $order {lindex $flop 0}]]
  }
}

# Number the chains from west to east, as their pins are
set chains [lsort -integer -index 0 $chains]
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set report [open $build_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain centre domain names

  # Stitch scan_in through each flop's inverted output to the next scan input
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_net_${index}_[llength [$block getNets]]"]
      $output connect $net
    }
  }

  # Free scan_out of its tie, then gate it with scan_en so that it stays 0 in func
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match {TIE*} [[$driver getMaster] getName]] || [string match {BUF*} [[$driver getMaster] getName]]} {
      set used 0
      foreach output [$driver getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
          set used 1
        }
      }
      if {!$used} { odb::dbInst_destroy $driver }
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $port_net
  set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  $gate setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMin] + round(1.0 * $units)}]
  $gate setPlacementStatus PLACED

  puts $report "chain $index domain $domain length [llength $names] first [lindex $names 0] last [lindex $names end]"
  incr index
}
close $report
global_connect
puts "Stitched $index chains: [join [dict values $shares] { + }] by domain [join [dict keys $shares] { + }]"

write_db $build_dir/global_place.odb
