# PUCCH detector revision B, functional mode

# Take revision A's functional constraints, read from the project's root
source constraints/func.sdc

# Raise the hold uncertainty to revision B's
set_clock_uncertainty -hold 0.06 [all_clocks]

# Limit the transition of every core net, clock nets included, to revision B's
set_max_transition 0.7 [current_design]
