# CLOCKS
# The fast bin's period. The base bin runs the same database at 941 ps, and every port budget below
# is an absolute delay, so this line alone changes between the bins.
set core_period 833
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# MODE
# Scan shift is off in functional mode, which also holds every clock gate's test enable low.
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ESTIMATOR STREAM
set core_outside [at_mean_arrival core_clk]
set est_inputs [get_ports {est_valid est_kind est_last est_data[*] est_group[*]}]
set_input_delay {*}$core_outside -max 425 $est_inputs
set_input_delay {*}$core_outside -min 0 $est_inputs
set_output_delay {*}$core_outside -max 425 [get_ports est_ready]
set_output_delay {*}$core_outside -min 0 [get_ports est_ready]

# REPORT LINK
set rpt_outputs [get_ports {rpt_valid rpt_last rpt_data[*]}]
set_output_delay {*}$core_outside -max 520 $rpt_outputs
set_output_delay {*}$core_outside -min 0 $rpt_outputs
set_input_delay {*}$core_outside -max 520 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rpt_ready]

# REGISTER PORT
set cfg_outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_error cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 1600 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 1600 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# SCAN PORTS
# Chains 0 to 14 shift on core_clk and chain 15 on cfg_clk. scan_en reaches both domains.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                          scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] [concat $core_scan [get_ports scan_en]]
set_input_delay {*}$core_outside -min 0 [concat $core_scan [get_ports scan_en]]
set_input_delay {*}$cfg_outside -max [expr {0.3 * 4000}] [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -max [expr {0.3 * 4000}] [get_ports scan_en] -add_delay
set_input_delay {*}$cfg_outside -min 0 [get_ports scan_en] -add_delay
set_output_delay {*}$core_outside -max [expr {0.3 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_output_delay {*}$cfg_outside -max [expr {0.3 * 4000}] [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# CLOCK CROSSINGS
# The request and acknowledge levels enter two-stage synchronizers, and the held address, data and
# read data are sampled only once a synchronized level has moved. Each crossing is bounded by one
# core_clk period so the held buses settle before they are qualified. Hold does not apply between
# unrelated clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# RESETS
# Each reset port is asynchronous and enters its domain's two-stage synchronizer. The bound keeps
# the port-to-first-stage wire within one period of that clock, and hold has no meaning there.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 4000 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
