# Scan order by clock leaf

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}
proc input_pin {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return $iterm } }
    return NULL
}
proc output_pin {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}
proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Find the scan input that a net reaches through buffers and inverters
# Repair puts buffers and inverter pairs on the scan wires. Each chain was stitched from QN to SI
# directly, so a new stitch can skip them and leave them to repair again.
proc next_scan_pin {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
            if {[is_repeater $inst]} {
                set out [[output_pin $inst] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            }
        }
    }
    return NULL
}

# Find the hardened block's scan input that a net reaches through buffers and inverters
proc block_scan_pin {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} { return $iterm }
            if {[is_repeater $inst]} {
                set out [[output_pin $inst] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            }
        }
    }
    return NULL
}

# Remove repeaters left with no load, and their nets
proc drop_idle_repeaters {block name} {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || ![is_repeater $inst]} { return }
        set upstream [[input_pin $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# Order a set of flops by nearest neighbour from a point
proc nearest_path {flops start} {
    set left {}
    foreach flop $flops { lappend left [list $flop [center_of $flop]] }
    set path {}
    set here $start
    while {[llength $left]} {
        set best 0
        set best_distance [distance $here [lindex $left 0 1]]
        for {set index 1} {$index < [llength $left]} {incr index} {
            set candidate [distance $here [lindex $left $index 1]]
            if {$candidate < $best_distance} {
                set best $index
                set best_distance $candidate
            }
        }
        lassign [lindex $left $best] flop here
        lappend path $flop
        set left [lreplace $left $best $best]
    }
    return $path
}
proc chain_length {flops start} {
    set total 0
    set here $start
    foreach flop $flops {
        set next [center_of $flop]
        set total [expr {$total + [distance $here $next]}]
        set here $next
    }
    return $total
}

# Stitch each chain again leaf by leaf
# A chain keeps its flops and its ports. Flops on one leaf net are clocked within a few ps of each
# other, so a shift between them needs no hold cell, and only the step from one leaf to the next can.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    # Trace the chain from its scan input
    # At the top a slice's chain comes first, and the level's own part starts at that slice's scan output.
    set in_term [$block findBTerm "$scan_in_port\[$chain\]"]
    set start_net [$in_term getNet]
    set block_input [block_scan_pin $start_net]
    if {$block_input ne "NULL"} {
        set pin_name [string map {scan_in scan_out} [[$block_input getMTerm] getName]]
        set start_net [[[$block_input getInst] findITerm $pin_name] getNet]
    }
    set head [next_scan_pin $start_net]
    set head_net [$head getNet]
    set flops {}
    set pin $head
    while {$pin ne "NULL"} {
        set flop [$pin getInst]
        lappend flops $flop
        set pin [next_scan_pin [[$flop findITerm QN] getNet]]
    }

    # Find the pin that takes the last flop's output toward the scan output port
    # Only repeaters that serve the port alone are passed, since one that also feeds logic must stay.
    set tail [$block findBTerm "$scan_out_port\[$chain\]"]
    set net [$tail getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} { break }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} { break }
        set tail [input_pin [$driver getInst]]
        set net [$tail getNet]
    }
    set driver [driver_of $net]
    while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
        set driver [driver_of [[input_pin [$driver getInst]] getNet]]
    }
    if {$driver eq "NULL" || [$driver getInst] ne [lindex $flops end]} {
        error "scan: chain $chain does not end at its scan output"
    }

    # Group the flops by the net on their clock pin
    set leaves [dict create]
    foreach flop $flops { dict lappend leaves [[$flop findITerm CLK] getNet] $flop }

    # Order the leaves as a serpentine of stripes, each leaf at the mean place of its flops
    set places {}
    dict for {leaf members} $leaves {
        set sum_x 0
        set sum_y 0
        foreach flop $members {
            lassign [center_of $flop] x y
            incr sum_x $x
            incr sum_y $y
        }
        lappend places [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    set places [lsort -integer -index 1 $places]
    set per_stripe [expr {int(ceil([llength $places] / double($scan_stripes)))}]
    set leaf_order {}
    for {set stripe 0} {$stripe < $scan_stripes} {incr stripe} {
        set part [lsort -integer -index 2 [lrange $places [expr {$stripe * $per_stripe}] [expr {($stripe + 1) * $per_stripe - 1}]]]
        if {$stripe % 2} { set part [lreverse $part] }
        lappend leaf_order {*}[lmap item $part { lindex $item 0 }]
    }

    # Walk each leaf from the flop nearest the previous one
    set start [center_of [$head getInst]]
    set before [chain_length $flops $start]
    set path {}
    set here $start
    foreach leaf $leaf_order {
        set part [nearest_path [dict get $leaves $leaf] $here]
        lappend path {*}$part
        set here [center_of [lindex $part end]]
    }

    # Stitch the chain again
    set old_nets {}
    foreach flop $flops {
        set si [$flop findITerm SI]
        lappend old_nets [[$si getNet] getName]
        $si disconnect
    }
    set net $head_net
    foreach flop $path {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
    set old_tail_net [[$tail getNet] getName]
    $tail disconnect
    $tail connect $net
    foreach name [lsort -unique [concat $old_nets [list $old_tail_net]]] { drop_idle_repeaters $block $name }
    puts [format "scan: chain %d of %d flops restitched over %d leaves, %.0f um of scan wire, %.0f um before" \
        $chain [llength $path] [llength $leaf_order] [expr {[chain_length $path $start] / double($dbu)}] [expr {$before / double($dbu)}]]
}
