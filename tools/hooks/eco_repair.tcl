# ECO repair limits for the router

# Keep setup repair from moving cells that it did not add
lappend setup_options -skip_cell_moves

# Pad only the ends that miss the hold margin, and move no cell for hold
# Without this the router pads every end near the margin for coupling (RSZ-9495), 867 cells in rev B.
lappend hold_options -hold_missed_only -skip_cell_moves
