# Rev B descriptor pins

# Read the interface's pins as rev A placed them on the east edge
set die [$block getDieArea]
set rev_a_pins {}
foreach pattern $revb_ports {
    foreach port [get_ports $pattern] {
        set bterm [$block findBTerm [get_full_name $port]]
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if {[$box xMax] != [$die xMax]} {
            error "revb: [$bterm getName] is not on the east edge"
        }
        lappend rev_a_pins [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}] $box]
    }
}
set rev_a_pins [lsort -integer -index 1 $rev_a_pins]

# Take rev A's pitch and pin shape, turned to the north edge
set pitch [expr {[lindex $rev_a_pins 1 1] - [lindex $rev_a_pins 0 1]}]
foreach current [lrange $rev_a_pins 1 end] previous [lrange $rev_a_pins 0 end-1] {
    if {[lindex $current 1] - [lindex $previous 1] != $pitch} {
        error "revb: rev A's descriptor pins are not evenly spaced at [lindex $current 0]"
    }
}
set rev_a_box [lindex $rev_a_pins 0 2]
set rev_a_layer [[$rev_a_box getTechLayer] getName]
set pin_size [list [expr {[$rev_a_box dy] / double($dbu)}] [expr {[$rev_a_box dx] / double($dbu)}]]
set layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
set tracks [[$block findTrackGrid $layer] getGridX]
set track_step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
if {$pitch % $track_step} {
    error "revb: rev A's pitch of $pitch is not a whole number of $pin_layer_vertical tracks"
}

# Centre the group above the descriptor registers, within the east half of the edge
set register_x {}
foreach inst [$block getInsts] {
    foreach pattern $revb_registers {
        if {[string match $pattern [$inst getName]]} {
            lappend register_x [lindex [$inst getLocation] 0]
            break
        }
    }
}
if {![llength $register_x]} { error "revb: no descriptor register matches $revb_registers" }
set width [expr {$pitch * ([llength $rev_a_pins] - 1)}]
set east_end [expr {[tcl::mathop::+ {*}$register_x] / [llength $register_x] + $width / 2}]
set east_limit [expr {[$die xMax] - 10 * $dbu}]
set west_limit [expr {([$die xMin] + [$die xMax]) / 2}]
if {$east_end > $east_limit} { set east_end $east_limit }
if {$east_end - $width < $west_limit} { set east_end [expr {$west_limit + $width}] }
set east_end [lindex $tracks [expr {($east_end - [lindex $tracks 0]) / $track_step}]]

# Place the pins in rev A's order
# Rev A's order runs counterclockwise round the die, so its southernmost pin takes the east end.
set north_y [expr {[$die yMax] / double($dbu)}]
set x $east_end
foreach pin $rev_a_pins {
    set name [lindex $pin 0]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list [expr {$x / double($dbu)}] $north_y] \
        -pin_size $pin_size -force_to_die_boundary
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    if {([$box xMin] + [$box xMax]) / 2 != $x || [$box yMax] != [$die yMax]} {
        error "revb: $name did not land at [expr {$x / double($dbu)}] um on the north edge"
    }
    set x [expr {$x - $pitch}]
}
puts [format "revb: %d pins moved from %s on the east edge to %s on the north edge, x %.3f to %.3f um, pitch %.3f um" \
    [llength $rev_a_pins] $rev_a_layer $pin_layer_vertical [expr {($x + $pitch) / double($dbu)}] \
    [expr {$east_end / double($dbu)}] [expr {$pitch / double($dbu)}]]

# Name the nets that need new wires
set moved_nets {}
foreach pin $rev_a_pins {
    lappend moved_nets [[[$block findBTerm [lindex $pin 0]] getNet] getName]
}
