source scripts/views_common.tcl
set database $::env(VIEWS_DB)
set parasitics $::env(VIEWS_PARASITICS)
set constraints $::env(VIEWS_SDC)
set mode $::env(VIEWS_MODE)
set cell $::env(VIEWS_CELL)
set late_model $::env(VIEWS_LIB_LATE)
set early_model $::env(VIEWS_LIB_EARLY)
set keep_derates [expr {[info exists ::env(VIEWS_MODEL_DERATES)] ? $::env(VIEWS_MODEL_DERATES) : 1}]
require $database
require $constraints

# a model written while other corners are loaded keeps the slow corner's clock-to-output whatever
# scene it names (3.48 ns against 1.56 ns from clk_sample to bf_data[0] at the fast corner)
if {[dict size $parasitics] != 1} {
  puts "views: FAIL a timing model takes one corner, not [dict keys $parasitics]"
  exit 1
}
set corner [lindex [dict keys $parasitics] 0]

set_thread_count $::env(THREADS)
read_db $database

# the parasitics go in before the constraints, because the port budgets pick their reference
# register from the clock arrival at the time the SDC is read
read_corners $parasitics
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# the self-test's model without the block's variation
if {!$keep_derates} {
  foreach side {-early -late} {
    set_timing_derate $side -cell_delay 1.0
    set_timing_derate $side -net_delay 1.0
  }
}

# table indices: clock transition, data transition at an input, load at an output
set clock_slews {0.0186 0.0966 0.174 0.3294}
set data_slews {0.0186 0.0966 0.174 0.3294 0.6408 1.263}
set loads {0.001 0.005 0.0117 0.0234 0.039 0.0648 0.108 0.18 0.3}
set points [expr {max([llength $data_slews], [llength $loads])}]

# ports by kind
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set clock_ports [lsort -unique $clock_ports]
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports} {
    lappend data_inputs $name
  }
}
set outputs [lmap port [all_outputs] {get_full_name $port}]

proc fail {message} {
  puts "views: FAIL $message"
  exit 1
}

proc edge_name {mark} {
  return [expr {$mark eq "^" ? "rising" : "falling"}]
}

# requirement at an input as the model's check arc holds it: data delay from the port less the
# capture clock's latency plus the check's margin for setup, latency less delay plus margin for
# hold; a path delay bound ignores the clock latency, so its arc is the delay plus the margin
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

# worst requirement of each check at an input, {role edge clock} -> ns, whether a path delay bound
# ends there, and the worst slack
proc input_checks {port transition side every} {
  set found {}
  set bounded 0
  set clocked 0
  set worst ""
  set count [expr {$every ? 1000000 : 1}]
  foreach path_end [find_timing_paths -${transition}_from $port -path_delay $side \
      -group_path_count $count -endpoint_path_count 1] {
    if {[$path_end is_unconstrained] || !([$path_end is_check] || [$path_end is_path_delay])} {
      continue
    }
    # a bound that ends at a pin without a timing arc onwards (the reset bypass that case
    # analysis turns off, an antenna diode) has no capture clock, and no chip timer could check
    # an arc to it; it may hide the port's other ends from a search of the worst path alone
    set target [$path_end target_clk]
    if {$target eq "NULL"} {
      if {[$path_end is_path_delay] && ![$path_end is_check]} {
        dict set ::stopped [get_full_name $port] [get_full_name [$path_end pin]] 1
        set bounded 1
        continue
      }
      fail "[get_full_name $port] $side path to [get_full_name [$path_end pin]] has no capture clock"
    }
    set key [list [$path_end check_role] [edge_name [[$path_end target_clk_edge] transition]] [sta::get_name $target]]
    set value [requirement $path_end]
    if {![dict exists $found $key] || $value > [dict get $found $key]} {
      dict set found $key $value
    }
    if {[$path_end is_path_delay]} {
      set bounded 1
    } else {
      set clocked 1
    }
    if {$worst eq "" || [$path_end slack] < $worst} {
      set worst [$path_end slack]
      set start [[$path_end path] start_path]
      set arrival [$start arrival]
      regexp {^\S+ \S+ [v^](?:min|max) (\S+) } [$start tag] -> launch
    }
  }
  # a bound alone ignores the clock latency, so its requirement does not move with the clock
  set bounded [expr {$bounded ? ($clocked ? 1 : 2) : 0}]
  if {$worst eq ""} {
    return [list $found $bounded $worst {} {}]
  }
  return [list $found $bounded $worst $arrival $launch]
}

# the port's worst slack in seconds; the property gives ns to 1 fs, and the timer keeps slack in
# single precision, so a port's slack and its worst path's agree only to a few fs at 20 ns
proc port_slack {port side transition} {
  set slack [get_property $port slack_${side}_$transition]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return [expr {1e-9 * $slack}]
}

# clock-to-output at an output from each launching clock edge: {clock edge} -> ns
proc output_arrivals {port transition side} {
  set found {}
  foreach path_end [find_timing_paths -${transition}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[$path_end is_unconstrained]} {
      continue
    }
    set path [$path_end path]
    set start [get_full_name [[$path start_path] pin]]
    if {[llength [get_ports -quiet $start]] && $start ni $::clock_ports} {
      fail "[get_full_name $port] is reached from the input $start, which a model of registered ports cannot hold"
    }
    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
      fail "[get_full_name $port] $side path has no launching clock"
    }
    set time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set key [list $clock [edge_name $mark]]
    set value [expr {1e9 * ([$path_end data_arrival_time] - $time)}]
    if {![dict exists $found $key] || ($side eq "max" ? $value > [dict get $found $key] : $value < [dict get $found $key])} {
      dict set found $key $value
    }
  }
  return $found
}

# earliest and latest latency of each clock at its registers: clock -> {min max}
proc clock_latencies {} {
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        lassign $key clock scene mark
        if {$mark ne "rise"} {
          continue
        }
        set time [expr {1e9 * $time}]
        if {![dict exists $found $clock $side]} {
          dict set found $clock $side $time
        } elseif {$side eq "min"} {
          dict set found $clock $side [expr {min($time, [dict get $found $clock $side])}]
        } else {
          dict set found $clock $side [expr {max($time, [dict get $found $clock $side])}]
        }
      }
    }
  }
  return $found
}

# pin capacitance and output load limit from the port's net at this corner, before the grid
# sets any load
set scene [sta::cmd_scene]
set block [ord::get_db_block]
set net_loads {}
foreach name [concat $clock_ports $data_inputs $outputs] {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    fail "port $name has no net"
  }
  set sta_net [get_nets -quiet [$net getName]]
  if {[llength $sta_net] != 1} {
    fail "net [$net getName] of port $name is not found by the timer"
  }
  foreach side {max min} {
    dict set net_loads $name $side [expr {1e12 * [$sta_net capacitance $scene $side]}]
  }
}
proc net_load {name side} {
  return [dict get $::net_loads $name $side]
}

# characterization over the grid, one timing update a point
# checks: {port transition side key} -> list over clock slews of lists over data slews
set checks {}
set stopped {}
set arrivals {}
set slews {}
set insertion {}
set start [clock seconds]
set first_reference {}
set bound_checks {}
set clock_index -1
foreach clock_slew $clock_slews {
  incr clock_index
  set_input_transition $clock_slew [get_ports $clock_ports]
  set reference {}
  set arrival_shift {}
  for {set point 0} {$point < $points} {incr point} {
    set data_point [expr {min($point, [llength $data_slews] - 1)}]
    set_input_transition [lindex $data_slews $data_point] [get_ports $data_inputs]
    # with parasitics on the net, the timer takes a port's load as the net's whole capacitance,
    # so each output's own wire is added to the load that the chip puts on the pin
    set load [lindex $loads [expr {min($point, [llength $loads] - 1)}]]
    foreach name $outputs {
      set_load [expr {$load + [net_load $name max]}] [get_ports $name]
    }
    set ::stamp [clock milliseconds]
    sta::worst_slack_cmd max

    if {$point == 0} {
      dict set insertion $clock_slew [clock_latencies]
    }
    puts "views: point $point update [expr {[clock milliseconds] - $::stamp}] ms"

    # inputs: at the first point of the first clock transition a path search for every port; after
    # it a port with one check moves its requirement by its own slack and, at another clock
    # transition, by the shift of its input's arrival, which the reference register's latency sets
    # for every port on that clock; a port with more than one check is searched at every point,
    # but a port with path delay bounds alone only at the first clock transition and the last,
    # since a bound ignores the clock latency
    if {$point < [llength $data_slews]} {
      foreach name $data_inputs {
        set port [get_ports $name]
        foreach transition {rise fall} {
          foreach side {max min} {
            set slack [port_slack $port $side $transition]
            set first_single 0
            set first_bound 0
            if {$clock_index > 0} {
              lassign [dict get $first_reference $name $transition $side] - - first_single first_bounded
              set first_bound [expr {$first_bounded == 2}]
            }
            if {$point == 0 && $first_bound && $clock_index < [llength $clock_slews] - 1} {
              # the last clock transition searches the bound again, and checks that it stood
              set found [dict get $bound_checks $name $transition $side 0]
              dict set reference $name $transition $side [list $found $slack 0 2]
            } elseif {$point == 0 && !$first_single} {
              lassign [input_checks $port $transition $side 0] found bounded worst arrival launch
              if {$bounded} {
                lassign [input_checks $port $transition $side 1] found bounded worst arrival launch
              }
              set single [expr {!$bounded && [dict size $found] == 1 && $slack ne "" && abs($slack - $worst) < 1e-13}]
              if {$bounded == 2 && $clock_index > 0} {
                dict for {key value} [dict get $bound_checks $name $transition $side 0] {
                  if {![dict exists $found $key] || abs($value - [dict get $found $key]) > 1e-4} {
                    fail "$name $transition $side: the bound's requirement $key moves with the clock transition"
                  }
                }
              }
              dict set reference $name $transition $side [list $found $slack $single $bounded]
              if {$clock_index == 0} {
                dict set first_reference $name $transition $side [list $found $slack $single $bounded $arrival $launch]
              }
            } elseif {$point == 0} {
              lassign [dict get $first_reference $name $transition $side] first first_slack single bounded first_arrival launch
              set shift_key [list $launch $side $transition]
              if {![dict exists $arrival_shift $shift_key]} {
                # the first port on this clock is searched, and gives the shift
                lassign [input_checks $port $transition $side 0] found bounded worst arrival
                dict set arrival_shift $shift_key [expr {$arrival - $first_arrival}]
                set check $found
              } else {
                set check {}
              }
              set moved [expr {[dict get $arrival_shift $shift_key] * ($side eq "max" ? -1 : 1)}]
              set found {}
              dict for {key value} $first {
                dict set found $key [expr {$value + 1e9 * ($moved + $first_slack - $slack)}]
              }
              dict for {key value} $check {
                if {abs($value - [dict get $found $key]) > 1e-4} {
                  fail "$name $transition $side: the moved requirement $key [dict get $found $key] differs from the searched $value"
                }
              }
              dict set reference $name $transition $side [list $found $slack 1 0]
            } else {
              lassign [dict get $reference $name $transition $side] first first_slack single bounded
              if {$single} {
                set found {}
                dict for {key value} $first {
                  dict set found $key [expr {$value + 1e9 * ($first_slack - $slack)}]
                }
              } elseif {$bounded == 2 && $clock_index > 0} {
                set found [dict get $bound_checks $name $transition $side $point]
              } elseif {[dict size $first]} {
                lassign [input_checks $port $transition $side $bounded] found bounded worst
              } else {
                set found {}
              }
            }
            if {$clock_index == 0} {
              dict set bound_checks $name $transition $side $point $found
            }
            dict for {key value} $found {
              dict lappend checks [list $name $transition $side {*}$key] $value
            }
          }
        }
      }
    }

    puts "views: point $point inputs [expr {[clock milliseconds] - $::stamp}] ms"
    # outputs
    foreach name $outputs {
      set port [get_ports $name]
      foreach transition {rise fall} {
        foreach side {max min} {
          dict for {key value} [output_arrivals $port $transition $side] {
            dict lappend arrivals [list $name $transition $side {*}$key] $value
          }
          dict lappend slews [list $name $transition $side] [get_property $port slew_${side}_$transition]
        }
      }
    }
  }
  puts "views: clock transition $clock_slew done after [expr {[clock seconds] - $start}] s"
}

dict for {name ends} $stopped {
  puts "views: $name: the bound also ends at [join [dict keys $ends] {, }], with no capture clock, and is not modelled there"
}

# every arc needs a figure at every point of its table
proc complete {table count what} {
  dict for {key values} $table {
    if {[llength $values] != $count} {
      fail "$what [join $key] has [llength $values] of $count table points"
    }
  }
}
complete $checks [expr {[llength $clock_slews] * [llength $data_slews]}] "check"
complete $arrivals [expr {[llength $clock_slews] * $points}] "arrival"
complete $slews [expr {[llength $clock_slews] * $points}] "transition"

# port names and buses
set ports [lsort -dictionary [concat $clock_ports $data_inputs $outputs]]
set buses {}
set singles {}
foreach name $ports {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
    dict lappend buses $bus $index
  } else {
    lappend singles $name
  }
}
set clock_pin {}
foreach clock [all_clocks] {
  dict set clock_pin [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
}

proc row_values {values columns} {
  set rows {}
  for {set row 0} {$row < [llength $values] / $columns} {incr row} {
    lappend rows "\"[join [lmap value [lrange $values [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]] {format %.5f $value}] {, }]\""
  }
  return [join $rows ", \\\n            "]
}

proc table {stream indent group template values columns} {
  puts $stream "$indent$group ($template) \{"
  puts $stream "$indent  values ([row_values $values $columns]);"
  puts $stream "$indent\}"
}

proc write_pin {stream name indent side} {
  global checks arrivals slews insertion clock_ports data_inputs outputs clock_slews data_slews loads clock_pin
  puts $stream "$indent  pin (\"$name\") \{"
  set inner "$indent    "
  if {$name in $clock_ports} {
    puts $stream "${inner}direction : input;"
    puts $stream "${inner}clock : true;"
    puts $stream "${inner}capacitance : [format %.5f [net_load $name $side]];"
    puts $stream "${inner}max_transition : [lindex $clock_slews end];"
    set clock [lindex [dict keys [dict filter $clock_pin value $name]] 0]
    foreach type {min max} {
      set values {}
      foreach clock_slew $clock_slews {
        if {![dict exists $insertion $clock_slew $clock $type]} {
          fail "clock $clock reaches no register"
        }
        lappend values [dict get $insertion $clock_slew $clock $type]
      }
      puts $stream "${inner}timing () \{"
      puts $stream "${inner}  timing_type : ${type}_clock_tree_path;"
      puts $stream "${inner}  timing_sense : positive_unate;"
      table $stream "${inner}  " cell_rise bhs_insertion $values [llength $values]
      table $stream "${inner}  " cell_fall bhs_insertion $values [llength $values]
      puts $stream "${inner}\}"
    }
  } elseif {$name in $data_inputs} {
    puts $stream "${inner}direction : input;"
    puts $stream "${inner}capacitance : [format %.5f [net_load $name $side]];"
    puts $stream "${inner}max_transition : [lindex $data_slews end];"
    # setup and recovery from the late analysis, hold and removal from the early one
    set arcs {}
    dict for {key values} $checks {
      lassign $key port transition path_side role edge clock
      if {$port ne $name} {
        continue
      }
      if {($role in {setup recovery}) != ($path_side eq "max")} {
        fail "$name has a $role check in the $path_side analysis"
      }
      dict set arcs [list $role $edge $clock] $transition $values
    }
    foreach arc [lsort [dict keys $arcs]] {
      lassign $arc role edge clock
      puts $stream "${inner}timing () \{"
      puts $stream "${inner}  related_pin : \"[dict get $clock_pin $clock]\";"
      puts $stream "${inner}  timing_type : ${role}_$edge;"
      foreach transition {rise fall} {
        if {[dict exists $arcs $arc $transition]} {
          table $stream "${inner}  " ${transition}_constraint bhs_check [dict get $arcs $arc $transition] [llength $data_slews]
        }
      }
      puts $stream "${inner}\}"
    }
  } else {
    puts $stream "${inner}direction : output;"
    puts $stream "${inner}capacitance : 0.0;"
    puts $stream "${inner}max_capacitance : [format %.4f [expr {[lindex $loads end] - [net_load $name max]}]];"
    set arcs {}
    dict for {key values} $arrivals {
      lassign $key port transition path_side clock edge
      if {$port eq $name} {
        dict set arcs [list $clock $edge] $path_side $transition $values
      }
    }
    foreach arc [lsort [dict keys $arcs]] {
      lassign $arc clock edge
      foreach path_side {max min} {
        foreach transition {rise fall} {
          if {![dict exists $arcs $arc $path_side $transition]} {
            fail "$name has no [expr {$path_side eq "max" ? "late" : "early"}] $transition arrival from $clock"
          }
        }
      }
      puts $stream "${inner}timing () \{"
      puts $stream "${inner}  related_pin : \"[dict get $clock_pin $clock]\";"
      puts $stream "${inner}  timing_type : ${edge}_edge;"
      foreach transition {rise fall} {
        table $stream "${inner}  " cell_$transition bhs_delay [dict get $arcs $arc $side $transition] [llength $loads]
        table $stream "${inner}  " ${transition}_transition bhs_delay [dict get $slews [list $name $transition $side]] [llength $loads]
      }
      puts $stream "${inner}\}"
    }
  }
  puts $stream "$indent  \}"
}

# one library for the late analysis and one for the early, alike but for the clock-to-output
# tables, so that the timer pairs their arcs
regexp {_(\d+)p(\d+)V_(m?)(\d+)C$} $cell_views($corner) -> volts decimals minus degrees
set area [expr {[[$block getDieArea] dx] * [[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])**2}]
foreach side {max min} path [list $late_model $early_model] label {late early} {
  set stream [open $path w]
  puts $stream "library (${cell}_${corner}_${mode}_$label) \{"
  puts $stream "  comment : \"$cell in $mode mode at the $corner corner ($cell_views($corner)), $label analysis\";"
  puts $stream "  delay_model : table_lookup;"
  puts $stream "  time_unit : \"1ns\";"
  puts $stream "  voltage_unit : \"1V\";"
  puts $stream "  current_unit : \"1uA\";"
  puts $stream "  pulling_resistance_unit : \"1kohm\";"
  puts $stream "  leakage_power_unit : \"1pW\";"
  puts $stream "  capacitive_load_unit (1, pf);"
  puts $stream "  nom_process : 1;"
  puts $stream "  nom_voltage : $volts.$decimals;"
  puts $stream "  nom_temperature : [expr {$minus eq "m" ? -$degrees : $degrees}];"
  foreach edge {rise fall} {
    puts $stream "  input_threshold_pct_$edge : 50;"
    puts $stream "  output_threshold_pct_$edge : 50;"
    puts $stream "  slew_lower_threshold_pct_$edge : 20;"
    puts $stream "  slew_upper_threshold_pct_$edge : 80;"
  }
  puts $stream "  slew_derate_from_library : 1;"
  puts $stream "  lu_table_template (bhs_check) \{"
  puts $stream "    variable_1 : related_pin_transition;"
  puts $stream "    variable_2 : constrained_pin_transition;"
  puts $stream "    index_1 (\"[join $clock_slews {, }]\");"
  puts $stream "    index_2 (\"[join $data_slews {, }]\");"
  puts $stream "  \}"
  puts $stream "  lu_table_template (bhs_delay) \{"
  puts $stream "    variable_1 : input_net_transition;"
  puts $stream "    variable_2 : total_output_net_capacitance;"
  puts $stream "    index_1 (\"[join $clock_slews {, }]\");"
  puts $stream "    index_2 (\"[join $loads {, }]\");"
  puts $stream "  \}"
  puts $stream "  lu_table_template (bhs_insertion) \{"
  puts $stream "    variable_1 : input_net_transition;"
  puts $stream "    index_1 (\"[join $clock_slews {, }]\");"
  puts $stream "  \}"
  dict for {bus indices} $buses {
    puts $stream "  type (${bus}_bus) \{"
    puts $stream "    base_type : array;"
    puts $stream "    data_type : bit;"
    puts $stream "    bit_width : [llength $indices];"
    puts $stream "    bit_from : [tcl::mathfunc::max {*}$indices];"
    puts $stream "    bit_to : [tcl::mathfunc::min {*}$indices];"
    puts $stream "    downto : true;"
    puts $stream "  \}"
  }
  puts $stream "  cell ($cell) \{"
  puts $stream "    area : [format %.1f $area];"
  puts $stream "    is_macro_cell : true;"
  puts $stream "    dont_touch : true;"
  puts $stream "    dont_use : true;"
  puts $stream "    interface_timing : true;"
  foreach name $singles {
    write_pin $stream $name "  " $side
  }
  dict for {bus indices} $buses {
    set first "$bus\[[tcl::mathfunc::max {*}$indices]\]"
    puts $stream "    bus ($bus) \{"
    puts $stream "      bus_type : ${bus}_bus;"
    puts $stream "      direction : [expr {$first in $outputs ? "output" : "input"}];"
    foreach index [lsort -integer -decreasing $indices] {
      write_pin $stream "$bus\[$index\]" "    " $side
    }
    puts $stream "    \}"
  }
  puts $stream "  \}"
  puts $stream "\}"
  close $stream
  written $path "timing_type : "
}
puts "views: $mode model at the $corner corner in [expr {[clock seconds] - $start}] s"
