# Top level slices, fences and pins

# Find the slices
# The index in each instance name gives its column (index / 2) and row (even north, odd south).
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} { continue }
    if {![regexp {_(\d+)$} [$inst getName] -> index]} {
        error "floorplan: [$inst getName] has no slice index"
    }
    lappend slices [list $index [$inst getName]]
}
set slices [lsort -integer -index 0 $slices]
set slice_rows 2
if {[llength $slices] != $slice_columns * $slice_rows} {
    error "floorplan: expected [expr {$slice_columns * $slice_rows}] $slice_master, found [llength $slices]"
}

# Check the slice outline against the settings
set slice_master_db [[ord::get_db] findMaster $slice_master]
set master_width [expr {[$slice_master_db getWidth] / double($dbu)}]
set master_height [expr {[$slice_master_db getHeight] / double($dbu)}]
if {abs($master_width - $slice_width) > 0.01 || abs($master_height - $slice_height) > 0.01} {
    error "floorplan: $slice_master is $master_width x $master_height um, settings say $slice_width x $slice_height"
}

# Place the slices in two rows about the central channel
# The south row is mirrored about the x axis, so both rows turn their inner (south) edge to the channel.
# Each later column and row is snapped down from its neighbour, so that no channel grows past its width.
proc snap {value step {origin 0.0}} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}
proc snap_down {value step {origin 0.0}} {
    expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}
set core_bottom [expr {[$core yMin] / double($dbu)}]
set south_y [snap $strip_south 0.27 $core_bottom]
set north_y [snap_down [expr {$south_y + $slice_height + $central_channel}] 0.27 $core_bottom]
set column_x [list [snap $strip_west $slice_snap]]
for {set column 1} {$column < $slice_columns} {incr column} {
    lappend column_x [snap_down [expr {[lindex $column_x end] + $slice_width + $slice_channel}] $slice_snap]
}
foreach item $slices {
    lassign $item index name
    set column [expr {$index / $slice_rows}]
    set row [expr {$index % $slice_rows}]
    set x [lindex $column_x $column]
    if {$row == 0} {
        set y $north_y
        set orient R0
    } else {
        set y $south_y
        set orient MX
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at %.3f %.3f %s" $name $x $y $orient]
}

# Check that the slice abstract closes M1 to M6 over its whole outline
# The top routes M2 to M7, so an open slice layer would let top wires cross the slice below M7.
foreach layer_name $slice_layers {
    set covered 0
    foreach obstruction [$slice_master_db getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne $layer_name} { continue }
        if {[$obstruction dx] >= [$slice_master_db getWidth] && [$obstruction dy] >= [$slice_master_db getHeight]} {
            set covered 1
        }
    }
    if {!$covered} { error "floorplan: $slice_master leaves $layer_name open over its outline" }
}
puts "floorplan: $slice_master obstructs [join $slice_layers {, }]"

# Name the registers of each fence
# A register votes for the unit fence that its name matches, even where a pin fence holds it.
proc first_match {name fences kinds} {
    foreach {fence kind boxes patterns} $fences {
        if {$kind ni $kinds} { continue }
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $fence }
        }
    }
    return ""
}
set owner {}
set side {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set name [$inst getName]
    set fence [first_match $name $fences {pins unit}]
    if {$fence ne ""} {
        dict set owner $name $fence
        dict set side $name [first_match $name $fences unit]
        continue
    }
    foreach pattern $free_units {
        if {[string match $pattern $name]} { dict set side $name free }
    }
}

# Let each unit fence take the logic that leads mostly to it
# A cell joins the fence that most of its neighbours on small nets belong to, pass by pass. Nets at a
# slice pin cast no vote, because the slice outputs feed both strips: the probe's merge of the slice
# ports took the selector's vote there and was placed in the east strip, 500 um from its register.
proc touches_block {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}
for {set pass 0} {$pass < $fence_passes} {incr pass} {
    set joined {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $side $name] || [[$inst getMaster] isBlock]} { continue }
        set votes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $fence_fanout} { continue }
            if {[touches_block $net]} { continue }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name ne $name && [dict exists $side $other_name] && [dict get $side $other_name] ne ""} {
                    dict incr votes [dict get $side $other_name]
                }
            }
        }
        if {![dict size $votes]} { continue }
        set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
        set winner [lindex $ranked 0]
        if {[dict size $votes] > 1 && [lindex $ranked 3] == [lindex $ranked 1]} { continue }
        lappend joined $name $winner
    }
    if {![llength $joined]} { break }
    foreach {name fence} $joined {
        dict set side $name $fence
        if {$fence ne "free"} { dict set owner $name $fence }
    }
    puts "floorplan: fence pass $pass placed [expr {[llength $joined] / 2}] cells"
}

# Make the fences
foreach {fence kind boxes patterns} $fences {
    set region [odb::dbRegion_create $block $fence]
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set group [odb::dbGroup_create $region $fence]
    set members 0
    set cell_area 0.0
    dict for {name owned} $owner {
        if {$owned ne $fence} { continue }
        set inst [$block findInst $name]
        $group addInst $inst
        incr members
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    if {$members == 0} { error "floorplan: fence $fence holds no instance" }
    puts [format "floorplan: fence %s holds %d instances, %.1f um2 in %.1f um2" $fence $members $cell_area $area]
}

# Place the clocks at the southwest corner
foreach {port x} $clock_pins {
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
}

# Place the other pins by interface and edge
foreach {region patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    set_io_pin_constraint -pin_names $names -region $region
    set_io_pin_constraint -pin_names $names -group -order
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
