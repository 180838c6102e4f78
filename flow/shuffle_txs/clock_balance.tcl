# Top level register tap balance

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

# Find the register taps and their registers
# The clock of the control registers is balanced the same way from its own port.
set taps {}
foreach inst [$block getInsts] {
    if {[string match clock_registers_* [$inst getName]]} { lappend taps [$inst getName] }
}
foreach port [get_ports -quiet ctl_clk] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend taps [[$iterm getInst] getName] }
    }
}
set tap_pins {}
set latest $target
foreach tap $taps {
    set inst [$block findInst $tap]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set pins [tap_registers [$iterm getNet]] }
    }
    if {![llength $pins]} { continue }
    dict set tap_pins $tap $pins
    set latest [expr {max($latest, [mean_arrival $pins])}]
}

# Delay a tap by delay cells in front of its input until its sinks reach the aim
# Each new cell goes straight in front of the tap, so the cells form a chain from the trunk.
proc delay_tap {tap pins aim tolerance} {
    global trunk_delay_buffer
    set inst [[ord::get_db_block] findInst $tap]
    set input_pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input_pin "$tap/[[$iterm getMTerm] getName]" }
    }
    set mean [mean_arrival $pins]
    set step 0
    while {$aim - $mean > $tolerance && $step < 40} {
        lassign [center_um [$inst getBBox]] x y
        insert_buffer -buffer_cell $trunk_delay_buffer -load_pins [get_pins $input_pin] \
            -location [list $x [expr {$y + 0.3 * ($step + 1)}]] -buffer_name ${tap}_delay -net_name ${tap}_delay
        incr step
        estimate_parasitics -placement
        set mean [mean_arrival $pins]
    }
    return [list $mean $step]
}

# Delay the slices where the top's own trees are longer than the slice's insertion
if {$latest - $target > $register_skew / 2.0} {
    foreach inst [$block getInsts] {
        if {![regexp {^clock_tap_\d+$} [$inst getName]]} { continue }
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach sink [[$iterm getNet] getITerms] {
                    if {![$sink isOutputSignal]} { lappend pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]" }
                }
            }
        }
        lassign [delay_tap [$inst getName] $pins [expr {$latest - $slice_insertion}] [expr {$slice_pin_skew / 4.0}]] mean step
        puts [format "balance: %s clocks its slices at %.1f ps after %d delay cells" [$inst getName] $mean $step]
    }
    set target $latest
}

# Delay each register tap to the slices' registers
foreach tap [dict keys $tap_pins] {
    set pins [dict get $tap_pins $tap]
    lassign [delay_tap $tap $pins $target [expr {$register_skew / 2.0}]] mean step
    puts [format "balance: %s drives %d registers at %.1f ps after %d delay cells, aim %.1f ps" $tap [llength $pins] $mean $step $target]
}
detailed_placement
