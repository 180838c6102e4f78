# Top level clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place one clock buffer on a new net
proc add_clock_buffer {master_name name x y input_net} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set x_dbu [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
    set y_dbu [expr {round($y * $dbu)}]
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType CLOCK
    foreach iterm [$inst getITerms] {
        set pin [$iterm getMTerm]
        if {[$pin getSigType] in {POWER GROUND}} { continue }
        if {[$pin getIoType] eq "INPUT"} { $iterm connect $input_net }
        if {[$pin getIoType] eq "OUTPUT"} { $iterm connect $output }
    }
    return $output
}

# Read a pin's clock arrival at the slow corner, midway between early and late
proc clock_arrival {pin_name} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin_name]
    foreach clock [all_clocks] {
        set head "([get_name $clock] ^) r "
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            return [expr {($early + $late) / 2}]
        }
    }
    error "trunk: no clock arrival at $pin_name"
}

proc center_um {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Find the slice clock pins
# They were taken off the port's net ahead of the tree builder, which grew the top's register trees alone.
set clock_term [$block findBTerm $clock_port]
set clock_net [$clock_term getNet]
puts "trunk: [llength $slice_pins] slice clock pins"

# Find the slice columns and the channel
set columns {}
set channel_sum 0.0
foreach iterm $slice_pins {
    regexp {_(\d+)$} [[$iterm getInst] getName] -> index
    lassign [center_um [$iterm getBBox]] x y
    dict lappend columns [expr {$index / 2}] [list $iterm $x]
    set channel_sum [expr {$channel_sum + $y}]
}
set channel_y [expr {$channel_sum / [llength $slice_pins]}]
set column_x {}
foreach column [lsort -integer [dict keys $columns]] {
    set xs [lmap item [dict get $columns $column] { lindex $item 1 }]
    dict set column_x $column [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}
set middle [lindex [lsort -integer [dict keys $columns]] [expr {[dict size $columns] / 2}]]
set split_x [dict get $column_x $middle]

# Lay the trunk from the port north in the west strip and east along the channel
# Repeaters stand at equal steps along the path, no more than trunk_repeat apart.
lassign [center_um [$clock_term getBBox]] port_x port_y
set root_y [expr {$core_margin + 1.0}]
set leg_north [expr {$channel_y - $root_y}]
set leg_west [expr {abs($trunk_x - $port_x)}]
set leg_east [expr {$split_x - $trunk_x}]
set path_length [expr {$leg_west + $leg_north + $leg_east}]
set steps [expr {int(ceil($path_length / $trunk_repeat))}]
set net [add_clock_buffer $trunk_root_buffer clock_trunk_root $port_x $root_y $clock_net]
for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$step * $path_length / $steps}]
    if {$along <= $leg_west} {
        set x [expr {$port_x + ($trunk_x > $port_x ? 1 : -1) * $along}]
        set y $root_y
    } elseif {$along <= $leg_west + $leg_north} {
        set x $trunk_x
        set y [expr {$root_y + $along - $leg_west}]
    } else {
        set x [expr {$trunk_x + $along - $leg_west - $leg_north}]
        set y $channel_y
    }
    set net [add_clock_buffer $trunk_buffer clock_trunk_$step $x $y $net]
    puts [format "trunk: repeater %d at %.1f %.1f" $step $x $y]
}
set split_net $net
puts [format "trunk: %.1f um from the port to the split at %.1f %.1f" $path_length $split_x $channel_y]

# Tap each slice column from the split
# Every column tap drives the north and south slice of its column, 6 um away across the channel.
# An outer column gets an arm of its own, cut into equal segments like the trunk, with the tap at its
# end. The split net carries the first segment of each arm. One split net over both whole arms was
# 93 fF and cost 90 ps in run r12, and a repeater beside the split, which drove no wire, cost 17 ps
# in run r16b and put the outer slices' clock pins past their budget.
set tap_nets {}
foreach column [lsort -integer [dict keys $columns]] {
    set x [dict get $column_x $column]
    set arm [expr {abs($x - $split_x)}]
    set net $split_net
    set segments [expr {int(ceil($arm / $trunk_repeat))}]
    for {set step 1} {$step < $segments} {incr step} {
        set arm_x [expr {$split_x + ($x > $split_x ? 1 : -1) * $step * $arm / $segments}]
        set net [add_clock_buffer $trunk_buffer clock_arm_${column}_$step $arm_x $channel_y $net]
        puts [format "trunk: arm %d repeater %d at %.1f %.1f" $column $step $arm_x $channel_y]
    }
    set tap_net [add_clock_buffer $tap_buffer clock_tap_$column $x $channel_y $net]
    foreach item [dict get $columns $column] { [lindex $item 0] connect $tap_net }
    dict set tap_nets $column $tap_net
    puts [format "trunk: tap %d at %.1f um, %.1f um from the split" $column $x [expr {abs($x - $split_x)}]]
}

# Legalize the trunk
detailed_placement
estimate_parasitics -placement

# Delay the near column taps to the far ones
# The middle tap sits at the split and the outer ones at the ends of the channel, so delay cells
# in front of the nearer taps even out the slice clock pins. A cell is added only while the column
# is more than one cell's delay early, so that no column passes the latest: an overshooting third
# cell made the middle column the latest by 8 ps in a trial of run r17.
proc slice_pin_arrivals {columns} {
    set found {}
    foreach column [lsort -integer [dict keys $columns]] {
        set times [lmap item [dict get $columns $column] { clock_arrival [[[lindex $item 0] getInst] getName]/core_clk }]
        dict set found $column [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $found
}
set arrivals [slice_pin_arrivals $columns]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set added 0
foreach column [dict keys $arrivals] {
    set tap [$block findInst clock_tap_$column]
    set step 0
    set cell_delay 0.0
    while {$latest - [dict get $arrivals $column] > max($slice_pin_skew / 4.0, $cell_delay)} {
        set before [dict get $arrivals $column]
        lassign [center_um [$tap getBBox]] x y
        insert_buffer -buffer_cell $trunk_delay_buffer -load_pins [get_pins clock_tap_$column/A] \
            -location [list [expr {$x - 1.0 - $step}] $y] -buffer_name clock_tap_${column}_delay_$step -net_name clock_tap_${column}_delay_$step
        incr step
        incr added
        estimate_parasitics -placement
        set arrivals [slice_pin_arrivals $columns]
        set cell_delay [expr {[dict get $arrivals $column] - $before}]
    }
}
puts "trunk: $added delay cells in front of the column taps"
dict for {column time} $arrivals { puts [format "trunk: slice clock pins of column %d at %.1f ps" $column $time] }
set times [dict values $arrivals]
puts [format "trunk: slice pin skew %.1f ps against %d ps" \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $slice_pin_skew]

# Route the trunk under its own rule
# Neighbours at the default spacing coupled up to 66 fF onto one trunk net in the crowded channel in run r12.
set rule [list -spacing [list $trunk_spacing_layers *2]]
if {$trunk_width_layers ne ""} { lappend rule -width [list $trunk_width_layers *2] }
create_ndr -name $trunk_ndr {*}$rule
set trunk_nets 0
foreach inst [$block getInsts] {
    if {![regexp {^clock_(trunk|arm|tap)_} [$inst getName]]} { continue }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            assign_ndr -ndr $trunk_ndr -net [[$iterm getNet] getName]
            incr trunk_nets
        }
    }
}
puts "trunk: $trunk_nets nets with the rule $trunk_ndr"

# Fix the trunk in place
# FIRM keeps the trunk where it was legalized, so later repair and legalization move only other cells.
detailed_placement
foreach inst [$block getInsts] {
    if {[regexp {^clock_(trunk|arm|tap)_} [$inst getName]]} { $inst setPlacementStatus FIRM }
}
