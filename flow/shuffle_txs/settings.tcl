# Top level settings

set design shuffle_txs
set platform_dir $::env(PLATFORM_DIR)

# Libraries
set lef_files [list \
    $platform_dir/lef/asap7_tech_1x_201209.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/fakeram_256x128.lef \
    $platform_dir/lef/fakeram7_64x256.lef]
set lib_files {}
foreach vt {L SL} {
    lappend lib_files \
        $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
lappend lib_files $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram7_64x256.lib
set sdc_file constraints/shuffle_txs.func.sdc
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}

# Floorplan
# Two rows of four 170 x 221 um slices with 12 um channels make a 716 x 454 um array. The west and east
# strips of 49 um and the north and south strips of 20 um bring it to 814 x 494 um, widened to 5:3.
set die_width 824.0
set die_height 494.4
set core_margin 1.08
set site asap7sc7p5t
set slice_channel 12.0
set strip_west 49.0
set strip_east 59.0
set strip_north 20.0
set strip_south 20.0
set macro_halo 2.0

# Routing
# Slices use M1 to M6, so horizontal top wiring stays in the channels and strips.
set min_routing_layer M2
set max_routing_layer M7

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set grid_pin_layer M9

# Scan
set scan_chains 16
set scan_balance 0.10
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# Placement
set place_density 0.60
set place_seed 1
set setup_target -53
