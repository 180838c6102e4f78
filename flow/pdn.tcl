# Power grid stage

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl

# Read the floorplan
foreach lef $lef_files { read_lef $lef }
foreach lib $lib_files { read_liberty $lib }
read_db $build/floorplan.odb

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid
# Rails run on M1 and M2 under every row, straps on M5 and M6, and the block's supply pins are the M6 straps.
# The M5 straps end at the core because the vertical pins lie on M5 at the die edge, where a strap would
# cross their slots.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the SRAMs
# Their supply pins are M4 bars across the whole macro, which the M5 straps above them pick up.
if {[info exists cb_master]} {
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $cb_master $cal_master] \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid sram -layers {M4 M5}
}

# Add the level's upper grid and hardened blocks
if {[file exists flow/$level/pdn.tcl]} { source flow/$level/pdn.tcl }

pdngen

# Save
write_db $build/pdn.odb
write_def $build/pdn.def
