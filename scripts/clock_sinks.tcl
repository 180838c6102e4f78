# Clock sink arrivals of the top

set sinks_file $::env(SINKS)
file mkdir [file dirname $sinks_file]

proc need {path} {
    if {![file readable $path]} {
        puts "sinks: FAIL cannot read $path"
        exit 1
    }
    return $path
}

# Read the routed top at the slow corner with its extracted wires
source flow/shuffle_txs/settings.tcl
foreach lib [dict get $corner_libs slow] { read_liberty [need $lib] }
foreach lef $lef_files { read_lef [need $lef] }
read_db [need $::env(DATABASE)]
set ::clock_tree_built 1
read_sdc [need $::env(SDC)]
set_propagated_clock [all_clocks]
read_spef [need $::env(PARASITICS)]
puts "sinks: $::env(DATABASE) with $::env(PARASITICS), slow corner"

# List the register clock pins and the slice clock pins
# A slice clock pin has the name of a clock port of the top.
set pins {}
foreach pin [all_registers -clock_pins] { dict set pins [get_full_name $pin] $pin }
foreach slice [get_cells -filter "ref_name == $slice_master" *] {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set pin [get_pins -quiet [get_full_name $slice]/[get_full_name $source]]
            if {[llength $pin]} { dict set pins [get_full_name $pin] $pin }
        }
    }
}

# Write each sink's late and early arrival
set output [open $sinks_file w]
puts $output "pin\tlate_ps\tearly_ps"
set count 0
set slices 0
dict for {name pin} $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        puts "sinks: FAIL no clock arrival at $name"
        exit 1
    }
    puts $output [format "%s\t%.3f\t%.3f" $name $late $early]
    incr count
    if {[string match u_slice_* $name]} { incr slices }
}
close $output
puts "sinks: $count clock sinks ($slices slice clock pins) written to $sinks_file"
if {$slices == 0} {
    puts "sinks: FAIL no slice clock pin found"
    exit 1
}
