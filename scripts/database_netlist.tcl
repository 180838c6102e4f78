# Netlist and wire estimate of a database

source flow/$::env(LEVEL)/settings.tcl
set work $::env(WORK)
file mkdir $work

# Read the database at the slow corner
foreach lib [dict get $corner_libs slow] { read_liberty $lib }
foreach lef $lef_files { read_lef $lef }
if {![file readable $::env(DATABASE)]} {
    puts "netlist: FAIL cannot read $::env(DATABASE)"
    exit 1
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# Write the netlist and the placement estimate of every wire
write_verilog $work/$design.v
estimate_parasitics -placement -spef_file $work/$design.spef
foreach path [list $work/$design.v $work/$design.spef] {
    if {![file exists $path] || [file size $path] == 0} {
        puts "netlist: FAIL nothing written to $path"
        exit 1
    }
}
puts "netlist: $design from $::env(DATABASE), wires estimated from the placement"
