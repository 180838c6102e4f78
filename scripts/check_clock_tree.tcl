# Clock tree and flat timing check

set scope [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : "flat"}]
set scene [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set work $::env(WORK)
file mkdir $work
set insertion_limit 595.0
set skew_limit 100.0
# A limit given in the environment may only be tighter, so that a failing run can be shown.
foreach {name variable} {INSERTION_LIMIT insertion_limit SKEW_LIMIT skew_limit} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set $variable [expr {min([set $variable], double($::env($name)))}]
    }
}
# The specification budgets 310 ps to a slice clock pin and 230 ps inside the slice, and sums them with
# the 5% late derate, so a late arrival at the pin is held to 310 ps derated.
set slice_pin_limit [expr {310.0 * 1.05}]
set failures 0
set left_out {}

proc fail {message} {
    puts "clock: FAIL $message"
    incr ::failures
}

proc need {path} {
    if {![file readable $path]} {
        puts "clock: FAIL cannot read $path"
        exit 1
    }
    return $path
}

# Read the libraries of the corner
source flow/txs_slice/settings.tcl
if {![dict exists $corner_libs $scene]} {
    puts "clock: FAIL no libraries for corner $scene"
    exit 1
}
foreach lib [dict get $corner_libs $scene] { read_liberty [need $lib] }
foreach lef $lef_files { read_lef [need $lef] }
puts "clock: $scope timing at the $scene corner"

# Read the design
if {$scope eq "flat"} {
    # Link both levels flat, then lay each level's parasitics over its own part.
    read_verilog [need $::env(SLICE_NETLIST)]
    read_verilog [need $::env(TOP_NETLIST)]
    link_design -hier shuffle_txs
    set ::clock_tree_built 1
    read_sdc [need constraints/shuffle_txs.func.sdc]
    set_propagated_clock [all_clocks]
    # Sign-off names its extraction after the corner's library: SS, FF and TT. The flow writes one
    # extraction a level, which every corner reads (TOP_SPEF and SLICE_SPEF).
    set spef_name [dict get {slow SS.spef fast FF.spef typical TT.spef} $scene]
    if {[info exists ::env(TOP_SPEF)]} {
        set top_spef $::env(TOP_SPEF)
    } else {
        set top_spef [file join $::env(TOP_PARASITICS) $spef_name]
    }
    if {[info exists ::env(SLICE_SPEF)]} {
        set slice_spef $::env(SLICE_SPEF)
    } else {
        set slice_spef [file join $::env(SLICE_PARASITICS) $spef_name]
    }
    read_spef [need $top_spef]
    set slices [lsort [lsearch -all -inline -regexp [lmap cell [get_cells u_slice_*] { get_full_name $cell }] {^u_slice_\d+$}]]
    foreach slice $slices {
        read_spef -path $slice [need $slice_spef]
    }
    if {[info exists ::env(TOP_ESTIMATED)]} {
        lappend left_out "extracted parasitics of the top (its wires estimated from the placement)"
    }
    puts "clock: top and [llength $slices] slices linked, parasitics read for each"
    if {[llength $slices] == 0} { fail "no slice instances u_slice_* in the top" }
} elseif {$scope eq "slice"} {
    read_db [need $::env(DATABASE)]
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm core_clk] getNet]
    set direct 0
    foreach iterm [$clock_net getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} { incr direct }
    }
    set built [expr {$direct < 100}]
    if {$built} { set ::clock_tree_built 1 }
    read_sdc [need constraints/txs_slice.func.sdc]
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    lappend left_out "the top level and its clock trunk" "the slice clock pin arrivals" "extracted parasitics (wires estimated from the placement)"
    if {$built} {
        set_propagated_clock [all_clocks]
        puts "clock: slice database $::env(DATABASE) with a clock tree"
    } else {
        lappend left_out "the clock tree (the database has none: clocks are ideal, hold is not judged)"
        puts "clock: slice database $::env(DATABASE) without a clock tree ($direct registers on the port net)"
    }
} else {
    puts "clock: FAIL unknown SCOPE $scope"
    exit 1
}

# Collect the register clock arrivals
set tree [expr {$scope eq "flat" || $built}]
if {$tree && $scene eq "slow"} {
    set latest -1e9
    set earliest 1e9
    set earliest_early 1e9
    set counts [dict create]
    foreach pin [all_registers -clock_pins] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} {
            fail "no clock arrival at [get_full_name $pin]"
            continue
        }
        set name [get_full_name $pin]
        set level [expr {[regexp {^(u_slice_\d+)/} $name -> slice] ? $slice : ($scope eq "flat" ? "top" : "slice")}]
        set kind [expr {[string match "fakeram*" [get_property [get_cells -of_objects $pin] ref_name]] ? "SRAM" : "flop"}]
        dict incr counts "$level $kind"
        if {$late > $latest} { set latest $late; set latest_pin $name }
        if {$late < $earliest} { set earliest $late; set earliest_pin $name }
        if {$early < $earliest_early} { set earliest_early $early }
    }
    foreach key [lsort [dict keys $counts]] {
        puts "clock: [dict get $counts $key] $key clock pins"
    }

    # Judge insertion and skew
    # Skew is the spread of the late arrivals, so that the 5% derate is not counted as skew.
    set skew [expr {$latest - $earliest}]
    puts [format "clock: latest arrival %.1f ps at %s, against %.0f ps" $latest $latest_pin $insertion_limit]
    puts [format "clock: earliest arrival %.1f ps at %s" $earliest $earliest_pin]
    puts [format "clock: skew %.1f ps against %.0f ps; earliest early-derated arrival %.1f ps" $skew $skew_limit $earliest_early]
    if {$latest > $insertion_limit} { fail [format "insertion delay %.1f ps over %.0f ps" $latest $insertion_limit] }
    if {$skew > $skew_limit} { fail [format "skew %.1f ps over %.0f ps" $skew $skew_limit] }

    # Judge each slice clock pin by the first cells inside it
    if {$scope eq "flat"} {
        foreach slice $slices {
            set arrival -1e9
            foreach pin [get_pins -of_objects [get_nets $slice/core_clk]] {
                if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} { continue }
                set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
            }
            if {$arrival < 0} { fail "no cell on the clock net inside $slice" }
            puts [format "clock: %s clock pin %.1f ps against %.0f ps" $slice $arrival $slice_pin_limit]
            if {$arrival > $slice_pin_limit} { fail [format "%s clock pin at %.1f ps, over %.0f ps" $slice $arrival $slice_pin_limit] }
        }
    }
} elseif {$tree} {
    puts "clock: insertion and skew are judged at the slow corner only"
}

# Report flat setup and hold
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $work/setup_$scene.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $work/hold_$scene.rpt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "clock: %s setup %.1f ps, TNS %.1f ps" $scene $setup [sta::total_negative_slack -max]]
puts [format "clock: %s hold %.1f ps, TNS %.1f ps" $scene $hold [sta::total_negative_slack -min]]
if {$setup < 0} { fail [format "setup misses by %.1f ps at the %s corner" [expr {-$setup}] $scene] }
if {$tree && $hold < 0} { fail [format "hold misses by %.1f ps at the %s corner" [expr {-$hold}] $scene] }

# Report the paths from the core reset pin by edge
# Only the fall through the internal resets has two cycles, so the rise and the other falls show here.
if {$scope eq "flat"} {
    foreach {edge from} {rise -rise_from fall -fall_from} {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths $from [get_ports core_rst_n] -path_delay $delay -group_path_count 1]
            if {![llength $paths]} {
                fail "no $check path from the $edge of core_rst_n"
                continue
            }
            set path [lindex $paths 0]
            puts [format "clock: %s core_rst_n %s %s %.1f ps at %s" $scene $edge $check \
                [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
        report_checks $from [get_ports core_rst_n] -path_delay max -group_path_count 5 -format full_clock_expanded \
            > $work/reset_${edge}_setup_$scene.rpt
    }
}

# Close
foreach item $left_out { puts "clock: left out: $item" }
if {$failures > 0} {
    puts "clock: $failures failures"
    exit 1
}
puts [expr {[llength $left_out] ? "clock: pass on what was read, not a sign-off" : "clock: pass"}]
