# Yildun-OCC detailed placement

source [file join [file dirname [info script]] settings.tcl]
read_db $build_dir/global_place.odb
source $flow_dir/timing.tcl

# Give each load of a constant its own tie cell
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement

# Buffer the ports, then repair slew, capacitance and fanout
buffer_ports
repair_design

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose

# Join the new buffers and ties to the supplies, and stop on any cell left off them
global_connect
check_power_grid -net VDD -error_file $build_dir/reports/place_VDD.rpt
check_power_grid -net VSS -error_file $build_dir/reports/place_VSS.rpt

write_db $build_dir/place.odb
