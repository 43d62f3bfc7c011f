set sample_period [expr {[info exists ::env(SAMPLE_PERIOD)] ? $::env(SAMPLE_PERIOD) : 7.8125}]
set reference_period 50.0

# sample clock
create_clock -name clk_sample -period $sample_period [get_ports clk_sample]
# setup uncertainty stays at 3% of the 128 MHz period when SAMPLE_PERIOD is tightened for the 133 MHz revision
set_clock_uncertainty -setup 0.234375 [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]

# reference clock
create_clock -name clk_ref -period $reference_period [get_ports clk_ref]
set_clock_uncertainty -setup [expr {0.03 * $reference_period}] [get_clocks clk_ref]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ref]

# scan controls
if {[info exists ::env(FLOW_SCAN_FREE)] && $::env(FLOW_SCAN_FREE)} {
  set scan_controls [get_ports {scan_en scan_mode}]
  # the tester moves scan_en and scan_mode only while both clocks are stopped, at least one
  # sample period after the last edge and one before the next, which is what the two input
  # delays state for hold
  set_input_delay -max 0.0 -clock clk_sample $scan_controls
  set_input_delay -min $sample_period -clock clk_sample $scan_controls
  # the controls then settle at every sink within that period, in either clock domain and
  # whatever the sink's clock latency, so the bound replaces the single-cycle check
  set_max_delay $sample_period -ignore_clock_latency -from $scan_controls
} else {
  # functional mode holds scan shift and the reset bypass off
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

source [file join [file dirname [info script]] bhs_slice.ports.sdc]
