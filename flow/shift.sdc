# Yildun-OCC scan shift mode

# Test clock on both clock ports
create_clock -name test_clock -period 4000 [get_ports {clk cfg_clk}]
set_clock_uncertainty -setup 25 [get_clocks test_clock]
set_clock_uncertainty -hold 8 [get_clocks test_clock]

# Scan flops take their scan input and the clock gates stay open
set_case_analysis 1 [get_ports scan_en]
# The tester drives the resets directly past the synchronizers
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their derate is doubled.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set test [at_mean_arrival test_clock]

# Scan chains
set_input_delay {*}$test -max 800 [get_ports {scan_in[*]}]
set_input_delay {*}$test -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$test -max 800 [get_ports {scan_out[*]}]
set_output_delay {*}$test -min 0 [get_ports {scan_out[*]}]

# Every other port, resets included, is driven and sampled by the tester
set other_inputs [get_ports -filter "direction == input" {m_axi_* lbl_* pix_* s_axil_* rst_n cfg_rst_n scan_en test_mode}]
set other_outputs [get_ports -filter "direction == output" {m_axi_* lbl_* pix_* s_axil_* cfg_irq}]
set_input_delay {*}$test -max 800 $other_inputs
set_input_delay {*}$test -min 0 $other_inputs
set_output_delay {*}$test -max 800 $other_outputs
set_output_delay {*}$test -min 0 $other_outputs
