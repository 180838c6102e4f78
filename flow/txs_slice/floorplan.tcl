# Slice macros and pins

# Find the macros
proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}
set cb [instances_of $block $cb_master]
set cal [instances_of $block $cal_master]
if {[llength $cb] != 4 || [llength $cal] != 2} {
    error "floorplan: expected 4 $cb_master and 2 $cal_master, found [llength $cb] and [llength $cal]"
}

# Measure macros and core in microns
set cb_master_db [[ord::get_db] findMaster $cb_master]
set cal_master_db [[ord::get_db] findMaster $cal_master]
set cb_width [expr {[$cb_master_db getWidth] / double($dbu)}]
set cb_height [expr {[$cb_master_db getHeight] / double($dbu)}]
set cal_width [expr {[$cal_master_db getWidth] / double($dbu)}]
set cal_height [expr {[$cal_master_db getHeight] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Stack the control block banks on the side edges
# SRAM pins lie on the west side of the macro, so bank 0 is mirrored (MY) to face east and bank 1 stays R0 facing west.
set column_bottom [expr {$core_bottom + ($core_top - $core_bottom - 2 * $cb_height - $cb_stack_gap) / 2}]
set east_x [expr {$core_right - $cb_width}]
foreach {name x orient row} [list \
        [lindex $cb 0] $core_left MY 0 \
        [lindex $cb 1] $core_left MY 1 \
        [lindex $cb 2] $east_x R0 0 \
        [lindex $cb 3] $east_x R0 1] {
    set y [expr {$column_bottom + $row * ($cb_height + $cb_stack_gap)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    puts "floorplan: $name at $x $y $orient"
}

# Put the calendar pair under the outer edge, pins facing each other across the channel
set side_gap [expr {($core_right - $core_left - 2 * $cb_width - 2 * $cal_width - $cal_channel) / 2}]
set cal_y [expr {$core_top - $cal_top_gap - $cal_height}]
set cal0_x [expr {$core_left + $cb_width + $side_gap}]
set cal1_x [expr {$cal0_x + $cal_width + $cal_channel}]
place_macro -macro_name [lindex $cal 0] -location [list $cal0_x $cal_y] -orientation MY
place_macro -macro_name [lindex $cal 1] -location [list $cal1_x $cal_y] -orientation R0
puts "floorplan: [lindex $cal 0] at $cal0_x $cal_y MY, [lindex $cal 1] at $cal1_x $cal_y R0"
foreach name [concat $cb $cal] { [$block findInst $name] setPlacementStatus FIRM }

# Keep pins between the banks
# Pins over a bank would have to leave along the macro edge, so both edges open only over the datapath column.
set pin_left [expr {$core_left + $cb_width + $macro_halo}]
set pin_right [expr {$core_right - $cb_width - $macro_halo}]
set middle [expr {($pin_left + $pin_right) / 2}]

# Place the clock at the middle of the inner edge
place_pin -pin_name $clock_port -layer $pin_layer_vertical -location [list $middle 0] -force_to_die_boundary

# Place the other pins by interface and edge
set edge_names {south bottom north top west left east right}
foreach {edge patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    set_io_pin_constraint -pin_names $names -region [dict get $edge_names $edge]:$pin_left-$pin_right
    set_io_pin_constraint -pin_names $names -group -order
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
