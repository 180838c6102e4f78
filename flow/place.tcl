# Placement stage

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl

# Read the stitched design
foreach lef $lef_files { read_lef $lef }
foreach lib $lib_files { read_liberty $lib }
read_db $build/scan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Place for timing
# Clocks stay ideal until the tree is built, and wires are estimated from the placement.
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed

# Release the fences
# Repair and clock buffers join no group and would be pushed out of every fence, so fences hold for
# global placement alone.
foreach group [[ord::get_db_block] getGroups] { odb::dbGroup_destroy $group }
foreach region [[ord::get_db_block] getRegions] { odb::dbRegion_destroy $region }

# Buffer ports
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Repair slew, load and fanout
# The scan enable port is held by case analysis, which would leave its thousands of loads unbuffered.
set_max_fanout $scan_enable_fanout [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design -case_ports

# Legalize
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $build/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_drv.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
set wns [sta::worst_slack -max]
puts [format "place: worst setup slack %.1f ps against %.1f ps" $wns $setup_target]
set enable_net [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]
puts "place: scan enable port drives [llength [$enable_net getITerms]] pins"

# Report the level's own figures
if {[file exists flow/$level/place_report.tcl]} { source flow/$level/place_report.tcl }

# Save
write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
