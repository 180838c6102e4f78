# Rev B I/O ECO on rev A's routed top

set level $::env(LEVEL)
set out $::env(OUT_DIR)
source flow/$level/settings.tcl
source flow/$level/revb_settings.tcl
file mkdir $out

# Read rev A's routed design at both corners under rev B's constraints
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [dict get $corner_libs $corner] { read_liberty -corner $corner $lib }
}
foreach lef $lef_files { read_lef $lef }
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $revb_sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_dont_use $dont_use_cells
if {[info exists ::env(PRE_ROUTE_TCL)]} { source $::env(PRE_ROUTE_TCL) }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give the vias the platform's resistance, as rev A's ECO does
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $rc_file

proc extract {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}

proc report_stage {stage} {
    foreach corner {slow fast} {
        puts [format "revb: %s %s setup %.1f ps, hold %.1f ps" $stage $corner \
            [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
    }
    puts [format "revb: %s setup TNS %.1f ps, hold TNS %.1f ps" $stage \
        [sta::total_negative_slack -max] [sta::total_negative_slack -min]]
}

# Find the clock tree from the clock ports
# Buffers, inverters and the clock pins of clock gates carry the clock on, and registers and slices end it.
proc clock_tree {block ports} {
    set nets {}
    set cells {}
    set queue {}
    foreach port $ports { lappend queue [[$block findBTerm $port] getNet] }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $nets [$net getName]]} { continue }
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal]} { continue }
            if {[string match ICG* $master]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} { continue }
            } elseif {![regexp {^(BUF|INV|HB)} $master]} {
                continue
            }
            dict set cells [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return [list $nets $cells]
}

# Take a print of each clock net's wires
proc wire_prints {nets} {
    set prints {}
    dict for {name net} $nets {
        set wire [$net getWire]
        set print {}
        if {$wire ne "NULL"} {
            for {set index 0} {$index < [$wire count]} {incr index} {
                lappend print [$wire getOpcode $index] [$wire getData $index]
            }
        }
        dict set prints $name $print
    }
    return $prints
}

# Note every cell before the change
proc cell_table {block} {
    set table {}
    foreach inst [$block getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $table
}

# Time rev A's wires under rev B's budgets
extract $out/start.spef
report_stage "rev A"
set rev_a_cells [cell_table $block]

# Hold the clock tree
lassign [clock_tree $block {core_clk ctl_clk}] clock_nets clock_cells
set clock_prints [wire_prints $clock_nets]
dict for {name inst} $clock_cells { $inst setDoNotTouch 1 }
dict for {name net} $clock_nets { $net setDoNotTouch 1 }
puts "revb: [dict size $clock_cells] clock cells and [dict size $clock_nets] clock nets held"

# Take rev A's hold cells off the moved inputs
# Rev A pads desc_ready for hold within its 420 ps budget. Under rev B's 530 ps the 99 ps hold cell
# there left the selector paths behind it 94 ps short, past what the setup repair could mend
# (run r18). The hold repair below pads the input again within rev B's budget.
set unpadded {}
foreach pattern $revb_ports {
    foreach port [get_ports $pattern] {
        set bterm [$block findBTerm [get_full_name $port]]
        if {[$bterm getIoType] ne "INPUT"} { continue }
        set net [$bterm getNet]
        while {1} {
            set loads [$net getITerms]
            if {[llength $loads] != 1} { break }
            set inst [[lindex $loads 0] getInst]
            if {![string match HB* [[$inst getMaster] getName]]} { break }
            set output_net ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { set output_net [$iterm getNet] }
            }
            if {$output_net eq "" || $output_net eq "NULL"} { break }
            foreach iterm [$inst getITerms] { $iterm disconnect }
            foreach iterm [$output_net getITerms] {
                $iterm disconnect
                $iterm connect $net
            }
            lappend unpadded [$inst getName]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
        }
    }
}
puts "revb: [llength $unpadded] hold cells taken off the moved inputs"

# Move the descriptor pins and wire their nets again
source flow/$level/revb_pins.tcl
foreach name $moved_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -guide_file $out/pins.guide
detailed_route -output_drc $out/pins_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
write_db $out/pins.odb
extract $out/pins.spef
report_stage "pins moved"

# Repair slew, setup and hold on the extracted wires
# Setup repair leaves the clock tree alone, and only new and resized cells may move through
# legalization. A hook gives the router's own limits on the repair.
set before [cell_table $block]
set setup_options {}
set hold_options {}
if {[info exists ::env(ECO_REPAIR_TCL)]} { source $::env(ECO_REPAIR_TCL) }
remove_fillers
global_route -start_incremental
repair_design -slew_margin $revb_slew_margin
repair_timing -setup -setup_margin $revb_setup_margin -skip_last_gasp {*}$setup_options
# Hold repair must leave alone the ends that rev A's repair already closed.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $revb_hold_margin {*}$hold_options
set_dont_use $hold_cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
puts "revb: [llength $changed] cells added or resized by the repair"

# Judge the repair on the wires at hand before detailed routing
report_stage repaired
write_db $out/repair.odb
foreach corner {slow fast} {
    if {[sta::worst_slack -max -scene $corner] < 0 || [sta::worst_slack -min -scene $corner] < 0} {
        error "revb: the repair leaves a miss at the $corner corner; see $out/repair.odb"
    }
}

# Route the touched nets again
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "revb: [dict size $touched] nets to route again"
global_route -end_incremental -guide_file $out/final.guide
filler_placement $fill_cells
check_placement -verbose
detailed_route -output_drc $out/final_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "revb: $antennas antenna violations"
global_connect

# Count the changes against rev A
# A resized cell that legalization also moved counts twice, as sign-off's frozen check counts it. Fill
# is counted apart, because it is removed and placed again around the new cells, and a fill cell's
# name gives its place, so the same name can come back as another size.
set counts {added 0 removed 0 resized 0 moved 0 fill 0}
set after [cell_table $block]
set new_flops {}
dict for {name record} $after {
    set fill [expr {[lindex $record 0] in $fill_cells}]
    if {![dict exists $rev_a_cells $name]} {
        if {$fill} { dict incr counts fill; continue }
        dict incr counts added
        if {[[[$block findInst $name] getMaster] isSequential]} { lappend new_flops $name }
        continue
    }
    set old [dict get $rev_a_cells $name]
    if {$old eq $record} { continue }
    if {$fill} { dict incr counts fill; continue }
    if {[lindex $old 0] ne [lindex $record 0]} { dict incr counts resized }
    if {[lrange $old 1 end] ne [lrange $record 1 end]} { dict incr counts moved }
}
dict for {name record} $rev_a_cells {
    if {![dict exists $after $name]} {
        if {[lindex $record 0] in $fill_cells} { dict incr counts fill; continue }
        dict incr counts removed
    }
}
set total [expr {[dict get $counts added] + [dict get $counts resized] + [dict get $counts moved]}]
puts [format "revb: cells added %d, resized %d, moved %d (%d of %d), removed %d; fill cells changed %d" \
    [dict get $counts added] [dict get $counts resized] [dict get $counts moved] $total $revb_cell_limit \
    [dict get $counts removed] [dict get $counts fill]]
foreach name $moved_nets { dict set touched $name [$block findNet $name] }
puts "revb: [dict size $touched] nets routed again"

# Compare the clock tree with rev A's
set clock_changes 0
dict for {name print} [wire_prints $clock_nets] {
    if {$print ne [dict get $clock_prints $name]} {
        incr clock_changes
        puts "revb: clock net $name has new wires"
    }
}
puts "revb: $clock_changes of [dict size $clock_nets] clock nets have new wires"

# Save
dict for {name inst} $clock_cells { $inst setDoNotTouch 0 }
dict for {name net} $clock_nets { $net setDoNotTouch 0 }
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v

# Time on extracted parasitics
extract $out/final.spef
report_stage extracted
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/drv.rpt
report_design_area

# Stop on what the limits forbid
if {[llength $new_flops]} { error "revb: flops added: [join $new_flops {, }]" }
if {$total > $revb_cell_limit} { error "revb: $total cells added, resized or moved, over $revb_cell_limit" }
