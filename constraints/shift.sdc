# osuna_pme scan shift mode (times in ps, capacitances in fF)

# clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name lite_clk -period 5000 [get_ports lite_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The tester holds scan_en high through shift, so macro enables are off and clock gates pass the clock.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs carry twice the cells' derate.
set typical_macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_macros
set_timing_derate -late 1.10 -cell_delay $typical_macros

# neighbours' drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# every port at 40% of the shift period, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# ports of the core clock
set core_in [get_ports {snoop0_valid snoop0_req[*] snoop1_valid snoop1_req[*] remap_ready ft_in[*]
                        scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                        scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
                        scan_en test_mode}]
set core_in [concat $core_in [get_ports -filter "direction == input" m_axi_*]]
set core_out [get_ports {snoop0_ready snoop1_ready remap_valid remap_data[*] ft_out[*]
                         scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                         scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set core_out [concat $core_out [get_ports -filter "direction == output" m_axi_*]]
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out

# ports of the lite clock, with scan chain 15
set lite_in [concat [get_ports -filter "direction == input" s_axil_*] [get_ports {scan_in[15]}]]
set lite_out [concat [get_ports -filter "direction == output" s_axil_*] [get_ports {irq scan_out[15]}]]
set_input_delay {*}$lite -max 2000 $lite_in
set_input_delay {*}$lite -min 0 $lite_in
set_output_delay {*}$lite -max 2000 $lite_out
set_output_delay {*}$lite -min 0 $lite_out

# The resets are asserted asynchronously at their pins and only the first stage of their synchronizers reads them, so we bound the wire to that stage.
set_max_delay -ignore_clock_latency 600 -from [get_ports {rst_n lite_rst_n}]
# The synchronizer takes the release a cycle late or early without harm, so the resets have no hold check.
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]
