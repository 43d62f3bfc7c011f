set database $::env(CLOCK_DB)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set parasitics $::env(CLOCK_PARASITICS)
set constraints [expr {[info exists ::env(CLOCK_SDC_DIR)] ? $::env(CLOCK_SDC_DIR) : "constraints"}]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 3.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.6}]
set shown 5
set failures 0
set label "clock_check: $corner $mode:"

proc fail {message} {
  incr ::failures
  puts "$::label FAIL $message"
}

# kit views of the corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
dict set views slow {cells slow_1p08V_125C srams slow_1p08V_125C}
dict set views typical {cells typ_1p20V_25C srams typ_1p20V_25C}
dict set views fast {cells fast_1p32V_m40C srams fast_1p32V_m55C}
if {![dict exists $views $corner]} {
  puts "$label FAIL no corner named $corner"
  exit 1
}
if {![file exists $database]} {
  puts "$label FAIL $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $views $corner cells].lib
set macros {}
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    dict set macro_masters [$master getName] 1
  }
}
foreach master [dict keys $macro_masters] {
  read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $views $corner srams].lib
}

# the mode's constraints as sign-off reads them, with scan held by case analysis
# set_max_transition is wrapped to record any clock-path limit that they set
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    foreach arg $args {
      if {[string is double -strict $arg]} {
        lappend ::slew_limits $arg
        break
      }
    }
  }
  sdc_set_max_transition {*}$args
}
unset -nocomplain ::env(FLOW_SCAN_FREE)
if {![file exists $constraints/bhs_slice.$mode.sdc]} {
  puts "$label FAIL $constraints/bhs_slice.$mode.sdc is missing"
  exit 1
}
read_sdc $constraints/bhs_slice.$mode.sdc
if {[llength $slew_limits] > 0} {
  set slew_limit [tcl::mathfunc::min {*}$slew_limits]
} else {
  set slew_limit ""
  puts "$label the constraints set no clock-path slew limit (set_max_transition -clock_path), so clock-tree slew is not judged"
  if {$mode ne "func"} {
    puts "$label pass"
    exit 0
  }
}
set_propagated_clock [all_clocks]

# parasitics
if {$parasitics eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "$label note: placement estimates, not extracted parasitics"
} elseif {![file exists $parasitics]} {
  puts "$label FAIL parasitics $parasitics are missing"
  exit 1
} else {
  read_spef $parasitics

  # every driver in the clock network with loads must carry parasitics
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set bare 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [$pin net]
      set others 1
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set pin [sta::get_port_pin [get_ports $name]]
      set net [get_nets -quiet $name]
      set others 0
    } else {
      fail "unparsed line of the annotation report: $line"
      continue
    }
    if {![sta::is_clock $pin] || $net eq "NULL" || [llength $net] == 0} {
      continue
    }
    if {[llength [get_pins -of_objects $net]] > $others} {
      incr bare
      puts "$label no parasitics on the clock net driven by $name"
    }
  }
  if {$bare > 0} {
    fail "$bare clock nets without parasitics"
  }
}

# insertion delay and skew of the sample clock, in the functional mode
# arrivals are taken without the OCV derate, which belongs to the timing checks
if {$mode eq "func"} {
  unset_timing_derate
  set registers {}
  set srams {}
  foreach pin [sta::all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[lsearch -exact $clocks clk_sample] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no arrival at [get_full_name $pin]"
      continue
    }
    set name [get_full_name $pin]
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend srams [list $name $arrival]
    } else {
      lappend registers [list $name $arrival]
    }
  }

  # every connected SRAM clock pin must be a sink
  set expected 0
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[regexp {^[AB]_CLK$} $pin_name] && [$iterm getNet] ne "NULL"} {
        incr expected
        set name "[regsub -all {\\(.)} [$inst getName] {\1}]/$pin_name"
        if {[lsearch -exact -index 0 $srams $name] < 0} {
          fail "SRAM clock pin $name has no clk_sample arrival"
        }
      }
    }
  }
  if {[llength $registers] == 0 || [llength $srams] == 0} {
    fail "[llength $registers] register and [llength $srams] SRAM clock pins on clk_sample"
    exit 1
  }

  proc summary {sinks} {
    set values [lmap sink $sinks {lindex $sink 1}]
    set total 0.0
    foreach value $values {
      set total [expr {$total + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$total / [llength $values]}]]
  }

  lassign [summary $registers] low high mean
  puts [format "%s registers: %d sinks, arrival min %.3f, max %.3f, mean %.3f ns, spread %.3f ns" \
    $label [llength $registers] $low $high $mean [expr {$high - $low}]]
  lassign [summary $srams] low high mean
  puts [format "%s SRAM clock pins: %d of %d, arrival min %.3f, max %.3f, mean %.3f ns, spread %.3f ns" \
    $label [llength $srams] $expected $low $high $mean [expr {$high - $low}]]
  set sinks [concat $registers $srams]
  lassign [summary $sinks] low high mean
  set skew [expr {$high - $low}]
  puts [format "%s all sinks: insertion %.3f ns, skew %.3f ns, mean arrival %.3f ns" $label $high $skew $mean]

  # port registers, to whose mean arrival the neighbours balance their trees
  # they are the registers that an input port reaches or that reach an output port, through
  # logic but through no other register, with resets and scan left out
  set data_inputs [get_ports -quiet {ch_data* ch_valid cfg_data* cfg_valid cfg_last sts_ready tref_epoch tref_time*}]
  set data_outputs [get_ports -quiet {bf_data* bf_valid* bf_flip* bf_bank* cfg_ready sts_data* sts_valid sts_last}]
  if {[llength $data_inputs] == 0 || [llength $data_outputs] == 0} {
    fail "no data ports found for the port registers"
  }
  set port_names {}
  foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    dict set port_names [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
    if {[$pin instance] ne "NULL"} {
      dict set port_names [get_full_name [$pin instance]] 1
    }
  }
  set port_registers {}
  set west {}
  foreach sink $registers {
    set inst [file dirname [lindex $sink 0]]
    if {[dict exists $port_names $inst]} {
      lappend port_registers $sink
    }
    if {[string match ingress.* $inst] || [string match router.* $inst]} {
      lappend west $sink
    }
  }
  if {[llength $port_registers] == 0} {
    fail "no port registers on clk_sample"
  } else {
    lassign [summary $port_registers] low high mean
    puts [format "%s port registers: %d sinks, arrival min %.3f, max %.3f, mean %.3f ns, spread %.3f ns" \
      $label [llength $port_registers] $low $high $mean [expr {$high - $low}]]
  }
  if {[llength $west] > 0} {
    lassign [summary $west] low high mean
    puts [format "%s ingress and router registers: %d sinks, arrival min %.3f, max %.3f, mean %.3f ns" \
      $label [llength $west] $low $high $mean]
  }

  # every sink's arrival, on request
  if {[info exists ::env(CLOCK_ARRIVALS)]} {
    set out [open $::env(CLOCK_ARRIVALS) w]
    foreach sink $sinks {
      puts $out [format "%s %.4f" {*}$sink]
    }
    close $out
  }

  set ordered [lsort -real -index 1 $sinks]
  foreach sink [lrange $ordered end-[expr {$shown - 1}] end] {
    puts [format "%s   latest   %.3f %s" $label [lindex $sink 1] [lindex $sink 0]]
  }
  foreach sink [lrange $ordered 0 [expr {$shown - 1}]] {
    puts [format "%s   earliest %.3f %s" $label [lindex $sink 1] [lindex $sink 0]]
  }

  # the limits stand at the slow corner
  if {$corner eq "slow"} {
    if {$high > $insertion_limit} {
      fail [format "insertion %.3f ns over %.3f ns" $high $insertion_limit]
    }
    if {$skew > $skew_limit} {
      fail [format "skew %.3f ns over %.3f ns" $skew $skew_limit]
    }
  }
}

# slew at every pin of the clock network, where the constraints limit it
if {$slew_limit ne ""} {
  set checked 0
  set worst 0.0
  set over {}
  set ports [lmap port [get_ports *] {sta::get_port_pin $port}]
  foreach pin [concat [get_pins -of_objects [get_cells *]] $ports] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
    incr checked
    if {$slew > $slew_limit} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  if {$checked == 0} {
    fail "no clock network pin found"
  }
  puts [format "%s clock-path slew: %d pins, worst %.3f ns, limit %.3f ns" $label $checked $worst $slew_limit]
  if {[llength $over] > 0} {
    fail "[llength $over] clock-path pins over the slew limit"
  }
  foreach pin [lrange [lsort -real -decreasing -index 1 $over] 0 [expr {$shown - 1}]] {
    puts [format "%s   slew %.3f %s" $label [lindex $pin 1] [lindex $pin 0]]
  }
}

if {$failures > 0} {
  puts "$label $failures failures"
  exit 1
}
puts "$label pass"
exit 0
