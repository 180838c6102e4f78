# Timing ECO on the routed database

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl

# Read the routed design with its extracted wires at both corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [dict get $corner_libs $corner] { read_liberty -corner $corner $lib }
}
foreach lef $lef_files { read_lef $lef }
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_dont_use $dont_use_cells
if {[info exists ::env(PRE_ROUTE_TCL)]} { source $::env(PRE_ROUTE_TCL) }

# Extract the routed wires with the platform's via resistance
# The technology LEF gives the cuts no resistance, and without it the trunk read about 40 ps early
# against sign-off in run r12.
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $rc_file
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco_start.spef
foreach corner {slow fast} { read_spef -corner $corner $build/eco_start.spef }

proc report_stage {stage} {
    foreach corner {slow fast} {
        puts [format "eco: %s %s setup %.1f ps, hold %.1f ps" $stage $corner \
            [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
    }
    puts [format "eco: %s setup TNS %.1f ps, hold TNS %.1f ps" $stage [sta::total_negative_slack -max] [sta::total_negative_slack -min]]
}
report_stage before

# Note the cells before the change
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# Repair slew, setup and hold on the extracted wires
# Only new and resized cells may move: every other cell is locked through legalization.
remove_fillers
global_route -start_incremental
set clock_nets {}
source flow/$level/clock_eco.tcl

# Repair slew with the scan enable free
# The mode holds scan_en at 0, so its nets carry no transition for the repair, while sign-off checks
# slew with the enable switching: nine enable pins of the register bank read 321 ps against 320 ps
# in run r17.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells

# Pad the AXI4-Lite outputs for shift mode
# In shift mode one scan clock drives both trees and every port counts from a core_clk register, with
# no common path to the ctl_clk registers. At the fast corner the AXI outputs' hold is then required
# 82 ps later than in the functional mode, and sign-off read 31 of them at down to -7.8 ps in run r18c.
# A 75 ps external hold in the functional mode makes the hold repair pad them to about +20 ps in
# shift mode, and the budget of 0 is restored after it.
set axil_reference [at_mean_arrival ctl_clk]
set padded_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid s_axil_rdata[*]}]
set_output_delay {*}$axil_reference -min -75 $padded_outputs

# Keep hold cells off paths within the setup margin
# Without the limit, hold repair took a selector adder path from 50 ps of setup slack to 10.6 ps
# once the slice queues grew to 16 entries (run r18b).
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
set_dont_use $hold_cells
set_output_delay {*}$axil_reference -min 0 $padded_outputs
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
puts "eco: [llength $changed] cells added or resized"

# Route the touched nets again
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
}
foreach name [dict keys $clock_nets] { dict set touched $name [$block findNet $name] }
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -guide_file $build/eco.guide
filler_placement $fill_cells
check_placement -verbose
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
set antennas [check_antennas -report_file $build/eco_antenna.rpt]
puts "eco: $antennas antenna violations"
global_connect

# Save
write_db $build/eco.odb
write_def $build/eco.def
write_verilog $build/eco.v

# Time on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
report_stage extracted
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $build/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco_drv.rpt
report_design_area
