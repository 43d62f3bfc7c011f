# 133 MHz revision
set eco_period 7.519

# targets of a round on the own extraction
# the kit's Liberty, which the flow reads, gave setup 0.055 ns below the platform's copy that
# sign-off reads on the frozen base at 7.519 ns, so a round that ends at zero here is expected
# to have about that much in hand at sign-off
set eco_setup_target 0.0
set eco_hold_target 0.03
set eco_setup_margin 0.08
set eco_hold_margin 0.08
set eco_repair_passes 10
