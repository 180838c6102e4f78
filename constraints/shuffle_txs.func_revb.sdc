# SHUFFLE-TXS top level, rev B functional mode

set core_period 1066.667
set ctl_period 2133.333

# Clocks
# ctl_clk is divided from core_clk outside the block and rises with every other core_clk edge.
# Both start at zero, so the two are timed together as one synchronous family.
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports core_clk]
create_clock -name ctl_clk -period $ctl_period -waveform [list 0 [expr {$ctl_period / 2}]] [get_ports ctl_clk]
set_clock_uncertainty -setup 32 [get_clocks {core_clk ctl_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ctl_clk}]

# Mode
# Hold scan_en low so that the scan flops load their functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ctl [at_mean_arrival ctl_clk]

# ACK streams
# Rev B takes 560 ps where rev A takes 400, because the RX route detours round the moved segment builder.
set_input_delay {*}$core -max 560 [get_ports {ack0_valid ack0_data[*] ack1_valid ack1_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ack0_valid ack0_data[*] ack1_valid ack1_data[*]}]
set_output_delay {*}$core -max 560 [get_ports {ack0_ready ack1_ready}]
set_output_delay {*}$core -min 0 [get_ports {ack0_ready ack1_ready}]

# Doorbells
set_input_delay {*}$core -max 450 [get_ports {db_valid db_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {db_valid db_data[*]}]
set_output_delay {*}$core -max 450 [get_ports db_ready]
set_output_delay {*}$core -min 0 [get_ports db_ready]

# Send descriptors
# Rev B takes 530 ps where rev A takes 420, because the segment builder moves to the north of the block.
set_input_delay {*}$core -max 530 [get_ports desc_ready]
set_input_delay {*}$core -min 0 [get_ports desc_ready]
set_output_delay {*}$core -max 530 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {desc_valid desc_data[*]}]

# AXI4-Lite
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_awprot[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_arprot[*] s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$ctl -max 960 $axil_inputs
set_input_delay {*}$ctl -min 0 $axil_inputs
set_output_delay {*}$ctl -max 960 $axil_outputs
set_output_delay {*}$ctl -min 0 $axil_outputs

# Resets
set_input_delay {*}$core -max 450 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$ctl -max 450 [get_ports ctl_rst_n]
set_input_delay {*}$ctl -min 0 [get_ports ctl_rst_n]

# Give the fall of the core reset pin two cycles through the internal resets
# Each internal reset is its pipelined copy ANDed with the pin, so the pin's fall fans out across the
# block and into the six slices. The pin must stay low for at least 4 cycles, and an assertion in
# txs_reset_pipe fails any release after fewer than 3, so a register that sees the fall a cycle late
# is still reset. The rise, and the fall into the first flop of the pipeline, are timed in one cycle.
# The ANDs are named as synthesis writes them (a NOR of the inverted inputs for each slice, an OR for
# the top's active-high reset). Synthesis runs before they exist and times the whole fall in one
# cycle, so its netlist keeps these names, and the list must be renewed with any change of the top's RTL.
set core_reset_ands [get_pins {_43804_/Y _44173_/Y _44176_/Y _44179_/Y _44182_/Y _44185_/Y _45476_/Y}]
set_multicycle_path -setup 2 -fall_from [get_ports core_rst_n] -through $core_reset_ands
set_multicycle_path -hold 1 -fall_from [get_ports core_rst_n] -through $core_reset_ands

# Leave the pin's rise through the internal resets untimed
# When the pin rises, the pipelined input of each AND is still low, so the rise cannot pass it, and
# each internal reset is released by its pipeline register, whose path is timed. The assertion in
# txs_reset_pipe fails any release while the last stage is high.
set_false_path -rise_from [get_ports core_rst_n] -through $core_reset_ands

# Keep the fall into the event readies and the copy clock gate to one cycle
# Synthesis merges the pin into the top's AND on the way to both, so this overrides the exception
# above for them. A ready must be low at the first edge that samples the pin low, or it accepts a
# transfer into logic that is already in reset, and a late enable at the clock gate can clip the
# clock of the copy registers, which have no reset.
set core_reset_single [get_pins {u_distributor.ack0_ready_q*/D u_distributor.ack1_ready_q*/D u_distributor.db_ready_q*/D u_cfg_copy.u_copy_gate.u_icg/ENA}]
set_multicycle_path -setup 1 -fall_from [get_ports core_rst_n] -to $core_reset_single
set_multicycle_path -hold 0 -fall_from [get_ports core_rst_n] -to $core_reset_single

# Scan
set_input_delay {*}$core -max 450 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
