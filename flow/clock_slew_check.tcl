# clock-pin slew at the typical corner, in a session of its own: every register and SRAM clock pin
# whose slew is over CLOCK_SLEW_TARGET (ns) is listed with its net, for the ECO that runs it
read_db $::env(CLOCK_SLEW_DB)
foreach lib $::env(CLOCK_SLEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(CLOCK_SLEW_SPEF)
set ::clock_tree_built 1
set ::env(FLOW_SCAN_FREE) 0
read_sdc constraints/bhs_slice.func.sdc
set_propagated_clock [all_clocks]
set target $::env(CLOCK_SLEW_TARGET)
set pins 0
set over 0
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew 0.0
  foreach edge {rise fall} {
    set value [get_property $pin slew_max_$edge]
    if {$value ne "" && $value > $slew} {
      set slew $value
    }
  }
  incr pins
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $target} {
    # the database's own names, which the ECO finds its instances by
    set iterm [sta::sta_to_db_pin $pin]
    puts [format "clock_slew: over %s %s %.4f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew]
    incr over
  }
}
if {$pins == 0} {
  puts "clock_slew: FAIL no clock pin found"
  exit 1
}
puts [format "clock_slew: %d clock pins, %d over %.3f ns at the typical corner, worst %.4f ns at %s" \
  $pins $over $target $worst $worst_pin]
