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

# Read the slice's own insertion
set insertion_file [open $slice_insertion_file]
set slice_insertion [string trim [read $insertion_file]]
close $insertion_file
if {![string is double -strict $slice_insertion]} { error "eco: no insertion in $slice_insertion_file" }
puts [format "eco: slice insertion %.1f ps from %s" $slice_insertion $slice_insertion_file]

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
