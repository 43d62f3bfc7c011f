# 133 MHz revision
set eco_period 7.519

# targets of a round on the own extraction, each sign-off's bar of zero plus the difference
# measured on round 1's database with the kit's library (run kitlib_01): setup at the slow corner
# read the same to 0.1 ps, while fast-corner hold read 0.051 ns high, because a round reads the
# constraints before the parasitics and its port budgets then count from another reference
# register than sign-off's
set eco_setup_target 0.0
set eco_hold_target 0.051
set eco_setup_margin 0.08
set eco_hold_margin 0.08
set eco_repair_passes 10
