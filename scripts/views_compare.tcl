source scripts/views_common.tcl
set side $::env(VIEWS_COMPARE_SIDE)
set views $::env(VIEWS_DIR)
set cell $::env(VIEWS_CELL)
set netlist $views/$cell.v
set table $::env(VIEWS_COMPARE_TABLE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
require $netlist
require $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

set_thread_count $::env(THREADS)
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_views(slow).lib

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
  set parasitics $views/${cell}_slow.spef
  require $parasitics
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach master [list $delay_master {*}$coef_masters $plan_master] {
    require $kit/sg13g2_sram/lef/$master.lef
    read_lef $kit/sg13g2_sram/lef/$master.lef
    require $kit/sg13g2_sram/lib/${master}_$sram_views(slow).lib
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_views(slow).lib
  }
  read_verilog $netlist
  link_design $cell
  read_spef $parasitics
  set instance ""
} elseif {$side eq "model"} {
  # the model in a wrapper with the netlist's ports
  set model $::env(VIEWS_COMPARE_LIB)
  require $model
  require $views/$cell.lef
  read_lef $views/$cell.lef
  read_liberty $model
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

# sign-off's constraints at the revision's period; the parasitics are read first, because the
# port budgets pick their reference register from the clock arrival
set ::clock_tree_built 1
read_sdc constraints/bhs_slice.func.sdc
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format slack_only -digits 3

# setup and hold requirement at an input as the timing model defines it, the worst over every
# endpoint that the port reaches: data delay from the port less the capture clock's latency
# plus the check's margin for setup, latency less delay plus margin for hold
proc requirement {path_end} {
  set start [[$path_end path] start_path]
  set delay [expr {[$path_end data_arrival_time] - [$start arrival]}]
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

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bit $bits {
  lassign $bit direction name
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    continue
  }
  if {$name in $clock_ports} {
    puts $stream "clock $name"
    continue
  }
  if {$direction eq "input"} {
    set figures {}
    foreach side {max min} {
      foreach path_end [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 2] {
        if {[$path_end is_unconstrained]} {
          continue
        }
        set value [requirement $path_end]
        set target [$path_end target_clk]
        set key [list $side [expr {$target eq "NULL" ? "none" : [sta::get_name $target]}]]
        if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
          dict set figures $key $value
        }
      }
    }
    if {![dict size $figures]} {
      puts $stream "untimed $name input"
      continue
    }
    foreach side {max min} label {setup hold} {
      set checked 0
      foreach key [lsort [dict keys $figures]] {
        lassign $key key_side clock
        if {$key_side eq $side} {
          puts $stream [format "input %s %s %.4f %s" $name $label [dict get $figures $key] $clock]
          set checked 1
        }
      }
      if {!$checked} {
        puts $stream "unchecked $name $label"
      }
    }
    continue
  }

  # clock to output, from the launching edge at the clock port
  set figures {}
  foreach side {max min} {
    foreach path_end [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {[$path_end is_unconstrained]} {
        continue
      }
      set edge [launch [$path_end path]]
      set start [get_full_name [[[$path_end path] start_path] pin]]
      if {![llength $edge]} {
        puts $stream "unlaunched $name $side $start"
        continue
      }
      if {[llength [get_ports -quiet $start]] && $start ni $clock_ports} {
        puts $stream "through $name $side $start"
        continue
      }
      lassign $edge clock time
      dict set figures $side [format "%.4f %s" [expr {1e9 * ([$path_end data_arrival_time] - $time)}] $clock]
    }
  }
  if {![dict size $figures]} {
    puts $stream "untimed $name output"
    continue
  }
  foreach side {max min} label {late early} {
    if {[dict exists $figures $side]} {
      puts $stream "output $name $label [dict get $figures $side]"
    } else {
      puts $stream "unchecked $name $label"
    }
  }
}
close $stream
written $table "port "
