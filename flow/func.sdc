# Yildun-OCC func mode

# Scan is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] yildun_occ.sdc]
