# Top level register tap balance

# Read the slice's own insertion
set insertion_file [open $slice_insertion_file]
set slice_insertion [string trim [read $insertion_file]]
close $insertion_file
if {![string is double -strict $slice_insertion]} { error "balance: no insertion in $slice_insertion_file" }
puts [format "balance: slice insertion %.1f ps from %s" $slice_insertion $slice_insertion_file]

# Aim the top's registers at the slices' registers
# A slice register is clocked its own insertion delay after the slice clock pin.
set slice_times {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} { lappend slice_times [clock_arrival [$inst getName]/core_clk] }
}
set target [expr {[tcl::mathop::+ {*}$slice_times] / [llength $slice_times] + $slice_insertion}]
puts [format "balance: slice registers at %.1f ps" $target]

# Find the registers below a register tap, through the tree and its clock gates
proc tap_registers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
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

proc mean_arrival {pins} {
    set times [lmap pin $pins { clock_arrival $pin }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Find the roots of the register trees
# Every load of a clock port other than the trunk root is the root of a tree that the tree builder grew.
set roots {}
foreach clock_name {core_clk ctl_clk} {
    set net [[$block findBTerm $clock_name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clock_trunk_root"} { continue }
        lappend roots [list $clock_name [[$iterm getInst] getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
}

# Delay each root by a chain of delay cells until its registers reach the slices' registers
# Each new cell goes straight in front of the root, so the chain grows from the port.
foreach item $roots {
    lassign $item clock_name root root_pin
    set inst [$block findInst $root]
    set pins {}
    if {[$inst getMaster] ne "NULL" && ([[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]])} {
        set pins [list $root_pin]
    } else {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set pins [tap_registers [$iterm getNet]] }
        }
    }
    if {![llength $pins]} { continue }
    set mean [mean_arrival $pins]
    set step 0
    while {$target - $mean > $register_skew / 4.0 && $step < $root_delay_limit} {
        lassign [center_um [$inst getBBox]] x y
        set name ${clock_name}_root_delay_$step
        insert_buffer -buffer_cell $trunk_delay_buffer -load_pins [get_pins $root_pin] \
            -location [list [expr {$x + 0.5 * ($step + 1)}] $y] -buffer_name $name -net_name $name
        incr step
        estimate_parasitics -placement
        set mean [mean_arrival $pins]
    }
    puts [format "balance: %s tree at %s drives %d registers at %.1f ps after %d delay cells, aim %.1f ps" \
        $clock_name $root [llength $pins] $mean $step $target]

    # Aim the control clock at the core registers as built
    # In shift mode one scan clock drives both ports, and the port budgets follow its mean arrival.
    if {$clock_name eq "core_clk"} { set target $mean }
}
detailed_placement
