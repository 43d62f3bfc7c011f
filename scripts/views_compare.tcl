source scripts/views_common.tcl
set side $::env(VIEWS_COMPARE_SIDE)
set views $::env(VIEWS_DIR)
set cell $::env(VIEWS_CELL)
set corner $::env(VIEWS_COMPARE_CORNER)
set mode $::env(VIEWS_COMPARE_MODE)
set netlist $views/$cell.v
set table $::env(VIEWS_COMPARE_TABLE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
require $netlist
require $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

set_thread_count $::env(THREADS)
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_views($corner).lib

# the netlist's ports, from its module header
set ports {}
set stream [open $netlist]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction left right name]} {
    lappend ports [list $direction $name $left $right]
  } elseif {[llength $ports] && [regexp {^\s*(wire|[a-z]\w*\s+\S+\s*\()} $line]} {
    break
  }
}
close $stream
if {![llength $ports]} {
  puts "views-compare: FAIL no port declaration in $netlist"
  exit 1
}

if {$side eq "netlist"} {
  # flat netlist on the kit's views
  set parasitics $views/${cell}_$corner.spef
  require $parasitics
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach master [list $delay_master {*}$coef_masters $plan_master] {
    require $kit/sg13g2_sram/lef/$master.lef
    read_lef $kit/sg13g2_sram/lef/$master.lef
    require $kit/sg13g2_sram/lib/${master}_$sram_views($corner).lib
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_views($corner).lib
  }
  read_verilog $netlist
  link_design $cell
  read_spef $parasitics
  set instance ""
} elseif {$side eq "model"} {
  # the late and early models in a wrapper with the netlist's ports
  set late_model $::env(VIEWS_COMPARE_LATE)
  set early_model $::env(VIEWS_COMPARE_EARLY)
  require $late_model
  require $early_model
  require $views/$cell.lef
  read_lef $views/$cell.lef
  read_liberty -max $late_model
  read_liberty -min $early_model
  set wrapper [file rootname $table].v
  set stream [open $wrapper w]
  puts $stream "module ${cell}_wrapper ([join [lmap port $ports {lindex $port 1}] {, }]);"
  foreach port $ports {
    lassign $port direction name left right
    puts $stream "  $direction [expr {$left eq "" ? "" : "\[$left:$right\] "}]$name;"
  }
  puts $stream "  $cell model ([join [lmap port $ports {format .%s(%s) [lindex $port 1] [lindex $port 1]}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  # a variant's session links its own top whatever name it is given, and the wrapper is not that top
  if {[info commands released_link_design] ne ""} {
    released_link_design ${cell}_wrapper
  } else {
    link_design ${cell}_wrapper
  }
  set instance model
} else {
  puts "views-compare: FAIL unknown side '$side'"
  exit 1
}

# each port bit, and the model's pin of the same name
set stream [open $table w]
set unmatched 0
set bits {}
foreach port $ports {
  lassign $port direction name left right
  if {$left eq ""} {
    lappend bits [list $direction $name]
  } else {
    for {set index [expr {min($left, $right)}]} {$index <= max($left, $right)} {incr index} {
      lappend bits [list $direction "$name\[$index\]"]
    }
  }
}
foreach bit $bits {
  lassign $bit direction name
  if {[llength [get_ports -quiet $name]] != 1} {
    puts $stream "missing $name port"
    incr unmatched
    continue
  }
  if {$instance ne ""} {
    set pin [get_pins -quiet $instance/$name]
    if {[llength $pin] != 1 || [$pin liberty_port] eq "NULL"} {
      puts $stream "missing $name pin"
      incr unmatched
      continue
    }
    set pin_direction [sta::pin_direction $pin]
    if {$pin_direction ne $direction} {
      puts $stream "direction $name $pin_direction"
      incr unmatched
      continue
    }
  }
  puts $stream "port $name $direction"
}
if {$instance ne ""} {
  set names [lmap bit $bits {lindex $bit 1}]
  # the abstract's supply pins have no timing
  foreach pin [get_pins $instance/*] {
    if {[[sta::sta_to_db_pin $pin] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [string range [get_full_name $pin] [string length $instance/] end]
    if {$name ni $names} {
      puts $stream "extra $name pin"
      incr unmatched
    }
  }
}

# the timer stops on a model pin without a liberty port, so an unmatched port ends the session here
if {$unmatched} {
  close $stream
  puts "views-compare: FAIL $unmatched ports of the netlist and the model do not match, listed in $table"
  exit 1
}

# sign-off's constraints of the mode at the revision's period, without the ports' drivers and
# loads, which each point of the comparison sets; the parasitics are read first, because the
# port budgets pick their reference register from the clock arrival
set ::clock_tree_built 1
require $views/model_sdc/bhs_slice.$mode.sdc
read_sdc $views/model_sdc/bhs_slice.$mode.sdc
set_propagated_clock [all_clocks]

# the model holds the block's own variation, so the chip's derates stop at its instance
if {$instance ne ""} {
  foreach derate_side {-early -late} {
    set_timing_derate $derate_side -cell_delay 1.0 [get_cells $instance]
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
set outputs {}
foreach bit $bits {
  lassign $bit direction name
  if {$name in $clock_ports} {
    puts $stream "clock $name"
  } elseif {$direction eq "input"} {
    lappend data_inputs $name
  } else {
    lappend outputs $name
  }
}

# with parasitics on the net, the timer takes a port's load as the net's whole capacitance, so
# on the netlist side each output's own wire is added to the load that the chip puts on it
set own_wire {}
foreach name $outputs {
  set own_wire_cap 0.0
  if {$instance eq ""} {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      puts "views-compare: FAIL output $name has no net of its name"
      exit 1
    }
    set own_wire_cap [expr {1e12 * [$net capacitance [sta::cmd_scene] max]}]
  }
  dict set own_wire $name $own_wire_cap
}
proc external_load {args} {
  set value [lindex $args end-1]
  if {[llength $args] != 2 || ![string is double -strict $value]} {
    puts "views-compare: FAIL set_load $args is not a load and a port list"
    exit 1
  }
  foreach port [lindex $args end] {
    set name [get_full_name $port]
    if {![dict exists $::own_wire $name]} {
      puts "views-compare: FAIL set_load names $name, which is not an output"
      exit 1
    }
    set_load [expr {$value + [dict get $::own_wire $name]}] $port
  }
}

# the constraints' drivers and loads; at the index points only the clocks' drivers stand
set drives {}
set stream_drives [open constraints/bhs_slice.ports.sdc]
foreach line [split [read $stream_drives] "\n"] {
  if {[regexp {^\s*(set_driving_cell|set_load)\M} $line]} {
    lappend drives $line
  }
}
close $stream_drives
if {![llength $drives]} {
  puts "views-compare: FAIL constraints/bhs_slice.ports.sdc sets no driver or load"
  exit 1
}
proc clock_driving_cell {args} {
  set kept {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] in $::clock_ports} {
      lappend kept $port
    }
  }
  if {[llength $kept]} {
    set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
foreach line $drives {
  if {[string match set_driving_cell* [string trim $line]]} {
    eval [string map {set_driving_cell clock_driving_cell} $line]
  }
}

# setup and hold requirement at an input as the timing model defines it, the worst over every
# endpoint that the port reaches: data delay from the port less the capture clock's latency
# plus the check's margin for setup, latency less delay plus margin for hold; a path delay bound
# that ignores the clock latency takes the delay plus the margin
proc requirement {path_end} {
  set start [[$path_end path] start_path]
  set delay [expr {[$path_end data_arrival_time] - [$start arrival]}]
  if {[$path_end is_path_delay]} {
    return [expr {1e9 * ($delay + [$path_end margin])}]
  }
  set latency [$path_end target_clk_delay]
  if {[$path_end min_max] eq "max"} {
    return [expr {1e9 * ($delay - $latency + [$path_end margin])}]
  }
  return [expr {1e9 * ($latency - $delay + [$path_end margin])}]
}

# clock and edge that launch a path, from its tag
proc launch {path} {
  if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
    return {}
  }
  return [list $clock [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]]
}

# a model pin holds every check of its port, against each clock, at one endpoint
set endpoint_paths [expr {$instance eq "" ? 1 : 16}]

# points: three over the models' index ranges, the ends included, then the constraints' drivers
# and loads
set points {
  low 0.0186 0.001
  middle 0.45 0.085
  high 1.263 0.3
  constraints - -
}
set timed {}
set stopped {}
foreach {point slew load} $points {
  if {$point eq "constraints"} {
    foreach line $drives {
      eval [string map {set_load external_load} $line]
    }
  } else {
    set_input_transition $slew [get_ports $data_inputs]
    external_load $load [get_ports $outputs]
  }
  puts $stream "point $point $slew $load"
  foreach name $data_inputs {
    set port [get_ports $name]
    foreach transition {rise fall} {
      set figures {}
      foreach path_end [find_timing_paths -${transition}_from $port -path_delay min_max \
          -group_path_count 100000 -endpoint_path_count $endpoint_paths] {
        set path_side [$path_end min_max]
        if {[$path_end is_unconstrained] || !([$path_end is_check] || [$path_end is_path_delay])} {
          continue
        }
        set target [$path_end target_clk]
        if {$target eq "NULL" && [$path_end is_path_delay] && ![$path_end is_check]} {
          dict set stopped $name [get_full_name [$path_end pin]] 1
          continue
        }
        set value [requirement $path_end]
        set key [list $path_side [expr {$target eq "NULL" ? "none" : [sta::get_name $target]}]]
        if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
          dict set figures $key $value
        }
      }
      if {[dict size $figures]} {
        dict set timed $name 1
      }
      foreach path_side {max min} label {setup hold} {
        set checked 0
        foreach key [lsort [dict keys $figures]] {
          lassign $key key_side clock
          if {$key_side eq $path_side} {
            puts $stream [format "figure %s %s %s %s %.4f %s" $point $name $label $transition [dict get $figures $key] $clock]
            set checked 1
          }
        }
        if {!$checked} {
          puts $stream "unchecked $point $name $label $transition"
        }
      }
    }
  }

  # clock to output, from the launching edge at the clock port
  foreach name $outputs {
    set port [get_ports $name]
    foreach transition {rise fall} {
      set figures {}
      foreach path_side {max min} {
        foreach path_end [find_timing_paths -${transition}_to $port -path_delay $path_side -group_path_count 1 -endpoint_path_count 1] {
          if {[$path_end is_unconstrained]} {
            continue
          }
          set edge [launch [$path_end path]]
          set start [get_full_name [[[$path_end path] start_path] pin]]
          if {![llength $edge]} {
            puts $stream "unlaunched $name $path_side $start"
            continue
          }
          if {[llength [get_ports -quiet $start]] && $start ni $clock_ports} {
            puts $stream "through $name $path_side $start"
            continue
          }
          lassign $edge clock time
          set value [expr {1e9 * ([$path_end data_arrival_time] - $time)}]
          set key [list $path_side $clock]
          if {![dict exists $figures $key] || ($path_side eq "max" ? $value > [dict get $figures $key] : $value < [dict get $figures $key])} {
            dict set figures $key $value
          }
        }
      }
      if {[dict size $figures]} {
        dict set timed $name 1
      }
      foreach path_side {max min} label {late early} {
        set checked 0
        foreach key [lsort [dict keys $figures]] {
          lassign $key key_side clock
          if {$key_side eq $path_side} {
            puts $stream [format "figure %s %s %s %s %.4f %s" $point $name $label $transition [dict get $figures $key] $clock]
            set checked 1
          }
        }
        if {!$checked} {
          puts $stream "unchecked $point $name $label $transition"
        }
      }
    }
  }
}
# a bound that ends at a pin without a timing arc onwards has no capture clock to check it by
dict for {name ends} $stopped {
  foreach end [dict keys $ends] {
    puts $stream "stopped $name $end"
  }
}
foreach name [concat $data_inputs $outputs] {
  if {![dict exists $timed $name]} {
    puts $stream "untimed $name"
  }
}
close $stream
written $table "point constraints"
