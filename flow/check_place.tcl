# Placement gate

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set database $::env(DATABASE)
source flow/$level/settings.tcl
if {[info exists ::env(SDC)]} { set sdc_file $::env(SDC) }

# Read the placed design and its constraints
foreach lef $lef_files { read_lef $lef }
foreach lib $lib_files { read_liberty $lib }
read_db $database
read_sdc $sdc_file

set failures 0

# Check that every endpoint is constrained
if {[check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    puts "check: timing setup clean"
} else {
    puts "check: FAIL timing setup (unconstrained endpoints, unclocked registers or loops above)"
    incr failures
}

# Check that macros lie inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "check: FAIL macro [$inst getName] lies outside the core"
        incr failures
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        puts "check: FAIL macro [$inst getName] is off the manufacturing grid"
        incr failures
    }
    if {![$inst isFixed]} {
        puts "check: FAIL macro [$inst getName] is not fixed"
        incr failures
    }
}
foreach a $macros {
    foreach b $macros {
        if {[string compare [$a getName] [$b getName]] >= 0} { continue }
        set p [$a getBBox]
        set q [$b getBBox]
        if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
            puts "check: FAIL macros [$a getName] and [$b getName] overlap"
            incr failures
        }
    }
}
puts "check: [llength $macros] macros inspected"

# Check that every supply pin is on a supply net
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            if {$open_supply < 10} { puts "check: FAIL [$inst getName]/[[$iterm getMTerm] getName] has no supply net" }
            incr open_supply
        }
    }
}
if {$open_supply > 0} {
    puts "check: FAIL $open_supply supply pins unconnected"
    incr failures
} else {
    puts "check: every supply pin connected"
}

# Check that each supply net is one piece
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "check: FAIL power grid $net: $message"
        incr failures
    } else {
        puts "check: power grid $net connected"
    }
}

if {$failures > 0} {
    puts "check: $failures failures"
    exit 1
}
puts "check: placement gate passed"
