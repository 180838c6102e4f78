# SHUFFLE-TXS slice, scan shift mode

set period 10000

# Clock
# The tester drives scan_clk on the slice clock port.
create_clock -name scan_clk -period $period -waveform [list 0 [expr {$period / 2}]] [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode
# Hold scan_en high so that every scan flop loads from its chain and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% because their Liberty views are typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Shift runs ten times slower than core_clk, so the functional budget of 40% of the core period
# for the top's flop and wire is kept as it is.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set outside [expr {0.40 * 1066.667}]

# Spine lanes and credits
set_input_delay {*}$scan -max $outside [get_ports {lane0_valid lane0_event[*] lane1_valid lane1_event[*] slice_index[*]}]
set_input_delay {*}$scan -min 0 [get_ports {lane0_valid lane0_event[*] lane1_valid lane1_event[*] slice_index[*]}]
set_output_delay {*}$scan -max $outside [get_ports {credit[*] update_pulse}]
set_output_delay {*}$scan -min 0 [get_ports {credit[*] update_pulse}]

# Candidates and completions
set_input_delay {*}$scan -max $outside [get_ports {cand_grant cmpl_valid cmpl_data[*]}]
set_input_delay {*}$scan -min 0 [get_ports {cand_grant cmpl_valid cmpl_data[*]}]
set_output_delay {*}$scan -max $outside [get_ports {cand_push cand_valid cand_data[*]}]
set_output_delay {*}$scan -min 0 [get_ports {cand_push cand_valid cand_data[*]}]

# Configuration
set_input_delay {*}$scan -max $outside [get_ports {cfg[*]}]
set_input_delay {*}$scan -min 0 [get_ports {cfg[*]}]

# Reset
set_input_delay {*}$scan -max $outside [get_ports core_rst_n]
set_input_delay {*}$scan -min 0 [get_ports core_rst_n]

# Scan
set_input_delay {*}$scan -max $outside [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$scan -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$scan -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out[*]}]
