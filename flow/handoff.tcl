# Hand-off views of the top

set out $::env(OUT_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS)
source flow/shuffle_txs/settings.tcl
file mkdir $out

# Read the routed design at one corner
# Each corner has a session of its own, because with several loaded every view gets the slow clock-to-output.
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
foreach lef $lef_files { read_lef $lef }
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Drop the port drivers from the mode's constraints
# A driving cell on the clock port would be counted into every arc of the model, and the chip sets its own.
file mkdir $out/work
set input [open $::env(SDC)]
set output [open $out/work/$design.$mode.sdc w]
set drivers {}
foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        lappend drivers $line
    } else {
        puts $output $line
    }
}
close $input
close $output
set ::clock_tree_built 1
read_sdc $out/work/$design.$mode.sdc

# Extract the wires with the platform's via resistance, as the ECOs do
source $platform_dir/setRC.tcl
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $rc_file
set spef $out/$design.$corner.spef
if {"spef" in $views} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef
puts [format "handoff: %s %s setup %.1f ps, hold %.1f ps" $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the timing model
if {"lib" in $views} {
    write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
    puts "handoff: wrote $out/${design}_$corner.lib"
}

# Write the mode's constraints as the timer holds them, port drivers included
if {"sdc" in $views} {
    foreach line $drivers { eval $line }
    write_sdc $out/$design.$mode.sdc
    puts "handoff: wrote $out/$design.$mode.sdc"
}

# Write the netlist without fill
if {"netlist" in $views} {
    write_verilog -remove_cells $fill_cells $out/$design.v
    puts "handoff: wrote $out/$design.v"
}

# Write the abstract
# The supply straps above the signal layers become supply pins, so the chip can join them on M8
# or M9, and only the signal layers (through M7) are closed over the die.
if {"lef" in $views} {
    set supply_layers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} { continue }
        set bterm [$block findBTerm [$net getName]]
        if {$bterm eq "NULL"} { error "handoff: supply net [$net getName] has no pin" }
        set boxes {}
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict set boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
            }
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} { continue }
                set layer [$wire getTechLayer]
                if {[$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]} { continue }
                dict set supply_layers [$layer getName] 1
                if {[dict exists $boxes [list [$layer getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]} { continue }
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
                $pin setPlacementStatus FIRM
            }
        }
    }
    set lef_file $out/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef_file
    set input [open $lef_file]
    set lines [split [read $input] "\n"]
    close $input
    set kept {}
    set obstruction 0
    set open_layer 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set obstruction 1 }
        if {$obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
            set open_layer [dict exists $supply_layers $layer_name]
        }
        if {$obstruction && [regexp {^\s*END\s*$} $line]} { set obstruction 0; set open_layer 0 }
        if {!$open_layer} { lappend kept $line }
    }
    set output [open $lef_file w]
    puts -nonewline $output [join $kept "\n"]
    close $output
    puts "handoff: wrote $lef_file, supply pins on [join [dict keys $supply_layers] {, }] left open"
}
