proc finish {status message} {
  puts "eco_touch: $status $message"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

# standard cells and macros of one database by instance name, each as master, x, y and orientation
proc load {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "$path is missing"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$path holds no design"
  }
  set block [$chip getBlock]
  set cells [dict create]
  set macros [dict create]
  set fillers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set place [list $master_name {*}[$inst getLocation] [$inst getOrient]]
    if {[$master isBlock]} {
      dict set macros [$inst getName] $place
    } elseif {[$master isFiller] || [regexp {^sg13g2_(fill|decap)_} $master_name]} {
      incr fillers
    } else {
      dict set cells [$inst getName] $place
    }
  }
  set die [$block getDieArea]
  return [dict create design [$block getName] units [$block getDbUnitsPerMicron] \
    die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    cells $cells macros $macros fillers $fillers]
}

proc place_text {place units} {
  lassign $place master x y orient
  return [format "%s (%.2f, %.2f) %s" $master [expr {double($x) / $units}] [expr {double($y) / $units}] $orient]
}

proc compare {} {
  set base_path [setting ECO_TOUCH_BASE]
  set final_path [setting ECO_TOUCH_FINAL]
  set report_path [setting ECO_TOUCH_REPORT]
  set limit [setting ECO_TOUCH_LIMIT 3.0]
  if {![string is double -strict $limit] || $limit < 0} {
    error "ECO_TOUCH_LIMIT is $limit, not a percentage"
  }

  # a report left from an earlier run must not stand for this one
  file delete -force $report_path
  file mkdir [file dirname $report_path]
  set ::report_path $report_path

  set base [load $base_path]
  set final [load $final_path]
  set units [dict get $base units]
  set base_cells [dict get $base cells]
  set final_cells [dict get $final cells]
  set base_count [dict size $base_cells]
  if {$base_count == 0} {
    error "$base_path holds no standard cells"
  }

  # same design and outline
  set mismatches {}
  foreach key {design units die} {
    if {[dict get $base $key] ne [dict get $final $key]} {
      lappend mismatches "the $key differs: [dict get $base $key] in the base, [dict get $final $key] in the final database"
    }
  }

  # macros are frozen
  set base_macros [dict get $base macros]
  set final_macros [dict get $final macros]
  dict for {name place} $base_macros {
    if {![dict exists $final_macros $name]} {
      lappend mismatches "macro $name is missing from the final database"
    } elseif {[dict get $final_macros $name] ne $place} {
      lappend mismatches "macro $name is [place_text [dict get $final_macros $name] $units],\
        [place_text $place $units] in the base"
    }
  }
  dict for {name place} $final_macros {
    if {![dict exists $base_macros $name]} {
      lappend mismatches "macro $name is not in the base"
    }
  }

  # standard cells
  set added {}
  set removed {}
  set resized {}
  set moved {}
  set touched [dict create]
  dict for {name place} $base_cells {
    if {![dict exists $final_cells $name]} {
      lappend removed "$name [place_text $place $units]"
      dict set touched $name 1
      continue
    }
    set other [dict get $final_cells $name]
    if {[lindex $place 0] ne [lindex $other 0]} {
      lappend resized "$name [lindex $place 0] -> [lindex $other 0]"
      dict set touched $name 1
    }
    if {[lrange $place 1 3] ne [lrange $other 1 3]} {
      lappend moved "$name [place_text $place $units] -> [place_text $other $units]"
      dict set touched $name 1
    }
  }
  dict for {name place} $final_cells {
    if {![dict exists $base_cells $name]} {
      lappend added "$name [place_text $place $units]"
      dict set touched $name 1
    }
  }
  set total [dict size $touched]
  set percent [expr {100.0 * $total / $base_count}]
  set allowed [expr {int(floor($limit * $base_count / 100.0 + 1e-9))}]

  # report
  set file [open $report_path w]
  puts $file "base   $base_path"
  puts $file "final  $final_path"
  puts $file ""
  puts $file "Counted cells are every instance that is neither a macro nor fill. Fill is an instance"
  puts $file "whose master is a spacer or is named sg13g2_fill_* or sg13g2_decap_*. Antenna diodes,"
  puts $file "tie cells, buffers and delay cells are counted. A cell both resized and moved is listed"
  puts $file "under both but counted once in the total. Connections are not compared."
  puts $file ""
  puts $file [format "%-8s %8s %8s" "" base final]
  puts $file [format "%-8s %8d %8d" cells $base_count [dict size $final_cells]]
  puts $file [format "%-8s %8d %8d" fill [dict get $base fillers] [dict get $final fillers]]
  puts $file [format "%-8s %8d %8d" macros [dict size $base_macros] [dict size $final_macros]]
  puts $file ""
  puts $file [format "%-8s %8d" added [llength $added]]
  puts $file [format "%-8s %8d" removed [llength $removed]]
  puts $file [format "%-8s %8d" resized [llength $resized]]
  puts $file [format "%-8s %8d" moved [llength $moved]]
  puts $file [format "%-8s %8d" touched $total]
  puts $file [format "percent  %8.3f" $percent]
  puts $file [format "limit    %8.3f  (%d cells)" $limit $allowed]
  puts $file ""
  puts $file "mismatches [llength $mismatches]"
  foreach line $mismatches {
    puts $file "  $line"
  }
  foreach {label lines} [list added $added removed $removed resized $resized moved $moved] {
    puts $file ""
    puts $file "$label [llength $lines]"
    foreach line [lsort $lines] {
      puts $file "  $line"
    }
  }
  close $file

  puts [format "eco_touch: %d added, %d removed, %d resized, %d moved, report in %s" \
    [llength $added] [llength $removed] [llength $resized] [llength $moved] $report_path]
  foreach line [lrange $mismatches 0 19] {
    puts "eco_touch: $line"
  }
  set figures [format "%d of %d cells touched (%.3f%%)" $total $base_count $percent]
  set reasons {}
  if {[llength $mismatches] > 0} {
    lappend reasons "macros or design differ from the base ([llength $mismatches])"
  }
  if {$total > $allowed} {
    lappend reasons [format "%s, over the %.3f%% limit (%d cells)" $figures $limit $allowed]
  } else {
    lappend reasons [format "%s, within the %.3f%% limit (%d cells)" $figures $limit $allowed]
  }
  if {[llength $mismatches] > 0 || $total > $allowed} {
    finish FAIL [join $reasons ", "]
  }
  finish PASS [lindex $reasons 0]
}

# any error is a failure, and is written to the report where one is named
if {[catch compare message]} {
  if {[info exists report_path] && ![catch {open $report_path w} file]} {
    puts $file "error: $message"
    close $file
  }
  finish FAIL "error: $message"
}
