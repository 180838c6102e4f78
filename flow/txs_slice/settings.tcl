# Slice settings

set design txs_slice
set platform_dir $::env(PLATFORM_DIR)

# Libraries
set lef_files [list \
    $platform_dir/lef/asap7_tech_1x_201209.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/fakeram_256x128.lef \
    $platform_dir/lef/fakeram7_64x256.lef]
# The SRAMs have a typical view only, which every corner reads.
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
    lappend files $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram7_64x256.lib
    dict set corner_libs $corner_name $files
}
set lib_files [dict get $corner_libs slow]
set sdc_file constraints/txs_slice.func.sdc
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}

# Floorplan
# The core holds the synthesized cells grown by routed_growth, plus 8,730 um2 of macros, at 52%.
# The first synthesis gave 8,816 um2 of cells (61,866 cells), so the outline is 170 x 221 um, not
# the 140 x 182 um that the estimate of 24,000 cells gave.
set die_width 170.0
set die_height 221.0
# The core starts two rows inside the die. With four rows the routed slice of run r17 filled 54.5%
# of its core, against 52% and two points, after revision 2 added 443 flops and 562 hold cells,
# and the outline is held by its die-area goal.
set core_margin 0.54
set site asap7sc7p5t
set target_utilization 52.0
set routed_growth 1.16
# Cells grew 6% from the placed database (51.4%) to the routed one (53.0%) of run r02, the growth that
# the floorplan check applies to a placed database; routed_growth above counts from the synthesized netlist.
set place_to_route_growth 1.06
set utilization_tolerance 4.0

# Macros
# Each control block bank is a column on its side edge, and the calendar pair sits under the outer edge.
set cb_master fakeram_256x128
set cal_master fakeram7_64x256
set cb_stack_gap 2.16
set cal_channel 14.0
set cal_top_gap 6.0
set macro_halo 2.0

# Pins
# The inner edge (south) faces the central channel and the outer edge (north) faces the candidate strip.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_groups {
    south {lane0_valid lane0_event[*] lane1_valid lane1_event[*] credit[*]}
    south {core_rst_n}
    south {cfg[*] slice_index[*] update_pulse}
    south {scan_en scan_in[*] scan_out[*]}
    north {cand_push cand_grant cand_valid cand_data[*]}
    north {cmpl_valid cmpl_data[*]}
}
set clock_port core_clk
set clock_edge south

# Routing
set min_routing_layer M2
set max_routing_layer M6
set routing_adjustments {M2-M6 0.25}

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set grid_pin_layer M6
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513}

# Scan
set scan_chains 2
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
set scan_stripes 4
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_L
# Once the tree is built, each chain is stitched again leaf by leaf, so that most shifts stay on one clock leaf.
set scan_order leaf

# Placement
set place_density 0.62
set place_seed 1
set setup_target -53

# Clock tree
# The slice tree has a budget of 230 ps of insertion at the slow corner and 40 ps of skew among its registers.
# Clock wires are estimated on M5, whose resistance is a third of the platform's clock default.
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_wire_layer M5
set clock_layers M4-M6
set sram_clock_buffer BUFx6f_ASAP7_75t_SL
set sram_clock_offset 4.0
set clock_latency_budget 230
set clock_skew_budget 40
set setup_margin 10
set tree_hold_margin 10

# Routing repair
# Fast hold lost about 6 ps from the repair at global route to sign-off, and flat timing of the top
# reads another 4 to 6 ps less inside a slice, so global route repairs hold to 15 ps.
set route_hold_margin 15

# Hold cells
# The delay cells are barred by the *xp* pattern for logic, and freed for hold repair alone.
# Each SRAM input needs about 65 ps of hold at the fast corner, and every scan input a few.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Fill
# Each threshold flavour needs fill of its own kind beside it.
set fill_cells {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}

# Stream
# The SRAMs ship without a layout, so they keep their LEF pins and outline in the GDS.
set layer_tech $platform_dir/KLayout/asap7.lyt
set gds_files [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set gds_allow_empty {fakeram.*}

# Views
set view_corners {slow fast typical}
