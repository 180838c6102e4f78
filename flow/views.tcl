# Block views

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
source flow/$level/settings.tcl
set views $build/views
file mkdir $views

# Read the routed design at one corner
# Each corner has a session of its own, because with several loaded every view gets the slow clock-to-output.
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
foreach lef $lef_files { read_lef $lef }
read_db $build/final.odb

# Drop the port drivers from the constraints
# A driving cell on the clock port would be counted into every arc of the model, and the top sets its own.
set input [open $sdc_file]
set output [open $views/$design.views.sdc w]
foreach line [split [read $input] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} { puts $output $line }
}
close $input
close $output
set ::clock_tree_built 1
read_sdc $views/$design.views.sdc

# Extract the wires
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/$design.$corner.spef
read_spef $views/$design.$corner.spef
puts [format "views: %s setup %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]
report_clock_latency -digits 1

# Write the mean clock insertion from the clock port to the registers
# The level above aims its own registers at this mean after the block's clock pin.
set insertion [mean_clock_arrival $clock_port]
set insertion_file [open $views/${design}_$corner.insertion w]
puts $insertion_file [format %.1f $insertion]
close $insertion_file
puts [format "views: %s mean clock insertion %.1f ps" $corner $insertion]

# Write the timing model
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: wrote $views/${design}_$corner.lib"

# Write the abstract once, with the first corner
if {$corner eq [lindex $view_corners 0]} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "views: wrote $views/$design.lef"
}
