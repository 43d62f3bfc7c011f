set netlist_table $::env(VIEWS_COMPARE_NETLIST)
set model_table $::env(VIEWS_COMPARE_MODEL)
set report $::env(VIEWS_COMPARE_REPORT)
set summary $::env(VIEWS_COMPARE_SUMMARY)
set revision $::env(VIEWS_COMPARE_REVISION)
set limit $::env(VIEWS_COMPARE_LIMIT)
set untimed_patterns $::env(VIEWS_COMPARE_UNTIMED)
set untimed_listed [expr {[info exists ::env(VIEWS_COMPARE_UNTIMED_LISTED)] ? $::env(VIEWS_COMPARE_UNTIMED_LISTED) : 1}]

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# each table as a dict: ports, clocks, untimed ports, points, figures and unchecked figures;
# a line of another form fails
proc read_table {path} {
  set table [dict create ports {} clocks {} untimed {} points {} figures {} unchecked {} stopped {}]
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
    return $table
  }
  set stream [open $path]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    if {[regexp {^port (\S+) (input|output)$} $line -> name direction]} {
      dict set table ports $name $direction
    } elseif {[regexp {^clock (\S+)$} $line -> name]} {
      dict set table clocks $name 1
    } elseif {[regexp {^untimed (\S+)$} $line -> name]} {
      dict set table untimed $name 1
    } elseif {[regexp {^point (\S+) (\S+) (\S+)$} $line -> point slew load]} {
      dict set table points $point [list $slew $load]
    } elseif {[regexp {^figure (\S+) (\S+) (setup|hold|late|early) (rise|fall) (-?\d+\.\d+) (\S+)$} $line -> point name figure transition value clock]} {
      dict set table figures [list $point $name $figure $transition $clock] $value
    } elseif {[regexp {^stopped (\S+) (\S+)$} $line -> name end]} {
      dict set table stopped $name $end 1
    } elseif {[regexp {^unchecked (\S+) (\S+) (setup|hold|late|early) (rise|fall)$} $line -> point name figure transition]} {
      dict set table unchecked [list $point $name $figure $transition] 1
    } elseif {[regexp {^(missing|direction|extra|unlaunched|through) (\S+) (.*)$} $line -> problem name detail]} {
      fail "$path: $problem $name $detail"
    } else {
      fail "$path line $number is not understood: $line"
    }
  }
  close $stream
  return $table
}

set netlist [read_table $netlist_table]
set model [read_table $model_table]

# ports, clocks and points alike on both sides
dict for {name direction} [dict get $netlist ports] {
  if {![dict exists $model ports $name]} {
    fail "$name is a port of the netlist and not of the model"
  } elseif {[dict get $model ports $name] ne $direction} {
    fail "$name: $direction in the netlist, [dict get $model ports $name] in the model"
  }
}
dict for {name direction} [dict get $model ports] {
  if {![dict exists $netlist ports $name]} {
    fail "$name is a port of the model and not of the netlist"
  }
}
foreach kind {clocks untimed} label {"a clock" "untimed"} {
  dict for {name flag} [dict get $netlist $kind] {
    if {![dict exists $model $kind $name]} {
      fail "$name is $label in the netlist, not in the model"
    }
  }
  dict for {name flag} [dict get $model $kind] {
    if {![dict exists $netlist $kind $name]} {
      fail "$name is $label in the model, not in the netlist"
    }
  }
}
if {[dict get $netlist points] ne [dict get $model points]} {
  fail "the points differ: [dict get $netlist points] in the netlist, [dict get $model points] in the model"
}
if {![dict size [dict get $netlist points]]} {
  fail "the netlist table has no point"
}

# an untimed port in the func mode is one that the constraints hold constant
if {$untimed_listed} {
  dict for {name flag} [dict get $netlist untimed] {
    set listed 0
    foreach pattern $untimed_patterns {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    if {!$listed} {
      fail "$name is not timed in the netlist"
    }
  }
  dict for {name direction} [dict get $netlist ports] {
    foreach pattern $untimed_patterns {
      if {[string match $pattern $name] && ![dict exists $netlist untimed $name]} {
        fail "$name is listed as untimed but is timed"
      }
    }
  }
}

# differences by figure, model less netlist
set rows {}
dict for {key netlist_value} [dict get $netlist figures] {
  lassign $key point name figure transition clock
  if {![dict exists $model figures $key]} {
    if {[dict exists $model unchecked [list $point $name $figure $transition]]} {
      fail "$name: $figure $transition at point $point is checked against $clock in the netlist only"
    } else {
      fail "$name: $figure $transition at point $point against $clock in the netlist, not in the model"
    }
    continue
  }
  set model_value [dict get $model figures $key]
  lappend rows [list $name $figure $transition $point $clock $netlist_value $model_value [expr {$model_value - $netlist_value}]]
}
dict for {key model_value} [dict get $model figures] {
  if {![dict exists $netlist figures $key]} {
    lassign $key point name figure transition clock
    fail "$name: $figure $transition at point $point against $clock in the model, not in the netlist"
  }
}
set compared [llength $rows]
if {!$compared} {
  fail "no port figure was compared"
}

# groups are the port names without their bit index
set groups {}
set counts {}
set over 0
foreach row $rows {
  lassign $row name figure transition point clock netlist_value model_value difference
  regsub {\[\d+\]$} $name {} group
  set key [list $group $figure]
  if {![dict exists $groups $key] || abs($difference) > abs([lindex [dict get $groups $key] 7])} {
    dict set groups $key $row
  }
  dict set counts $key $name 1
  if {abs($difference) > $limit} {
    incr over
    fail [format "%s %s %s at point %s differs by %+.3f ns, over %.3f ns" $name $figure $transition $point $difference $limit]
  }
}
set ranked [lsort -decreasing -command {apply {{a b} {
  set x [expr {abs([lindex $a 7])}]
  set y [expr {abs([lindex $b 7])}]
  expr {$x < $y ? -1 : ($x > $y ? 1 : 0)}
}}} $rows]
set row_format "%-16s %-6s %-4s %-11s %-10s %9.3f %9.3f %+9.3f"
set head_format "%-16s %-6s %-4s %-11s %-10s %9s %9s %9s"

# full table
set stream [open $report w]
puts $stream "Revision $revision, model $model_table against netlist $netlist_table"
puts $stream "Setup and hold are the requirements at the port (ns), late and early the clock-to-output times (ns)."
puts $stream ""
puts $stream [format $head_format port figure edge point clock netlist model difference]
foreach row $rows {
  puts $stream [format $row_format {*}$row]
}
close $stream

# short record
set stream [open $summary w]
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts $stream "Revision $revision"
puts $stream ""
set point_names [lmap {point values} [dict get $netlist points] {
  lassign $values slew load
  expr {$point eq "constraints" ? "constraints (the drivers and loads of sign-off)" : "$point ($slew ns, $load pF)"}
}]
puts $stream "Points: [join $point_names {, }]."
puts $stream "$compared figures compared, $over over $limit ns, [llength $failures] failures in all."
dict for {name ends} [dict get $netlist stopped] {
  puts $stream "Not compared: the bound from $name also ends at [join [lsort -dictionary [dict keys $ends]] {, }], pins without a capture clock."
}
if {[llength $ranked]} {
  lassign [lindex $ranked 0] name figure transition point clock netlist_value model_value difference
  puts $stream [format "Largest difference %+.3f ns at %s %s %s, point %s (netlist %.3f ns, model %.3f ns)." \
    $difference $name $figure $transition $point $netlist_value $model_value]
}
# the largest difference of each kind of figure, in the ranked order
foreach label {"at the inputs" "late at the outputs" "early at the outputs"} figures {{setup hold} late early} {
  set found 0
  foreach row $ranked {
    lassign $row name figure transition point clock netlist_value model_value difference
    if {$figure in $figures} {
      puts $stream [format "Largest %s: %+.3f ns, %s %s %s at point %s." $label $difference $name $figure $transition $point]
      set found 1
      break
    }
  }
  if {!$found} {
    puts $stream "Largest $label: none compared."
  }
}
puts $stream ""
puts $stream [format "%-16s %-6s %5s %-4s %-11s %9s %9s %9s" group figure ports edge point netlist model difference]
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign [dict get $groups $key] name figure transition point clock netlist_value model_value difference
  puts $stream [format "%-16s %-6s %5d %-4s %-11s %9.3f %9.3f %+9.3f" {*}$key [dict size [dict get $counts $key]] \
    $transition $point $netlist_value $model_value $difference]
}
puts $stream ""
foreach message [lrange $failures 0 9] {
  puts $stream "views-compare: FAIL $message"
}
if {[llength $failures] > 10} {
  puts $stream "views-compare: FAIL and [expr {[llength $failures] - 10}] more"
}
puts $stream "views-compare: $verdict revision $revision, [llength $failures] failures"
close $stream

foreach message $failures {
  puts "views-compare: FAIL $message"
}
puts "views-compare: $verdict revision $revision, $compared figures compared, [llength $failures] failures, report in $report"
exit [expr {[llength $failures] ? 1 : 0}]
