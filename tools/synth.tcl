# Synthesis of one level

set design $::env(DESIGN)
set out $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out
set_thread_count $::env(THREADS)

# Read the slow corner, LVT first, then SLVT, then the SRAMs
foreach vt {L SL} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib]

# Keep every flop swappable for its scan twin
# DFFHQx4 and DFFLQx4 store Q and the set/reset flop and latches have no SDF twin, so they are barred.
# SDF cells are barred too because the scan swap after floorplan brings them in one for one.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*}

# Keep registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
# Lower levels are flattened into the level being built, and hardened partitions stay boxes.
set boxes {}
if {[info exists ::env(BLACKBOXES)]} { set boxes $::env(BLACKBOXES) }
foreach box $boxes { read_rtl -blackbox $box }
read_rtl -top $design {*}$::env(RTL_FILES)

# Estimate wires as the layout will
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock -resistance 5.13971E-02 -capacitance 1.44549E-01

# Read constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build
synthesize -stages $out/stages

# Report
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_wns
report_tns
report_design_area

# Write the netlist and the reference for the equivalence check
write_netlist $::env(SYNTH_NETLIST)
write_reference -findings $out/reference.findings $out/reference.v
