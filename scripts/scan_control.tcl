set database $::env(SCAN_CONTROL_DB)
set parasitics $::env(SCAN_CONTROL_PARASITICS)
set report $::env(SCAN_CONTROL_REPORT)
set failures 0

proc fail {message} {
  incr ::failures
  puts "scan_control: FAIL $message"
}

foreach file [list $database $parasitics] {
  if {![file exists $file]} {
    puts "scan_control: FAIL $file is missing"
    exit 1
  }
}

# slow corner, the flow's constraints with the scan controls free
source flow/settings.tcl
read_db $database
source flow/libraries.tcl
set ::env(FLOW_SCAN_FREE) 1
read_sdc constraints/bhs_slice.func.sdc
set_propagated_clock [all_clocks]
read_spef $parasitics

# worst settling path and hold path from each control
set output [open $report w]
foreach port {scan_en scan_mode} {
  foreach {delay label} {max settling min hold} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      fail "no $label path from $port"
      continue
    }
    set path [lindex $paths 0]
    set slack [expr {[$path slack] * 1e9}]
    set arrival [expr {[$path data_arrival_time] * 1e9}]
    puts [format "scan_control: %-9s %-8s arrival %.3f ns, slack %+.3f ns at %s" $port $label $arrival $slack \
      [get_full_name [$path pin]]]
    if {$slack < 0} {
      fail [format "%s misses its %s budget by %.3f ns" $port $label [expr {-$slack}]]
    }
  }
  puts $output [with_output_to_variable text {
    report_checks -from [get_ports $port] -path_delay max -format full -fields {slew cap fanout input_pins} -digits 3
  }]
}
close $output

if {$failures > 0} {
  exit 1
}
puts "scan_control: pass"
