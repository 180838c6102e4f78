# Top level clock tree stage

set level shuffle_txs
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl

# Read the placed design at the slow and fast corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [dict get $corner_libs $corner] { read_liberty -corner $corner $lib }
}
foreach lef $lef_files { read_lef $lef }
read_db $::env(DATABASE)
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_dont_use $dont_use_cells

# Take the slices off the clock
set block [ord::get_db_block]
set slice_pins {}
foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $slice_master} { lappend slice_pins $iterm }
}
foreach iterm $slice_pins { $iterm disconnect }

# Grow the register trees of both clocks
# Built alone, the tree builder balances the branches behind the clock gates with the free ones.
# Sinks are clustered within 40 um and the levels balanced, because a distributor queue entry's
# registers spread over 200 um of the west strip: unclustered, one gated branch drove a leaf buffer
# over 95 um of wire, and its registers came 43 ps after the top's mean.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_max_diameter 40 -balance_levels
estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_clock_latency -digits 1

# Lay the trunk to the slices
source flow/$level/clock_trunk.tcl

# Delay the register trees to the slices' registers
source flow/$level/clock_balance.tcl
estimate_parasitics -placement
report_clock_latency -digits 1

# Stitch the chains again by clock leaf
if {[info exists scan_order] && $scan_order eq "leaf"} { source flow/scan_order.tcl }

# Time against the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Repair limits, then setup and hold
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $tree_hold_margin
set_dont_use $hold_cells

# Legalize
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $build/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_drv.rpt
report_design_area
report_tns
puts "cts: [llength [get_cells -quiet -filter "ref_name =~ HB*"]] hold cells"
foreach corner {slow fast} {
    puts [format "cts: %s setup %.1f ps, hold %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
foreach clock {core_clk ctl_clk} {
    puts [format "cts: mean %s arrival at the top's registers %.1f ps at the slow corner" $clock [mean_clock_arrival $clock slow]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        puts [format "cts: %s clock pin at %.1f ps" [$inst getName] [clock_arrival [$inst getName]/core_clk]]
    }
}

# Save
write_db $build/cts.odb
write_def $build/cts.def
