set block [ord::get_db_block]

# sinks behind the buffers that synthesis and earlier repairs left on a net
proc scan_tree_sinks {net} {
  set sinks {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lassign [scan_tree_sinks [[$inst findITerm X] getNet]] more inner
      lappend sinks {*}$more
      lappend buffers $inst {*}$inner
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $buffers]
}

# split points {x y object} into parts of equal count, halving along the longer side
proc split_points {points parts} {
  if {$parts == 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set first [expr {$parts / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $first / $parts))}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_points [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# macros with their halos, where no row is left for a buffer
set scan_tree_keepouts {}
set halo [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend scan_tree_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc inside_keepout {x y} {
  foreach box $::scan_tree_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

# a group's centre inside a macro goes to the nearest free edge of its keep-out
proc free_place {x y} {
  set box [inside_keepout $x $y]
  if {$box eq ""} {
    return [list $x $y]
  }
  lassign $box x0 y0 x1 y1
  set choices [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
  foreach choice [lsort -integer -index 0 $choices] {
    lassign $choice distance cx cy
    if {[inside_keepout $cx $cy] eq ""} {
      return [list $cx $cy]
    }
  }
  return [lrange [lindex [lsort -integer -index 0 $choices] 0] 1 2]
}

# one level of the tree: the driver's sinks in groups of at most fanout^level, each group
# behind a buffer at its centre
proc build_level {name driver_net points level} {
  global scan_tree_fanout scan_tree_buffer scan_tree_count scan_tree_levels
  set block [ord::get_db_block]
  if {$level == 0} {
    foreach point $points {
      [lindex $point 2] connect $driver_net
    }
    return
  }
  set capacity [expr {int(pow($scan_tree_fanout, $level))}]
  set parts [expr {([llength $points] + $capacity - 1) / $capacity}]
  set master [[ord::get_db] findMaster $scan_tree_buffer]
  foreach group [split_points $points $parts] {
    set x [expr {int([::tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group])}]
    set y [expr {int([::tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group])}]
    lassign [free_place $x $y] x y
    set index [incr scan_tree_count($name)]
    # buffer and net names differ, since a Verilog netlist cannot hold a cell and a wire of one name
    set buffer [odb::dbInst_create $block $master ${name}_tree_buffer_$index]
    set net [odb::dbNet_create $block ${name}_tree_$index]
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend scan_tree_levels($name,$level) $buffer
    build_level $name $net [lmap point $group {list [lindex $point 0] [lindex $point 1] [lindex $point 2]}] \
      [expr {$level - 1}]
  }
}

foreach port {scan_en scan_mode} {
  set port_net [[$block findBTerm $port] getNet]
  lassign [scan_tree_sinks $port_net] sinks buffers
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }

  # the root sits beside the pin, so the port sees one buffer's input
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $scan_tree_buffer] ${port}_tree_root_buffer]
  set root_net [odb::dbNet_create $block ${port}_tree_root]
  [$root findITerm A] connect $port_net
  [$root findITerm X] connect $root_net
  $port_net setDoNotTouch 1
  $root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [[$block getCoreArea] yMin]
  $root setPlacementStatus PLACED

  set points {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set levels 0
  while {pow($scan_tree_fanout, $levels + 1) < [llength $points]} {
    incr levels
  }
  set scan_tree_count($port) 0
  build_level $port $root_net $points $levels
  set scan_tree_levels($port,[expr {$levels + 1}]) [list $root]
  set scan_tree_depth($port) [expr {$levels + 1}]
  puts "scan tree: $port, [llength $sinks] sinks, [llength $buffers] buffers removed,\
    [expr {$scan_tree_count($port) + 1}] buffers in [expr {$levels + 1}] levels"
}

# sizing from the leaves up, each buffer the smallest whose own and its sinks' slew meet the target
# a resized cell's nets lose their parasitics until the next estimate, so a whole level is
# resized and estimated at a time
foreach port {scan_en scan_mode} {
  for {set level 1} {$level <= $scan_tree_depth($port)} {incr level} {
    set pending [lmap buffer $scan_tree_levels($port,$level) {$buffer getName}]
    foreach master $scan_tree_sizes {
      set cell [lindex [get_lib_cells */$master] 0]
      foreach name $pending {
        replace_cell [get_cells $name] $cell
      }
      estimate_parasitics -placement
      set slow {}
      foreach name $pending {
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"]
        set slew [tcl::mathfunc::max [get_property [get_pins $name/X] slew_max] \
          {*}[lmap pin $loads {get_property $pin slew_max}]]
        if {$slew > $scan_tree_slew} {
          lappend slow $name
        }
      }
      set pending $slow
      if {[llength $pending] == 0} {
        break
      }
    }
  }
}
set sized {}
foreach {key buffers} [array get scan_tree_levels] {
  foreach buffer $buffers {
    dict incr sized [[$buffer getMaster] getName]
  }
}
puts "scan tree: buffers [join [lmap {master count} $sized {list $count $master}] {, }]"

# supplies, before the hold, since global_connect passes over do-not-touch cells
global_connect

# the trees are built here on placed cells, and later repairs leave them alone
foreach port {scan_en scan_mode} {
  foreach {key buffers} [array get scan_tree_levels $port,*] {
    foreach buffer $buffers {
      $buffer setDoNotTouch 1
      [[$buffer findITerm X] getNet] setDoNotTouch 1
    }
  }
  set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
  set arrival [sta::format_time [[lindex $paths 0] data_arrival_time] 3]
  puts "scan tree: $port settles in $arrival ns at placement, slack [sta::format_time [[lindex $paths 0] slack] 3] ns"
}
