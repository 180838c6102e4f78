# Top level strip report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bound the slice array
set array_x0 1e9
set array_y0 1e9
set array_x1 0
set array_y1 0
set south_top 0
set north_bottom 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} { continue }
    set box [$inst getBBox]
    set array_x0 [expr {min($array_x0, [$box xMin] / double($dbu))}]
    set array_y0 [expr {min($array_y0, [$box yMin] / double($dbu))}]
    set array_x1 [expr {max($array_x1, [$box xMax] / double($dbu))}]
    set array_y1 [expr {max($array_y1, [$box yMax] / double($dbu))}]
    if {[$inst getOrient] eq "MX"} {
        set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
    }
}

# Name the zone of a point
proc zone_of {x y} {
    upvar array_x0 x0 array_y0 y0 array_x1 x1 array_y1 y1 south_top south_top north_bottom north_bottom
    if {$x < $x0} { return west }
    if {$x > $x1} { return east }
    if {$y < $y0} { return south }
    if {$y > $y1} { return north }
    if {$y > $south_top && $y < $north_bottom} { return channel }
    return columns
}
set zones {west east north south channel columns}

# Measure the rows of each zone
# Rows are cut at the slice halos, so the row area is what cells can use.
foreach zone $zones {
    dict set row_area $zone 0.0
    dict set cell_area $zone 0.0
    dict set cell_count $zone 0
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set height [expr {[$box dy] / double($dbu)}]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set edges [lsort -real -unique [list $x0 $x1 $array_x0 $array_x1]]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        if {$left < $x0 || $right > $x1 || $right <= $left} { continue }
        set zone [zone_of [expr {($left + $right) / 2}] $y]
        dict set row_area $zone [expr {[dict get $row_area $zone] + ($right - $left) * $height}]
    }
}

# Count the cells of each zone and the registers of each unit
set unit_zones {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} { continue }
    set box [$inst getBBox]
    set zone [zone_of [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict set cell_area $zone [expr {[dict get $cell_area $zone] + $area}]
    dict incr cell_count $zone
    if {[$master isSequential] && [regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit]} {
        dict incr unit_zones "$unit $zone"
    }
}
set total_area 0.0
set total_rows 0.0
foreach zone $zones {
    set rows [dict get $row_area $zone]
    set area [dict get $cell_area $zone]
    set total_area [expr {$total_area + $area}]
    set total_rows [expr {$total_rows + $rows}]
    puts [format "place: zone %-8s %6d cells %9.1f um2 of %9.1f um2 rows, %5.1f%%" $zone [dict get $cell_count $zone] \
        $area $rows [expr {$rows > 0 ? 100.0 * $area / $rows : 0.0}]]
}
puts [format "place: all zones %.1f um2 of %.1f um2 rows, %.1f%%" $total_area $total_rows [expr {100.0 * $total_area / $total_rows}]]
foreach key [lsort [dict keys $unit_zones]] {
    puts "place: registers of [lindex $key 0] in [lindex $key 1]: [dict get $unit_zones $key]"
}

# Check the fences
foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    set outside 0
    set members 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            incr members
            set box [$inst getBBox]
            set inside 0
            foreach boundary $boxes {
                if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
                    [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} { set inside 1 }
            }
            if {!$inside} { incr outside }
        }
    }
    puts "place: fence [$region getName] holds $members instances, $outside outside it"
}
