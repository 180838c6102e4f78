# Port slack of a block's timing model

set work $::env(WORK)
set corner $::env(CORNER)

proc need {path} {
    if {![file readable $path]} {
        puts "model: FAIL cannot read $path"
        exit 1
    }
    return $path
}

# Read the kit's cells of the corner and the model
source flow/shuffle_txs/settings.tcl
foreach lib [dict get $corner_libs $corner] {
    if {![string match *$slice_master* $lib]} { read_liberty [need $lib] }
}
read_liberty [need $::env(MODEL)]
read_verilog [need $work/wrapper.v]
link_design ${design}_wrapper
read_sdc [need $work/$corner.sdc]
set_propagated_clock [all_clocks]
puts "model: $::env(MODEL) in a wrapper at the $corner corner"

# Write each port's slack
set output [open $work/$corner.tsv w]
puts $output "port\tslack_max\tslack_min"
set input [open [need $work/ports.txt]]
foreach name [split [string trim [read $input]] "\n"] {
    set port [get_ports $name]
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    puts $output "$name\t$late\t$early"
    puts "model: $name setup $late, hold $early"
}
close $input
close $output
