set netlist_table $::env(VIEWS_COMPARE_NETLIST)
set model_table $::env(VIEWS_COMPARE_MODEL)
set report $::env(VIEWS_COMPARE_REPORT)
set summary $::env(VIEWS_COMPARE_SUMMARY)
set revision $::env(VIEWS_COMPARE_REVISION)
set limit $::env(VIEWS_COMPARE_LIMIT)
set untimed_patterns $::env(VIEWS_COMPARE_UNTIMED)

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# each table as {port {kind value ...}}; a line of another form fails
proc read_table {path} {
  set table {}
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
    return $table
  }
  set stream [open $path]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    if {[regexp {^port (\S+) (input|output)$} $line -> name direction]} {
      dict set table $name direction $direction
    } elseif {[regexp {^clock (\S+)$} $line -> name]} {
      dict set table $name kind clock
    } elseif {[regexp {^untimed (\S+) (input|output)$} $line -> name direction]} {
      dict set table $name kind untimed
    } elseif {[regexp {^(input|output) (\S+) (setup|hold|late|early) (-?\d+\.\d+) (\S+)$} $line -> kind name figure value clock]} {
      dict set table $name kind $kind
      dict set table $name $figure $clock $value
    } elseif {[regexp {^unchecked (\S+) (setup|hold|late|early)$} $line -> name figure]} {
      dict set table $name $figure none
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

# differences by port, model less netlist
set rows {}
set compared 0
dict for {name netlist_port} $netlist {
  if {![dict exists $model $name]} {
    fail "$name is a port of the netlist and not of the model"
    continue
  }
  set model_port [dict get $model $name]
  foreach key {direction kind} {
    set left [expr {[dict exists $netlist_port $key] ? [dict get $netlist_port $key] : "none"}]
    set right [expr {[dict exists $model_port $key] ? [dict get $model_port $key] : "none"}]
    if {$left ne $right} {
      fail "$name: $key $left in the netlist, $right in the model"
    }
  }
  if {![dict exists $netlist_port kind]} {
    fail "$name has no figure"
    continue
  }
  set kind [dict get $netlist_port kind]
  set listed 0
  foreach pattern $untimed_patterns {
    if {[string match $pattern $name]} {
      set listed 1
    }
  }
  if {$kind eq "untimed"} {
    if {!$listed} {
      fail "$name is not timed in the netlist"
    }
    continue
  }
  if {$listed} {
    fail "$name is listed as untimed but is a timed $kind port"
  }
  if {$kind eq "clock"} {
    continue
  }
  set figures [expr {$kind eq "input" ? {setup hold} : {late early}}]
  foreach figure $figures {
    set left [expr {[dict exists $netlist_port $figure] ? [dict get $netlist_port $figure] : "absent"}]
    set right [expr {[dict exists $model_port $figure] ? [dict get $model_port $figure] : "absent"}]
    if {$left eq "absent" || $right eq "absent"} {
      fail "$name: no $figure figure in the [expr {$left eq "absent" ? "netlist" : "model"}] table"
      continue
    }
    if {$left eq "none" && $right eq "none"} {
      continue
    }
    if {$left eq "none" || $right eq "none"} {
      fail "$name: $figure is checked in the [expr {$left eq "none" ? "model" : "netlist"}] only"
      continue
    }
    dict for {clock netlist_value} $left {
      if {![dict exists $right $clock]} {
        fail "$name: $figure against [expr {$clock eq "none" ? "no clock (a path delay end)" : $clock}] in the netlist, not in the model"
        continue
      }
      set model_value [dict get $right $clock]
      set difference [expr {$model_value - $netlist_value}]
      lappend rows [list $name $figure $clock $netlist_value $model_value $difference]
      incr compared
    }
    dict for {clock model_value} $right {
      if {![dict exists $left $clock]} {
        fail "$name: $figure against $clock in the model, not in the netlist"
      }
    }
  }
}
dict for {name model_port} $model {
  if {![dict exists $netlist $name]} {
    fail "$name is a port of the model and not of the netlist"
  }
}
if {!$compared} {
  fail "no port figure was compared"
}

# groups are the port names without their bit index
set groups {}
set counts {}
set over 0
foreach row $rows {
  lassign $row name figure clocks netlist_value model_value difference
  regsub {\[\d+\]$} $name {} group
  set key [list $group $figure]
  if {![dict exists $groups $key] || abs($difference) > abs([lindex [dict get $groups $key] 5])} {
    dict set groups $key $row
  }
  dict incr counts $key
  if {abs($difference) > $limit} {
    incr over
    fail [format "%s %s differs by %+.3f ns, over %.3f ns" $name $figure $difference $limit]
  }
}
set ranked [lsort -decreasing -command {apply {{a b} {
  set x [expr {abs([lindex $a 5])}]
  set y [expr {abs([lindex $b 5])}]
  expr {$x < $y ? -1 : ($x > $y ? 1 : 0)}
}}} $rows]

# full table
set stream [open $report w]
puts $stream "Revision $revision, slow corner, model $model_table against netlist $netlist_table"
puts $stream "Setup and hold are the requirements at the port (ns), late and early the clock-to-output times (ns)."
puts $stream ""
puts $stream [format "%-16s %-6s %-10s %9s %9s %9s" port figure clock netlist model difference]
foreach row $rows {
  lassign $row name figure clocks netlist_value model_value difference
  puts $stream [format "%-16s %-6s %-10s %9.3f %9.3f %+9.3f" $name $figure $clocks $netlist_value $model_value $difference]
}
close $stream

# short record
set stream [open $summary w]
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts $stream "Revision $revision"
puts $stream ""
puts $stream "$compared figures compared, $over over $limit ns, [llength $failures] failures in all."
if {[llength $ranked]} {
  lassign [lindex $ranked 0] name figure clocks netlist_value model_value difference
  puts $stream [format "Largest difference %+.3f ns at %s %s (netlist %.3f ns, model %.3f ns)." $difference $name $figure $netlist_value $model_value]
}
puts $stream ""
puts $stream [format "%-16s %-6s %7s %9s %9s %9s" group figure ports netlist model difference]
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign [dict get $groups $key] name figure clocks netlist_value model_value difference
  puts $stream [format "%-16s %-6s %7d %9.3f %9.3f %+9.3f" {*}$key [dict get $counts $key] $netlist_value $model_value $difference]
}
puts $stream ""
puts $stream "Worst five:"
puts $stream [format "%-16s %-6s %-10s %9s %9s %9s" port figure clock netlist model difference]
foreach row [lrange $ranked 0 4] {
  lassign $row name figure clocks netlist_value model_value difference
  puts $stream [format "%-16s %-6s %-10s %9.3f %9.3f %+9.3f" $name $figure $clocks $netlist_value $model_value $difference]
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
