# Top level upper grid

# Give M8 and M9 a resistance
foreach {layer values} $upper_layer_rc {
    lassign $values resistance capacitance
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# Add the M7, M8 and M9 straps over the whole block
add_pdn_stripe -grid core -layer M7 {*}$strap_m7 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 {*}$strap_m8 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 {*}$strap_m9 -extend_to_boundary
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Drop from M7 to the slices' M6 pins
# The slices bring their own grid, so their grid here holds vias only.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
