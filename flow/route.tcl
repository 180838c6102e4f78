# Routing stage

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl

# Read the clocked design at the slow and fast corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [dict get $corner_libs $corner] { read_liberty -corner $corner $lib }
}
foreach lef $lef_files { read_lef $lef }
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
if {[info exists ::env(PRE_ROUTE_TCL)]} { source $::env(PRE_ROUTE_TCL) }

# Report slack at both corners
proc report_stage {stage} {
    foreach corner {slow fast} {
        puts [format "route: %s %s setup %.1f ps, hold %.1f ps" $stage $corner \
            [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
    }
    puts [format "route: %s setup TNS %.1f ps, hold TNS %.1f ps" $stage [sta::total_negative_slack -max] [sta::total_negative_slack -min]]
}

# Route globally
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -guide_file $build/route.guide -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -guide_file $build/route.guide -congestion_report_file $build/congestion.rpt
estimate_parasitics -global_routing
report_stage repaired
puts "route: [llength [get_cells -quiet -filter "ref_name =~ HB*"]] hold cells"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $build/global_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/global_hold.rpt

# Fill the rows
# Fillers go in ahead of detailed routing so that the router sees their rails.
filler_placement $fill_cells
check_placement -verbose

# Route in detail
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
if {[info exists ::env(POST_ROUTE_TCL)]} { source $::env(POST_ROUTE_TCL) }

# Check antennas and wiring
set antennas [check_antennas -report_file $build/antenna.rpt]
puts "route: $antennas antenna violations"
global_connect

# Save
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Time on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage extracted
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $build/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route_drv.rpt
report_clock_latency -digits 1
report_clock_skew -digits 1
report_design_area
