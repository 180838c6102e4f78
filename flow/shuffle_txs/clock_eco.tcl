# Top level register tap balance on the routed wires

proc routed_arrival {pin_name} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin_name]
    foreach clock [all_clocks] {
        set head "([get_name $clock] ^) r "
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            return [expr {($early + $late) / 2}]
        }
    }
    error "eco: no clock arrival at $pin_name"
}

# Find the slices' registers on the extracted trunk
# The tree stage balanced on placement estimates, which read the trunk in the crowded channel about
# 100 ps early in run r12, so the top's registers are aimed again here.
set slice_times {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        set time [routed_arrival [$inst getName]/core_clk]
        lappend slice_times $time
        puts [format "eco: %s clock pin at %.1f ps" [$inst getName] $time]
    }
}
set target [expr {[tcl::mathop::+ {*}$slice_times] / [llength $slice_times] + $slice_insertion}]
puts [format "eco: slice registers at %.1f ps" $target]

# Find the registers behind a clock gate
proc gate_registers {gate} {
    set found {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    return $found
}

proc late_arrival {pin_name} {
    get_property [get_pins $pin_name] arrival_max_rise
}

# Find the spread of the ungated registers
set gated {}
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set registers [gate_registers $inst]
    lappend gates [list $inst $registers]
    foreach pin $registers { dict set gated [get_full_name [get_pins $pin]] 1 }
}
set free_times {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set time [get_property $pin arrival_max_rise]
    if {[dict exists $gated $name] || $time eq "" || [string match "u_slice_*" $name]} { continue }
    lappend free_times $time
}
set free_earliest [tcl::mathfunc::min {*}$free_times]
set free_latest [tcl::mathfunc::max {*}$free_times]
puts [format "eco: ungated registers from %.1f to %.1f ps" $free_earliest $free_latest]

# Feed late clock gates from the input of their leaf buffer
# The tree stage balanced each gate and its tail on placement estimates. An entry of the distributor
# has one gate for 94 flops spread over 300 um of the strip, and extraction read its two levels of
# tail wire up to 45 ps later than the estimate (g_entry[34] at 600.7 ps in run r19a). A gate whose
# latest register is more than a quarter of the register skew after every ungated register moves one
# level up the tree, unless its earliest register would then lead the ungated ones by more than that.
# The moves are chosen on the routed timing before any is made, latest first, and each upper net takes
# one gate at most: in run r19b every late gate moved, as timed after the moves before it, and the
# upper nets' new loads pushed the latest register to 657.0 ps.
set candidates {}
foreach item $gates {
    lassign $item gate registers
    if {![llength $registers]} { continue }
    set leaf_net [[$gate findITerm CLK] getNet]
    set leaf_buffer ""
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
    }
    if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} { continue }
    set times [lmap pin $registers { late_arrival $pin }]
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    set gain [expr {[late_arrival [$gate getName]/CLK] - [late_arrival [$leaf_buffer getName]/A]}]
    if {$latest <= $free_latest + $register_skew / 4.0} { continue }
    if {$earliest - $gain < $free_earliest - $register_skew / 4.0} { continue }
    lappend candidates [list $gate $leaf_buffer $latest $earliest $gain]
}
set upper_nets {}
set moved 0
foreach item [lsort -real -decreasing -index 2 $candidates] {
    lassign $item gate leaf_buffer latest earliest gain
    set upper_net [[$leaf_buffer findITerm A] getNet]
    if {[dict exists $upper_nets [$upper_net getName]]} { continue }
    dict set upper_nets [$upper_net getName] 1
    set leaf_net [[$gate findITerm CLK] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $upper_net
    dict set clock_nets [$upper_net getName] 1
    if {[llength [$leaf_net getITerms]] <= 1} {
        odb::dbInst_destroy $leaf_buffer
        odb::dbNet_destroy $leaf_net
    } else {
        dict set clock_nets [$leaf_net getName] 1
    }
    incr moved
    puts [format "eco: %s up one level, registers %.1f to %.1f ps before, %.1f ps earlier" [$gate getName] $earliest $latest $gain]
}
puts "eco: $moved of [llength $candidates] late clock gates moved up one level"

# Delay each register tree at its root until it reaches the aim
# The control clock is aimed at the core registers as they come out, as in the tree stage. The new
# cells and nets keep no extracted wires, which is close for cells placed beside the root.
set dbu [$block getDbUnitsPerMicron]
set clock_nets {}
foreach clock_name {core_clk ctl_clk} {
    set root [get_pins clkbuf_0_$clock_name/A]
    set mean [mean_clock_arrival $clock_name slow]
    set step 0
    while {$target - $mean > $register_skew / 4.0 && $step < $root_delay_limit} {
        set root_inst [$block findInst clkbuf_0_$clock_name]
        set driver [[[$root_inst findITerm A] getNet] getName]
        lassign [$root_inst getLocation] x y
        set name ${clock_name}_eco_delay_$step
        insert_buffer -buffer_cell $trunk_delay_buffer -load_pins $root \
            -location [list [expr {double($x) / $dbu - 0.6 * ($step + 1)}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
        dict set clock_nets $driver 1
        dict set clock_nets [[[$root_inst findITerm A] getNet] getName] 1
        incr step
        set mean [mean_clock_arrival $clock_name slow]
    }
    if {$mean - $target > $register_skew / 4.0} {
        puts [format "eco: %s registers %.1f ps after the aim, which a delay cell cannot mend" $clock_name [expr {$mean - $target}]]
    }
    puts [format "eco: %s registers at %.1f ps after %d delay cells, aim %.1f ps" $clock_name $mean $step $target]
    if {$clock_name eq "core_clk"} { set target $mean }
}
