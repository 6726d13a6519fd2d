# osuna_pme functional mode (times in ps, capacitances in fF)

# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name lite_clk -period 1818 [get_ports lite_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional operation holds scan_en low, so scan muxes and clock gate test pins are off.
set_case_analysis 0 [get_ports scan_en]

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

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# snoop ports
set snoop_in [get_ports {snoop0_valid snoop0_req[*] snoop1_valid snoop1_req[*]}]
set snoop_out [get_ports {snoop0_ready snoop1_ready}]
set_input_delay {*}$core -max 410 $snoop_in
set_input_delay {*}$core -min 0 $snoop_in
set_output_delay {*}$core -max 410 $snoop_out
set_output_delay {*}$core -min 0 $snoop_out

# remap update
set_input_delay {*}$core -max 320 [get_ports remap_ready]
set_input_delay {*}$core -min 0 [get_ports remap_ready]
set_output_delay {*}$core -max 320 [get_ports {remap_valid remap_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {remap_valid remap_data[*]}]

# AXI4 master
set axi_in [get_ports -filter "direction == input" m_axi_*]
set axi_out [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core -max 455 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 455 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# read-return feedthrough
set_input_delay {*}$core -max 500 [get_ports {ft_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {ft_in[*]}]
set_output_delay {*}$core -max 500 [get_ports {ft_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {ft_out[*]}]

# AXI4-Lite slave and interrupt
set lite_in [get_ports -filter "direction == input" s_axil_*]
set lite_out [concat [get_ports -filter "direction == output" s_axil_*] [get_ports irq]]
set_input_delay {*}$lite -max 910 $lite_in
set_input_delay {*}$lite -min 0 $lite_in
set_output_delay {*}$lite -max 910 $lite_out
set_output_delay {*}$lite -min 0 $lite_out

# scan ports, 40% of their chain's clock; chain 15 holds the lite domain
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
                             scan_en test_mode}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 364 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 364 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$lite -max 728 [get_ports {scan_in[15]}]
set_input_delay {*}$lite -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$lite -max 728 [get_ports {scan_out[15]}]
set_output_delay {*}$lite -min 0 [get_ports {scan_out[15]}]

# The resets are asserted asynchronously at their pins and only the first stage of their synchronizers reads them, so we bound the wire to that stage.
set_max_delay -ignore_clock_latency 600 -from [get_ports {rst_n lite_rst_n}]
# The synchronizer takes the release a cycle late or early without harm, so the resets have no hold check.
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]
