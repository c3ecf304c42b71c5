# Repair settings of the router's own for the functional ECO
# Its repair weighs each step's area against the period it gains and stops early where cells are few. The ECO
# adds a few hundred cells to a full top, so area counts for little and the new paths must close. Cells stay
# where the ECO put them, since the port and tap buffers must stand beside the released pins they load.
set_opt_config -area_per_period 30 -effort high
set eco_repair_options {-skip_cell_moves}
