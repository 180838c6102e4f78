# SHUFFLE-TXS top level, rev B scan shift mode

set period 10000

# Clock
# The tester drives scan_clk on both clock ports.
create_clock -name scan_clk -period $period -waveform [list 0 [expr {$period / 2}]] [get_ports {core_clk ctl_clk}]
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

# Derate the SRAMs inside the slices by 10% because their Liberty views are typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Every port is timed on scan_clk in shift. The functional budgets are kept, with 450 ps as the
# least because that is the budget of every port outside the functional mode.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# ACK streams
# Rev B takes 560 ps where rev A takes 450, because the functional ACK budget rose above the 450 ps floor.
set_input_delay {*}$scan -max 560 [get_ports {ack0_valid ack0_data[*] ack1_valid ack1_data[*]}]
set_input_delay {*}$scan -min 0 [get_ports {ack0_valid ack0_data[*] ack1_valid ack1_data[*]}]
set_output_delay {*}$scan -max 560 [get_ports {ack0_ready ack1_ready}]
set_output_delay {*}$scan -min 0 [get_ports {ack0_ready ack1_ready}]

# Doorbells
set_input_delay {*}$scan -max 450 [get_ports {db_valid db_data[*]}]
set_input_delay {*}$scan -min 0 [get_ports {db_valid db_data[*]}]
set_output_delay {*}$scan -max 450 [get_ports db_ready]
set_output_delay {*}$scan -min 0 [get_ports db_ready]

# Send descriptors
# Rev B takes 530 ps where rev A takes 450, because the functional descriptor budget rose above the 450 ps floor.
set_input_delay {*}$scan -max 530 [get_ports desc_ready]
set_input_delay {*}$scan -min 0 [get_ports desc_ready]
set_output_delay {*}$scan -max 530 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$scan -min 0 [get_ports {desc_valid desc_data[*]}]

# AXI4-Lite
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_awprot[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_arprot[*] s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$scan -max 960 $axil_inputs
set_input_delay {*}$scan -min 0 $axil_inputs
set_output_delay {*}$scan -max 960 $axil_outputs
set_output_delay {*}$scan -min 0 $axil_outputs

# Resets
set_input_delay {*}$scan -max 450 [get_ports {core_rst_n ctl_rst_n}]
set_input_delay {*}$scan -min 0 [get_ports {core_rst_n ctl_rst_n}]

# Scan
set_input_delay {*}$scan -max 450 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$scan -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$scan -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out[*]}]
