# clock-tree power of a placed database at the typical corner, for judging tree changes before
# routing; the clock nets toggle at the clock's rate and every other net takes the default
# activity, so only the clock group compares with sign-off's figures
source flow/settings.tcl
set_thread_count $::env(THREADS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master [list $delay_master {*}$coef_masters $plan_master] {
  read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_db $::env(POWER_ODB)
read_sdc constraints/bhs_slice.func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# clock gates open as often as the workload opens them
# the ingress gates pass about one cycle in three (eight of 24 sub-channels at most) and the
# router's quarter groups one in four; the gates that load rarely pass none
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set name [get_full_name $gate]
  if {[string match ingress.* $name]} {
    set duty 0.33
  } elseif {[string match router.* $name]} {
    set duty 0.25
  } else {
    set duty 0.0
  }
  set_power_activity -pins [get_pins $name/GATE] -activity 0.0 -duty $duty
}
report_power -digits 3

# clock-tree buffers by kind
set counts {}
set sums {}
foreach inst [get_cells -filter "ref_name =~ sg13g2_buf_*"] {
  set name [get_full_name $inst]
  if {![regexp {^(clkbuf|clock_|delaybuf)} $name]} {
    continue
  }
  set kind [expr {[string match clkbuf_leaf_* $name] ? "leaf" : "branch"}]
  set key "$kind [get_property $inst ref_name]"
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  dict incr counts $key
  if {![dict exists $sums $key]} {
    dict set sums $key 0.0
  }
  dict set sums $key [expr {[dict get $sums $key] + $total}]
}
dict for {key count} $counts {
  puts [format "power: %-22s %5d cells %7.3f mW" $key $count [expr {[dict get $sums $key] * 1e3}]]
}
