# Rev B settings

# Constraints
set revb_sdc_file constraints/shuffle_txs.func_revb.sdc

# Descriptor pins
# The interface moves to the north edge above its output registers, found by name.
set revb_ports {desc_valid desc_ready desc_data[*]}
set revb_registers {u_selector.desc_data_q* u_selector.desc_valid_q*}

# Change limits
set revb_cell_limit 1500

# Repair
# The margins are rev A's ECO margins from the top's settings.
set revb_setup_margin $eco_setup_margin
set revb_hold_margin $eco_hold_margin
set revb_slew_margin $eco_slew_margin
