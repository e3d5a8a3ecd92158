# SSB tracker constraints common to every mode

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their own delays carry a wider derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port drivers and loads
# Timing views for the top level are written without the driver, because the timer would count it into every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set cfg_side [at_mean_arrival cfg_clk]

# West edge, sample stream and DFE corrections
set west_inputs [get_ports {s_axis_tdata[*] s_axis_tuser* s_axis_tvalid}]
set west_outputs [get_ports {s_axis_tready dfe_freq[*] dfe_rate[*] dfe_timing[*] dfe_valid}]
set_input_delay {*}$core_side -max $west_budget $west_inputs
set_input_delay {*}$core_side -min 0 $west_inputs
set_output_delay {*}$core_side -max $west_budget $west_outputs
set_output_delay {*}$core_side -min 0 $west_outputs

# North edge, report stream
set report_inputs [get_ports m_axis_tready]
set report_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_side -max $report_budget $report_inputs
set_input_delay {*}$core_side -min 0 $report_inputs
set_output_delay {*}$core_side -max $report_budget $report_outputs
set_output_delay {*}$core_side -min 0 $report_outputs

# North edge, register port on cfg_clk
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_side -max $cfg_budget $cfg_inputs
set_input_delay {*}$cfg_side -min 0 $cfg_inputs
set_output_delay {*}$cfg_side -max $cfg_budget $cfg_outputs
set_output_delay {*}$cfg_side -min 0 $cfg_outputs

# South edge, test pins and the scan chains of clk
set test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_side -max [expr {0.2 * $clk_period}] $test_inputs
set_input_delay {*}$core_side -min 0 $test_inputs
set_output_delay {*}$core_side -max [expr {0.2 * $clk_period}] $test_outputs
set_output_delay {*}$core_side -min 0 $test_outputs

# South edge, scan chain 15 on cfg_clk
set_input_delay {*}$cfg_side -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_side -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_side -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_side -min 0 [get_ports {scan_out[15]}]

# Asynchronous resets
set_input_delay {*}$core_side 0 [get_ports rst_n]
set_input_delay {*}$cfg_side 0 [get_ports cfg_rst_n]
# Both resets are asynchronous to every register they reach, through a synchronizer or its test bypass.
# Bound them by one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# In test mode cfg_rst_n also gates cfg_ack without a register. A max delay to a port loses the port's
# output delay, so that delay is added back to leave one core period inside the block.
set_max_delay [expr {$clk_period + $cfg_budget}] -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_ports cfg_ack]
# The core reset gates the other three handshake outputs the same way in test mode.
set_max_delay [expr {$clk_period + $west_budget}] -ignore_clock_latency -from [get_ports rst_n] \
    -to [get_ports {s_axis_tready dfe_valid}]
set_max_delay [expr {$clk_period + $report_budget}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports m_axis_tvalid]
# Asynchronous resets have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Register port crossings
# The request and acknowledge levels pass synchronizers, and the handshake holds address, write data and
# read data while they cross. Every path between the two clocks is bounded by one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Same bound in the acknowledge and read data direction.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Synchronizer inputs and data held by the handshake need no hold check.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Same for the acknowledge and read data direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
