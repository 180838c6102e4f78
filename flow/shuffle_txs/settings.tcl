# Top level settings

set design shuffle_txs
set platform_dir $::env(PLATFORM_DIR)

# Libraries
# The slice is read as a hardened block. Its own views are used once they exist, and SLICE_LEF and
# SLICE_LIB name others (an abstract of the placed slice, say) until then.
set slice_master txs_slice
set slice_lef build/txs_slice/views/txs_slice.lef
if {[info exists ::env(SLICE_LEF)] && $::env(SLICE_LEF) ne ""} { set slice_lef $::env(SLICE_LEF) }
set slice_lib build/txs_slice/views/txs_slice_slow.lib
if {[info exists ::env(SLICE_LIB)] && $::env(SLICE_LIB) ne ""} { set slice_lib $::env(SLICE_LIB) }
set lef_files [list \
    $platform_dir/lef/asap7_tech_1x_201209.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/fakeram_256x128.lef \
    $platform_dir/lef/fakeram7_64x256.lef \
    $slice_lef]
# Each corner reads the slice's own view of that corner, written in a session of its own.
set corner_libs {}
foreach {corner_name tag} {slow SS fast FF typical TT} {
    set files {}
    foreach vt {L SL} {
        lappend files \
            $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    set view [string map [list _slow.lib _$corner_name.lib] $slice_lib]
    if {[file exists $view]} { lappend files $view }
    dict set corner_libs $corner_name $files
}
# Without the slice's timing view its instances are black boxes, and paths through their ports are not timed.
set lib_files [dict get $corner_libs slow]
set sdc_file constraints/shuffle_txs.func.sdc
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}

# Floorplan
# Two rows of three 170 x 221 um slices with 12 um channels make a 534 x 454 um array. The strips
# (west 61, east 228, north and south 20 um) bring the block to 823 x 494 um, a 5:3 rectangle. The slices
# are 56% of the core, and the top's own cells about 2% more once grown for routing. The west strip
# was 49 um wide until the slice queues grew to 16 entries, when the distributor's hold cells left
# 1,480 routing faults where its lanes turn into the central channel.
set die_width 823.0
set die_height 494.0
set core_margin 1.08
set site asap7sc7p5t
set target_utilization 60.0
set routed_growth 1.16
set slice_width 170.0
set slice_height 221.0
set slice_columns 3
set slice_channel 12.0
set central_channel 12.0
set strip_west 61.0
set strip_east 228.0
set strip_north 20.0
set strip_south 20.0
set macro_halo 2.0
# Slice origins are snapped to 0.432 um, the common multiple of the site width and the M5 pitch,
# so that the slice's M5 pins stay on the top's tracks in both orientations.
set slice_snap 0.432

# Fences
# Only registers keep their module's name after synthesis. A unit fence also takes the logic whose
# nets lead mostly to its registers, while a pin fence holds the named registers alone. The first
# fence that names a register takes it. Boxes are in um, inside the strips and clear of the halos.
# The distributor holds the west strip beside the ACK pins and the selector the east strip beside the
# descriptor pins. Only registered crossings run between them since the window compare moved west.
set fences {
    ack_pins    pins {{1.5 130.0 10.0 450.0}}    {u_distributor.ack_pin_* u_distributor.db_pin_*}
    descriptor  pins {{775.0 330.0 821.5 492.5}} {u_selector.desc_data_q* u_selector.desc_valid_q*}
    axil        unit {{52.0 1.5 220.0 17.5}}     {u_axil_regs.*}
    distributor unit {{11.0 50.0 59.0 450.0}}    {u_distributor.*}
    selector    unit {{598.0 100.0 732.0 400.0}} {u_selector.*}
}
# Registers of the units that stay free vote against a unit fence taking their logic.
set free_units {u_cfg_copy.* u_status.* u_reset_pipe.*}
set fence_passes 12
set fence_fanout 16

# Pins
# ACK and doorbell pins share the west edge, descriptors take the north end of the east edge, and
# AXI4-Lite and scan the south edge. Clocks and resets enter at the southwest corner.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_groups {
    left:254-354   {ack0_valid ack0_ready ack0_data[*]}
    left:140-240   {ack1_valid ack1_ready ack1_data[*]}
    left:360-440   {db_valid db_ready db_data[*]}
    right:340-480  {desc_valid desc_ready desc_data[*]}
    bottom:24-40   {core_rst_n ctl_rst_n}
    bottom:60-215  {s_axil_*}
    bottom:240-580 {scan_en scan_in[*] scan_out[*]}
}
set clock_pins {core_clk 8.0 ctl_clk 12.0}

# Routing
# Slices use M1 to M6 and obstruct them, so top wiring over a slice is on M7, which runs north to south.
set min_routing_layer M2
set max_routing_layer M7
set slice_layers {M1 M2 M3 M4 M5 M6}
set routing_adjustments {M2-M7 0.25}

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
# The cell grid in the strips and channels repeats the slice's M1, M2, M5 and M6 grid. M7 straps cross
# the whole block and reach the slices' M6 pins, and M8 and M9 carry the supply from the bumps.
set grid_pin_layer M9
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513}
set strap_m7 {-width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0}
set strap_m8 {-width 1.6 -spacing 10.9 -pitch 25.0 -offset 6.0}
set strap_m9 {-width 1.6 -spacing 10.9 -pitch 25.0 -offset 6.0}
# Cut pitches keep the via arrays within the V6 to V8 spacing rules.
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114
# M8 and M9 have no resistance in the platform, and drop analysis stops without one.
set upper_layer_rc {M8 {8.4E-03 1.47E-01} M9 {8.9E-03 1.47E-01}}
# Bumps stand on a 50 um pitch for each rail, VSS offset by half a pitch in both directions.
set bump_pitch 50.0
set bump_pad 16.0

# Scan
# Each block chain is the top's share of registers followed by one slice chain.
set scan_chains 12
set scan_balance 0.10
set scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
    DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
    DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
    DFFLQNx1_ASAP7_75t_SL SDFLx1_ASAP7_75t_SL
    DFFLQNx2_ASAP7_75t_SL SDFLx2_ASAP7_75t_SL
    DFFLQNx3_ASAP7_75t_SL SDFLx3_ASAP7_75t_SL
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_stripes 2
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_L
# Once the tree is built, each chain is stitched again leaf by leaf, so that most shifts stay on one clock leaf.
set scan_order leaf

# Placement
set place_density 0.45
set place_seed 1
set setup_target -53

# Clock trunk
# The tree builder grows the top's register trees first, with the slices off the clock. The trunk then
# runs north in the west strip and east along the central channel to the middle column, and an arm
# runs on to each outer column. One tap per column feeds its two slices. Repeaters stand about every
# 100 um, where the 138 um stages of run r12 took 35 to 66 ps each. Delay cells at the roots of the
# register trees clock the top's registers with the slices' registers. The delay cells are SLVT like
# the tree, so that a balanced branch stays balanced at the fast corner, where the LVT chain of run
# r12 ran early by 6 ps.
set clock_port core_clk
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_root_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer BUFx12f_ASAP7_75t_SL
set trunk_delay_buffer BUFx2_ASAP7_75t_SL
# The trunk runs north at x = 12 um, on the west edge of the distributor's fence. At 24 um, inside the
# fence, the router led the second repeater's net 22 um east on M2 around congested rows, and that
# stage took 49 ps against 31 to 37 ps for the others in run r25.
set trunk_x 12.0
set trunk_repeat 100.0
# The router tapers the trunk's wires to the default width and spacing under a double-width rule
# (every segment in run r12, and the M6 runs in r14a), and it keeps a double-spacing rule. With the
# spacing rule alone the slice clock pins came 12 ps earlier than with double width on M6 and M7.
set trunk_width_layers ""
set trunk_spacing_layers M4:M7
set trunk_ndr clock_trunk_double
# The slices' registers stand the slice's own mean insertion after its clock pin, as its slow view
# records it (SLICE_INSERTION names another), so that the aim follows every new slice layout.
set slice_insertion_file build/txs_slice/views/txs_slice_slow.insertion
if {[info exists ::env(SLICE_INSERTION)] && $::env(SLICE_INSERTION) ne ""} { set slice_insertion_file $::env(SLICE_INSERTION) }
set root_delay_limit 40
set slice_pin_skew 20
set register_skew 40
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_wire_layer M5
set clock_layers M4-M7
set setup_margin 10
set tree_hold_margin 10

# Routing repair
set route_hold_margin 15

# ECO
# Setup lost about 17 ps from the repair at global route to extraction in run r08d. Sign-off read
# hold into the slices' event pins 25 ps worse than the flow's extraction did in run r08e, and one
# pin 0.2 ps over the slew limit. In run r16 sign-off read the completion paths from the selector
# to the far slices, about 830 ps of buffered wire, 35 ps slower than the flow's extraction
# (-18.4 ps against +16.7 ps), so setup is repaired to 50 ps.
set eco_setup_margin 50
set eco_hold_margin 30
set eco_slew_margin 10

# Hold cells
# The delay cells are barred by the *xp* pattern for logic, and freed for hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Fill
set fill_cells {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}

# Stream
# The slices come in as their own routed GDS, and the SRAMs inside them keep their LEF pins and outline.
set layer_tech $platform_dir/KLayout/asap7.lyt
set gds_files [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds \
    build/txs_slice/final.gds]
set gds_allow_empty {fakeram.*}
