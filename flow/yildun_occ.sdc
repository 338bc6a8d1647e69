# Yildun-OCC constraints

# Core clock
create_clock -name clk -period 888.889 [get_ports clk]

# Configuration clock, the chip's synchronous divide-by-two of clk
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 2 [get_ports cfg_clk]

# Uncertainty
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
set core [at_mean_arrival clk]
set configuration [at_mean_arrival cfg_clk]

# AXI4 read master, north edge
set axi_inputs [get_ports {m_axi_arready m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_arid[*] m_axi_araddr[*] m_axi_arlen[*] m_axi_arvalid m_axi_rready}]
set_input_delay {*}$core -max 400 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 400 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# Label stream, east edge
set_input_delay {*}$core -max 310 [get_ports lbl_ready]
set_input_delay {*}$core -min 0 [get_ports lbl_ready]
set_output_delay {*}$core -max 310 [get_ports {lbl_data[*] lbl_last lbl_valid}]
set_output_delay {*}$core -min 0 [get_ports {lbl_data[*] lbl_last lbl_valid}]

# Pass-through bus, west in and east out
set_input_delay {*}$core -max 440 [get_ports {pix_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {pix_in[*]}]
set_output_delay {*}$core -max 440 [get_ports {pix_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {pix_out[*]}]

# AXI4-Lite slave and interrupt, south edge
set lite_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid cfg_irq}]
set_input_delay {*}$configuration -max 800 $lite_inputs
set_input_delay {*}$configuration -min 0 $lite_inputs
set_output_delay {*}$configuration -max 800 $lite_outputs
set_output_delay {*}$configuration -min 0 $lite_outputs

# Scan data, south edge
# These ports are idle in func, and shift mode times them against its own clock. Half a core period here keeps
# each chain's first and last flop near its pins.
set_input_delay {*}$core -max 444 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 444 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Core reset
set_input_delay -clock clk 0 [get_ports rst_n]
# rst_n is asserted asynchronously and, in func, feeds only its two-flop synchronizer: bound it to one core period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 888.889
# An asynchronous assertion has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# Configuration reset
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
# cfg_rst_n is asserted asynchronously and, in func, feeds only its two-flop synchronizer: bound it to one
# configuration period.
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] 1777.778
# An asynchronous assertion has no hold relation to cfg_clk.
set_false_path -hold -from [get_ports cfg_rst_n]
