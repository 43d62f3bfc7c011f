# clock path, stage by stage, to the earliest and latest register and SRAM clock pins at the slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_db $::env(STAGES_DB)
set block [ord::get_db_block]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master [lsort -unique [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}}]] {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
unset -nocomplain ::env(FLOW_SCAN_FREE)
read_sdc constraints/bhs_slice.func.sdc
set_propagated_clock [all_clocks]

# insertion as the clock check counts it, without the late derate
set_timing_derate -late -cell_delay 1.0
set_timing_derate -late -net_delay 1.0
if {$::env(STAGES_SPEF) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(STAGES_SPEF)
}

# sinks by arrival
set registers {}
set macros {}
foreach pin [get_pins -of_objects [all_registers -clock clk_sample] -filter "is_clock"] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < -1e6 || $arrival > 1e6} {
    continue
  }
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend macros [list $arrival [get_full_name $pin]]
  } else {
    lappend registers [list $arrival [get_full_name $pin]]
  }
}
set registers [lsort -real -index 0 $registers]
set macros [lsort -real -index 0 $macros]
puts "clock_stages: registers [llength $registers], SRAM clock pins [llength $macros]"

proc stages {label pin} {
  puts "clock_stages: $label $pin"
  set path {}
  set current [get_pins $pin]
  while {1} {
    set net [get_nets -of_objects $current]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      break
    }
    set cell [get_cells -of_objects $driver]
    lappend path [list [get_full_name $driver] [get_property $cell ref_name] \
      [get_property $driver arrival_max_rise]]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set next ""
    foreach input $inputs {
      if {[get_property $input is_clock] || [lsearch {A CLK} [get_property $input lib_pin_name]] >= 0} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      break
    }
    set current $next
  }
  foreach stage [lreverse $path] {
    lassign $stage name master arrival
    puts [format "clock_stages:   %7.3f  %-16s %s" $arrival $master $name]
  }
  puts [format "clock_stages:   %7.3f  sink" [get_property [get_pins $pin] arrival_max_rise]]
}

# a gated register, for the clock gate's share
set gated {}
foreach item $registers {
  if {[string match *u_delay_line.entry_coef* [lindex $item 1]]} {
    set gated $item
  }
}

# the latest register whose clock passes no gate
proc behind_gate {pin} {
  set current [get_pins $pin]
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $current] -filter "direction == output"]
    if {[llength $driver] == 0} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    if {[string match *lgcp* [get_property $cell ref_name]]} {
      return 1
    }
    set current [get_pins -of_objects $cell -filter "lib_pin_name == A"]
    if {[llength $current] == 0} {
      return 0
    }
  }
}
set ungated {}
foreach item [lreverse $registers] {
  if {![behind_gate [lindex $item 1]]} {
    set ungated $item
    break
  }
}

stages "earliest register" [lindex $registers 0 1]
stages "latest register" [lindex $registers end 1]
stages "latest ungated register" [lindex $ungated 1]
stages "earliest SRAM" [lindex $macros 0 1]
stages "latest SRAM" [lindex $macros end 1]
stages "latest delay-line queue register" [lindex $gated 1]
foreach item $macros {
  puts [format "clock_stages: SRAM %7.3f  %s" {*}$item]
}
