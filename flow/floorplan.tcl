# Floorplan stage

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl

# Read libraries and the synthesized netlist
foreach lef $lef_files { read_lef $lef }
foreach lib $lib_files { read_liberty $lib }
read_verilog $build/synth.v
link_design $design
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Make the outline
set core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Compare the outline with the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_um2 [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set estimate [expr {100.0 * ($cell_area * $routed_growth + $macro_area) / $core_um2}]
puts [format "floorplan: core %.1f um2, cells %.1f um2, macros %.1f um2" $core_um2 $cell_area $macro_area]
puts [format "floorplan: routed utilization estimate %.1f%% against %.1f%%" $estimate $target_utilization]

# Place macros and pins
source flow/$level/floorplan.tcl

# Insert taps
# Rows are cut by the halo around every macro, which keeps cells off the macro edges.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Save
write_db $build/floorplan.odb
write_def $build/floorplan.def
