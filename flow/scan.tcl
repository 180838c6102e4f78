# Scan stage

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl

# Read the grid
foreach lef $lef_files { read_lef $lef }
foreach lib $lib_files { read_liberty $lib }
read_db $build/pdn.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $enable_net
}

# Swap every flop for its scan twin
# A flop master without a twin stops the run, because it would leave a register off the chains.
# The twin has two more pins, which swapMaster refuses, so a new instance takes the old one's name, nets and fence.
proc replace_flop {block inst twin enable_net} {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set group [$inst getGroup]
    $inst rename "${name}.plain"
    set flop [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} { $group addInst $flop }
    foreach {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    return $flop
}
set twins [dict create]
foreach {plain twin} $scan_twins { dict set twins $plain [$db findMaster $twin] }
set scan_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $twins $name]} {
        lappend scan_flops [replace_flop $block $inst [dict get $twins $name] $enable_net]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
        error "scan: $name ([$inst getName]) has no scan twin"
    }
}
global_connect
puts "scan: swapped [llength $scan_flops] flops"

# Place roughly to learn where the flops lie
global_placement -density $place_density -random_seed $place_seed

# Split the flops west and east into equal chains
proc center {inst axis} {
    set box [$inst getBBox]
    if {$axis eq "x"} { return [expr {([$box xMin] + [$box xMax]) / 2}] }
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set ordered [lsort -integer -index 1 [lmap inst $scan_flops { list $inst [center $inst x] [center $inst y] }]]
set count [llength $ordered]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    lappend chains [lrange $ordered $first $last]
}

# Order each chain as a serpentine of stripes
# An even number of stripes makes every chain start and end at the inner edge, where its ports are.
set stitched {}
foreach members $chains {
    set per_stripe [expr {int(ceil([llength $members] / double($scan_stripes)))}]
    set path {}
    for {set stripe 0} {$stripe < $scan_stripes} {incr stripe} {
        set part [lrange $members [expr {$stripe * $per_stripe}] [expr {($stripe + 1) * $per_stripe - 1}]]
        set part [lsort -integer -index 2 $part]
        if {$stripe % 2} { set part [lreverse $part] }
        lappend path {*}[lmap item $part { lindex $item 0 }]
    }
    lappend stitched $path
}

# Remove the tied driver of a scan output
proc drop_unloaded_drivers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? [$pin getNet] : "NULL"} }]
        $iterm disconnect
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
                odb::dbNet_destroy $input
            }
        }
    }
}
proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

# Stitch the chains
# Where a hardened block's chain sits on a port pair, the block comes first and keeps the scan input
# port, as in the RTL, and the level's own flops follow its scan output to the scan output port.
set chain 0
foreach path $stitched {
    set out_term [$block findBTerm "$scan_out_port\[$chain\]"]
    set out_net [$out_term getNet]
    set block_output ""
    if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set block_output $iterm }
        }
    }
    if {$block_output ne ""} {
        # Move the block's output to a net of its own, since a net that keeps the port's name
        # would read as a second driver of the port in the written netlist.
        set net [odb::dbNet_create $block "scan_chain_${chain}_block_out"]
        $block_output disconnect
        $block_output connect $net
        $out_term disconnect
        if {[llength [$out_net getITerms]] == 0} { odb::dbNet_destroy $out_net }
    } else {
        set in_term [$block findBTerm "$scan_in_port\[$chain\]"]
        set net [$in_term getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
            $in_term connect $net
        }
        if {$out_net ne "NULL"} {
            $out_term disconnect
            drop_unloaded_drivers $out_net
            if {[llength [$out_net getITerms]] == 0} { odb::dbNet_destroy $out_net }
        }
    }
    foreach flop $path {
        [$flop findITerm SI] connect $net
        set net [output_net $block $flop]
    }
    $out_term connect $net
    if {$block_output ne ""} {
        puts "scan: chain $chain has [llength $path] flops after [[$block_output getInst] getName]"
    } else {
        puts "scan: chain $chain has [llength $path] flops"
    }
    incr chain
}
set lengths [lmap path $stitched { llength $path }]
set spread [expr {([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / double([tcl::mathfunc::max {*}$lengths])}]
if {$spread > $scan_balance} { error "scan: chains differ by [format %.1f [expr {100 * $spread}]]%" }

# Save
write_db $build/scan.odb
write_def $build/scan.def
