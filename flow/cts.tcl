# Clock tree stage

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl

# Read the placed design at the slow and fast corners
# Hold is repaired at the fast corner, so both corners are loaded from here on.
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [dict get $corner_libs $corner] { read_liberty -corner $corner $lib }
}
foreach lef $lef_files { read_lef $lef }
read_db $build/place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock net
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers,
# so each SRAM gets a buffer of its own on the register tree once that is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins detached"

# Build the tree
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer]
if {[info exists ::env(PRE_CTS_TCL)]} { source $::env(PRE_CTS_TCL) }
clock_tree_synthesis {*}$tree_options

# Find the branches of the ungated tree
# A branch is a net that drives leaf buffers of registers. Only nets reached through buffers and an
# even number of inverters may clock an SRAM, because a clock gate or an odd inversion would change it.
set clock_net [[$block findBTerm $clock_port] getNet]
set branches {}
set queue [list [list $clock_net 0 ""]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted parent
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} { continue }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $name]} {
            set odd [expr {[string match "BUF*" $name] ? $inverted : !$inverted}]
            foreach term [$inst getITerms] {
                if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
                    lappend queue [list [$term getNet] $odd [list $net $inverted $inst]]
                }
            }
        } elseif {[[$inst getMaster] isSequential] && ![string match "ICG*" $name]} {
            incr registers
        }
    }
    if {$registers > 0 && $parent ne ""} {
        lassign $parent branch odd leaf_buffer
        if {!$odd} { lappend branches [list $branch $leaf_buffer] }
    }
}
puts "cts: [llength $branches] leaf buffers on ungated branches"

# Give each SRAM a clock buffer of its own beside its pin
# The buffer hangs on the branch whose leaf buffer lies nearest, so the SRAM is clocked about
# when the registers of that leaf are.
proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set index 0
foreach pin $sram_pins {
    lassign [center [$pin getBBox]] x y
    set best ""
    set best_distance 0
    foreach item $branches {
        lassign $item branch leaf_buffer
        lassign [center [$leaf_buffer getBBox]] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $branch
            set best_distance $distance
        }
    }
    $pin connect $best
    lassign [center [[$pin getInst] getBBox]] macro_x macro_y
    set side [expr {$x < $macro_x ? -1 : 1}]
    set location [list [expr {($x + $side * $sram_clock_offset * $dbu) / double($dbu)}] [expr {$y / double($dbu)}]]
    set name "sram_clock_$index"
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list [get_pins "[[$pin getInst] getName]/clk"]] \
        -location $location -buffer_name $name -net_name $name
    puts [format "cts: %s clocked from %s, leaf buffer %.1f um away" [[$pin getInst] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    incr index
}

# Stitch the chains again by clock leaf
if {[info exists scan_order] && $scan_order eq "leaf"} { source flow/scan_order.tcl }

# Time against the tree
# Port budgets are set again from the registers' mean clock arrival, now that the tree stands.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
report_clock_latency -digits 1
report_clock_skew -digits 1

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
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $build/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_drv.rpt
report_clock_latency -digits 1
report_clock_skew -digits 1
report_design_area
report_tns
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} { continue }
    incr cells
    if {[string match *_SL $name]} { incr slvt }
}
puts [format "cts: %d cells, %.1f%% of them SLVT" $cells [expr {100.0 * $slvt / $cells}]]
puts "cts: [llength [get_cells -quiet -filter "ref_name =~ HB*"]] hold cells"
foreach corner {slow fast} {
    puts [format "cts: %s setup %.1f ps, hold %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
puts [format "cts: mean clock arrival %.1f ps at the slow corner against %d ps" [mean_clock_arrival $clock_port slow] $clock_latency_budget]

# Save
write_db $build/cts.odb
write_def $build/cts.def
