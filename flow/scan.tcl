# Yildun-OCC scan flops

source [file join [file dirname [info script]] settings.tcl]
read_db $build_dir/pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for its scan twin under the same name
# The twins have more pins, so odb can't swap the master in place: the flop is made again and reconnected.
set swapped 0
set excluded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} continue
  set name [$inst getName]
  if {[string match $scan_excluded $name]} {
    lappend excluded $name
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "Swapped $swapped flops for scan flops"
puts "Left out of scan: [join $excluded {, }]"

write_db $build_dir/scan.odb
