set database $::env(CORRELATE_DB)
set corner $::env(CORRELATE_CORNER)
set parasitics $::env(CORRELATE_PARASITICS)
set label "correlate: $corner:"

# kit views of the corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
dict set views slow {cells slow_1p08V_125C srams slow_1p08V_125C scale 1.12}
dict set views typical {cells typ_1p20V_25C srams typ_1p20V_25C scale 1.0}
dict set views fast {cells fast_1p32V_m40C srams fast_1p32V_m55C scale 0.88}
if {![dict exists $views $corner]} {
  puts "$label FAIL no corner named $corner"
  exit 1
}
foreach file [list $database $parasitics] {
  if {![file exists $file]} {
    puts "$label FAIL $file is missing"
    exit 1
  }
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $views $corner cells].lib
read_db $database
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set masters [[$inst getMaster] getName] 1
  }
}
foreach master [dict keys $masters] {
  read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $views $corner srams].lib
}

# the flow's nominal extraction, scaled as sign-off scales it
set scaled [file rootname $::env(CORRELATE_REPORT)].spef
exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT [dict get $views $corner scale] PF/" $parasitics > $scaled
if {[catch {exec grep -q "^\\*C_UNIT [dict get $views $corner scale] PF" $scaled}]} {
  puts "$label FAIL $parasitics has no capacitance unit of 1 PF to scale"
  exit 1
}
read_spef $scaled
file delete $scaled

# the constraints follow the parasitics, since the port budgets take the clock arrival of
# the register nearest the mean, and with one corner loaded, as sign-off reads them
set ::clock_tree_built 1
read_sdc constraints/bhs_slice.func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -digits 4 > $::env(CORRELATE_REPORT).setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -digits 4 > $::env(CORRELATE_REPORT).hold.rpt

foreach {check side} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts "$label FAIL no $check path was found"
    exit 1
  }
  set slack [expr {[get_property $path slack] * 1.0}]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "%s %s %.4f ns at %s" $label $check $slack $endpoint]
}
foreach clock {clk_sample clk_ref} {
  foreach {name pin} [array get ::clock_arrival::chosen $clock,*] {
    puts [format "%s reference for %s %s" $label $clock [lindex [split $name ,] 1]]
  }
}
