# Top level clock gate branches

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_root_net [[$block findBTerm $clock_port] getNet]

proc is_gate {inst} { string match ICG* [[$inst getMaster] getName] }

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![string match ICG* [$master getName]]}
}

proc late_arrival {pin_name} { get_property [get_pins $pin_name] arrival_max_rise }

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return NULL
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Walk the tree below a net: buffers are passed, gates and registers end the walk
proc tree_loads {net} {
    set registers {}
    set gates {}
    set nets {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            } elseif {[is_gate $inst]} {
                lappend gates $inst
            } elseif {[is_register $inst]} {
                lappend registers [pin_name $iterm]
            } elseif {[set next [output_net $inst]] ne "NULL"} {
                lappend queue $next
            }
        }
    }
    list $registers $gates $nets
}

# Measure how late each gate's registers come after the free registers
proc gate_offsets {root_net} {
    lassign [tree_loads $root_net] free_pins gates
    set free_mean [mean [lmap pin $free_pins { late_arrival $pin }]]
    set found {}
    foreach gate $gates {
        lassign [tree_loads [output_net $gate]] pins
        if {![llength $pins]} { continue }
        dict set found [$gate getName] [expr {[mean [lmap pin $pins { late_arrival $pin }]] - $free_mean}]
    }
    list $free_mean $found
}

proc report_offsets {stage free_mean offsets} {
    set values [dict values $offsets]
    puts [format "gates: %s, free registers at %.1f ps, the registers of %d gates %.1f to %.1f ps after them, mean %.1f ps" \
        $stage $free_mean [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
}

# Find the free branches
# A free branch leaves a net above gates and holds no gate itself. Every free register lies below
# exactly one of them, so a delay cell in front of each moves all free registers alike and leaves
# the gates and the tree builder's balance among them as they were.
proc free_branches {root_net} {
    set found {}
    foreach net [lindex [tree_loads $root_net] 2] {
        lassign [tree_loads $net] registers gates
        if {![llength $gates]} { continue }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            if {[is_gate $inst]} { continue }
            if {![is_register $inst]} {
                lassign [tree_loads [output_net $inst]] below below_gates
                if {[llength $below_gates] || ![llength $below]} { continue }
            }
            lappend found $iterm
        }
    }
    return $found
}

# Find the gate branches
# A gate branch starts at the first cell below which the tree builder left gates alone. Its root pin
# is that cell's input, on a net above free registers.
proc gate_branches {root_net} {
    set found {}
    foreach net [lindex [tree_loads $root_net] 2] {
        lassign [tree_loads $net] registers
        if {![llength $registers]} { continue }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            if {[is_register $inst]} { continue }
            if {[is_gate $inst]} {
                lappend found [list $iterm [list [$inst getName]]]
                continue
            }
            lassign [tree_loads [output_net $inst]] below gates
            if {![llength $below] && [llength $gates]} { lappend found [list $iterm [lmap gate $gates { $gate getName }]] }
        }
    }
    return $found
}

proc branch_offset {gates offsets} { mean [lmap gate $gates { dict get $offsets $gate }] }

# Price the tree's wires by a global route
# The placement estimate reads the long nets behind the distributor's gates about 20% fast. The
# routed tree clocked the gated queue entries 22 ps after the free registers in run r20, where the
# tree builder had balanced them within 5 ps, and a global route read that offset within 1 ps.
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route
estimate_parasitics -global_routing
lassign [gate_offsets $clock_root_net] free_mean offsets
report_offsets "routed estimate" $free_mean $offsets

# Feed the late gate branches from one level up
# A branch that comes more than gate_advance_tolerance after the other gates takes its clock from the net
# above its own, through a tap buffer at the pin of that net nearest the branch. A move that does not
# bring the branch earlier is taken back.
set gated_mean [mean [dict values $offsets]]
set moves {}
global_route -start_incremental
foreach branch [gate_branches $clock_root_net] {
    lassign $branch root_iterm gates
    if {[branch_offset $gates $offsets] - $gated_mean <= $gate_advance_tolerance} { continue }
    set driver [[[$root_iterm getNet] getFirstOutput] getInst]
    set driver_input [input_iterm $driver]
    if {$driver_input eq "NULL" || [$driver_input getNet] eq $clock_root_net} { continue }
    set upper [$driver_input getNet]
    lassign [[$root_iterm getInst] getLocation] root_x root_y
    set nearest ""
    foreach iterm [$upper getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $x $y] }
    }
    lassign $nearest distance x y
    set index [llength $moves]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $gate_tap_buffer] clock_gate_tap_$index]
    set tap_net [odb::dbNet_create $block clock_gate_tap_${index}_out]
    $tap_net setSigType CLOCK
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $upper
    [$tap findITerm Y] connect $tap_net
    set old_net [$root_iterm getNet]
    $root_iterm disconnect
    $root_iterm connect $tap_net
    lappend moves [list $tap $tap_net $root_iterm $old_net $gates [branch_offset $gates $offsets]]
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
lassign [gate_offsets $clock_root_net] free_mean offsets
set undone 0
global_route -start_incremental
foreach move $moves {
    lassign $move tap tap_net root_iterm old_net gates before
    set after [branch_offset $gates $offsets]
    puts [format "gates: branch at %s, %d gates, %.1f ps after the free registers, %.1f ps fed from one level up" \
        [pin_name $root_iterm] [llength $gates] $before $after]
    if {$after < $before - 2.0} { continue }
    $root_iterm disconnect
    $root_iterm connect $old_net
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_net
    incr undone
}
global_route -end_incremental
if {$undone} {
    estimate_parasitics -global_routing
    lassign [gate_offsets $clock_root_net] free_mean offsets
}
puts "gates: [expr {[llength $moves] - $undone}] of [llength $moves] late gate branches fed from one level up"
report_offsets "late branches moved" $free_mean $offsets

# Delay the free branches until the gated registers are within tolerance of the free ones
# Each round puts one delay cell in front of every free branch, beside its input pin.
set cells 0
for {set round 1} {$round <= $gate_delay_rounds} {incr round} {
    set late [mean [dict values $offsets]]
    if {$late <= $gate_branch_tolerance} { break }
    set pins [free_branches $clock_root_net]
    global_route -start_incremental
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] x y
        set name clock_free_delay_${round}_$cells
        insert_buffer -buffer_cell $trunk_delay_buffer -load_pins [get_pins [pin_name $iterm]] \
            -location [list [expr {double($x) / $dbu - 0.5}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
        incr cells
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    lassign [gate_offsets $clock_root_net] free_mean offsets
    report_offsets "round $round, delay cells in front of [llength $pins] free branches" $free_mean $offsets
}
puts "gates: $cells delay cells in front of the free branches"

# Pad the early gate branches with delay cells
for {set round 1} {$round <= $gate_delay_rounds} {incr round} {
    set early {}
    foreach branch [gate_branches $clock_root_net] {
        lassign $branch root_iterm gates
        if {[branch_offset $gates $offsets] < -$gate_branch_tolerance} { lappend early $root_iterm }
    }
    if {![llength $early]} { break }
    global_route -start_incremental
    foreach root_iterm $early {
        lassign [[$root_iterm getInst] getLocation] x y
        set name clock_gate_delay_${round}_[incr cells]
        insert_buffer -buffer_cell $trunk_delay_buffer -load_pins [get_pins [pin_name $root_iterm]] \
            -location [list [expr {double($x) / $dbu - 0.5}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    lassign [gate_offsets $clock_root_net] free_mean offsets
    report_offsets "round $round, delay cells in front of [llength $early] early gate branches" $free_mean $offsets
}
foreach branch [gate_branches $clock_root_net] {
    lassign $branch root_iterm gates
    puts [format "gates: branch at %s, %d gates, %.1f ps after the free registers" [pin_name $root_iterm] [llength $gates] [branch_offset $gates $offsets]]
}
