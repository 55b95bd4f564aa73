# Router options and checks of laypnr's own for the timing ECO rounds

# Repairs keep the logic, the registers and the clock tree. Without -skip_cell_moves the setup repair also
# moves cells along late paths and changes the clock tree a little where a miss is under 4% of the period.
set_opt_config -keep_logic 1 -copy_registers off
set eco_setup_options {-skip_cell_moves -skip_remap}
set eco_hold_options {-hold_missed_only}

# A last round may move cells along late paths, still without touching the tree.
set eco_setup_move_options {-skip_remap}

# Opens and dangling wires after the round's route
proc eco_check_wiring {} { check_wiring }
