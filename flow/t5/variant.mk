# five-tap derivative
TOP := bhs_slice_t5
TAPS := 5

# the netlist is frozen for the 133 MHz round, so synthesis maps it at that period
SYNTH_PERIOD := 7.519
