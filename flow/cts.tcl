source flow/settings.tcl
set_thread_count $::env(THREADS)
read_db $::env(PNR_DIR)/4_repair.odb

# slow and fast corners
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_views($corner).lib
  foreach master [list $delay_master {*}$coef_masters $plan_master] {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$sram_views($corner).lib
  }
}
read_sdc constraints/bhs_slice.func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set reports $::env(PNR_DIR)/reports

# trunk axis from the clock pin
set clock_pin [$block findBTerm clk_sample]
set pin_box [$clock_pin getBBox]
set axis_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set row_height 3.78

# spans along the axis that macros and their halos keep free of cells
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set trunk_half_width [expr {[ord::dbu_to_microns [$trunk_master getWidth]] / 2}]
set blocked {}
set lane_centres {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}]
  set right [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}]
  set bottom [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}]
  set top [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]
  if {$left < $axis_x + $trunk_half_width && $axis_x - $trunk_half_width < $right} {
    lappend blocked [list $bottom $top]
  }
  if {[$master getName] eq $delay_master} {
    lappend lane_centres [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

proc blocked_span {y} {
  foreach span $::blocked {
    lassign $span bottom top
    if {$bottom <= $y && $y <= $top} {
      return $span
    }
  }
  return {}
}

# trunk stops up the channel, about one step apart, ending at the middle of the lanes
set hub_y [expr {[tcl::mathop::+ {*}$lane_centres] / [llength $lane_centres]}]
if {[blocked_span $hub_y] ne {}} {
  error "cts: the middle of the lanes at y $hub_y lies under a macro"
}
set stops [list [expr {$core_bottom + $row_height}]]
while {1} {
  set next [expr {[lindex $stops end] + $trunk_step}]
  set span [blocked_span $next]
  if {$span ne {}} {
    set next [expr {[lindex $span 1] + $row_height}]
  }
  if {$next > $hub_y - $trunk_step / 2} {
    break
  }
  lappend stops $next
}
lappend stops $hub_y

# trunk buffers
# every buffer is inserted at the port and takes over its loads, so the stops are taken from
# the hub back to the pin, and the tool appends a number to the names given
set trunk_nets {clk_sample}
set hub_net ""
set index [llength $stops]
foreach y [lreverse $stops] {
  incr index -1
  insert_buffer -buffer_cell $trunk_buffer -net [get_nets clk_sample] -location [list $axis_x $y] \
    -buffer_name clock_trunk_$index -net_name clock_trunk_$index
  set buffer [[lindex [[$block findNet clk_sample] getITerms] 0] getInst]
  set output_net [[[$buffer findITerm X] getNet] getName]
  # the tree builder skips a net whose driver it takes for its own buffer
  $buffer setSourceType NETLIST
  if {$hub_net eq ""} {
    set hub_net $output_net
  } else {
    lappend trunk_nets $output_net
  }
  puts [format "cts: trunk buffer %s at %.1f %.1f" [$buffer getName] $axis_x $y]
}

# double width and spacing on the trunk
create_ndr -name clock_double -width {*2} -spacing {*2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_double -net $net
}

# tree below the hub
# the sample clock is defined at the hub for the tree builder alone, so that it finds the gated
# branches and the macro clock pins itself and balances them against the registers
set hub_pin [get_pins -of_objects [get_nets $hub_net] -filter "direction == output"]
create_clock -name clk_sample -period [get_property [get_clocks clk_sample] period] $hub_pin

# SRAM clock pins off the hub net
# the tree builder puts them on the clock gates' macro tree and matches that tree to the registers
# with chains of delay buffers, which came out late after routing, so they join the register tree
set macro_clock_pins {}
foreach iterm [[$block findNet $hub_net] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
    dict lappend macro_clock_pins [$iterm getInst] $iterm
  }
}
dict for {macro iterms} $macro_clock_pins {
  foreach iterm $iterms {
    $iterm disconnect
  }
}

# ingress and router gates off the hub net, their registers on it
# on the tree builder's gate tree, with their registers' insertion counted, they had every
# register delayed by 0.3 ns to match; without their registers, the derivative's register tree
# lost a level and took 26 more delay buffers to match the gate tree; so the tree is built
# as if ungated, and the registers go back behind their gates once it is built
set tapped_gates {}
set tapped_registers {}
set hub [$block findNet $hub_net]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  foreach pattern $tapped_gate_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend tapped_gates $inst
      [$inst findITerm CLK] disconnect
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          dict lappend tapped_registers $inst $iterm
          $iterm disconnect
          $iterm connect $hub
        }
      }
      break
    }
  }
}
puts "cts: [llength $tapped_gates] gates taken off the hub net, [llength [concat {*}[dict values $tapped_registers]]] of their registers put on it"

# leaf clusters of 8 keep every clock net within the kit's fanout limit
# the trunk carries its own rule, so the tree builder applies none (ODB-0445 in repair otherwise)
# the clock gates are the macro sinks, and small macro clusters keep far gates off one buffer
set insertion [expr {$tree_gate_insertion ? {} : {-no_insertion_delay}}]
if {$tree_leaf_buffer ne ""} {
  lappend insertion -sink_clustering_buffer $tree_leaf_buffer
}
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers {*}$insertion \
  -sink_clustering_enable -sink_clustering_size $tree_cluster_size \
  -sink_clustering_max_diameter $tree_cluster_diameter -distance_between_buffers $tree_buffer_distance \
  -macro_clustering_size $tree_macro_cluster_size -macro_clustering_max_diameter $tree_macro_cluster_diameter \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load
detailed_placement

# keep-outs of the macros and their halos, where no clock buffer may stand
set keepouts {}
set halo [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc free_place {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set choices [lsort -integer -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
      return [lrange [lindex $choices 0] 1 2]
    }
  }
  return [list $x $y]
}
# whether one of the two L-shaped paths from a point to an SRAM's clock pins crosses no macro,
# whose body the clock wires go round on Metal4
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc crosses {x0 y0 x1 y1 own} {
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$box eq $own} {
      continue
    }
    if {$x0 == $x1} {
      if {$x0 > $bx0 && $x0 < $bx1 && min($y0, $y1) < $by1 && max($y0, $y1) > $by0} {
        return 1
      }
    } elseif {$y0 > $by0 && $y0 < $by1 && min($x0, $x1) < $bx1 && max($x0, $x1) > $bx0} {
      return 1
    }
  }
  return 0
}
# the macro of the pins, if one is given, is left out of the crossing test, and the point must
# lie on the pins' side of it instead
proc clear_path {x y pin_x pin_y macro side} {
  set pin_x [expr {int($pin_x)}]
  set pin_y [expr {int($pin_y)}]
  set own {}
  if {$macro ne ""} {
    set box [$macro getBBox]
    set own [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {($side eq "bottom" && $y > [$box yMin]) || ($side eq "top" && $y < [$box yMax]) \
      || ($side eq "left" && $x > [$box xMin]) || ($side eq "right" && $x < [$box xMax])} {
      return 0
    }
  }
  return [expr {(![crosses $x $y $x $pin_y $own] && ![crosses $x $pin_y $pin_x $pin_y $own]) \
    || (![crosses $x $y $pin_x $y $own] && ![crosses $pin_x $y $pin_x $pin_y $own])}]
}

# SRAM clock pins on the register tree
# each macro gets a copy of the nearest ungated leaf buffer, fed from that leaf's own input net,
# midway between the pins and the leaf; the nearest leaf can hang on a parent across a macro from
# it, so with macro_clock_clear_path the leaf's parent must have a clear path to the pins
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc ungated {net} {
  while {[$net getName] ne $::hub_net} {
    if {$net in $::gated_nets} {
      return 0
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  if {[ungated [[$inst findITerm A] getNet]]} {
    lappend leaves $inst
  }
}
set index 0
dict for {macro iterms} $macro_clock_pins {
  set pin_x 0
  set pin_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set pin_x [expr {$pin_x + $x / [llength $iterms]}]
    set pin_y [expr {$pin_y + $y / [llength $iterms]}]
  }
  # the side of the macro that its clock pins lie on
  set box [$macro getBBox]
  set side [lindex [lsort -real -index 1 [list \
    [list bottom [expr {abs($pin_y - [$box yMin])}]] [list top [expr {abs($pin_y - [$box yMax])}]] \
    [list left [expr {abs($pin_x - [$box xMin])}]] [list right [expr {abs($pin_x - [$box xMax])}]]]] 0 0]
  set nearest ""
  set distance Inf
  foreach leaf $leaves {
    # with macro_clock_clear_path, only a leaf whose parent buffer, judged where the step below
    # will move it (the centre of its leaves), drives only leaves and has a path to the pins
    # clear of every macro, so that the wire to the copy neither starts high in the tree nor
    # has to go round a macro
    lassign [$leaf getLocation] x y
    if {$macro_clock_clear_path} {
      # a leaf of the register tree, not of the tree that the builder matched to the gates
      set register_tree 0
      set net [[$leaf findITerm A] getNet]
      while {$net ne "NULL" && [$net getName] ne $hub_net} {
        set driver [net_driver $net]
        if {[string match clkbuf_regs_* [$driver getName]]} {
          set register_tree 1
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      if {!$register_tree} {
        continue
      }
      # the parent's leaves, the copy among them midway between the leaf and the pins
      set sx [expr {($x + int($pin_x)) / 2}]
      set sy [expr {($y + int($pin_y)) / 2}]
      set children 1
      foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [[$iterm getInst] getLocation] cx cy
        incr sx $cx
        incr sy $cy
        incr children
      }
      lassign [free_place [expr {$sx / $children}] [expr {$sy / $children}]] parent_x parent_y
      lassign [[net_driver [[$leaf findITerm A] getNet]] getLocation] old_x old_y
      if {abs($parent_x - $old_x) + abs($parent_y - $old_y) <= [ord::microns_to_dbu $tree_cluster_diameter]} {
        set parent_x $old_x
        set parent_y $old_y
      }
      if {![clear_path $parent_x $parent_y $pin_x $pin_y $macro $side]} {
        continue
      }
    }
    if {abs($x - $pin_x) + abs($y - $pin_y) < $distance} {
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    # no such leaf: the nearest leaf, as without macro_clock_clear_path
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      if {abs($x - $pin_x) + abs($y - $pin_y) < $distance} {
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set nearest $leaf
      }
    }
  }
  puts [format "cts: %s clock pins on its %s side, fed from the input net of %s, %.0f um away" \
    [$macro getName] $side [$nearest getName] [ord::dbu_to_microns $distance]]
  lassign [$nearest getLocation] x y
  set buffer [odb::dbInst_create $block [$nearest getMaster] clock_macro_buffer_$index]
  $buffer setLocation [expr {int(($x + $pin_x) / 2)}] [expr {int(($y + $pin_y) / 2)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm X] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  incr index
}
global_connect
detailed_placement

# registers that the tree builder left on a branch net, beside the buffers it drives, move to
# the nearest of those buffers that has room; on a branch net they arrive a stage early and see
# the slew of its long wire (191 ps at typical on one delay-line register)
# database objects once each, in the order of their names; sorted by their handles, which name
# memory addresses, they came in another order on every run, and so did the ids of the objects
# made after them, which changed the databases' bytes and, downstream, the routing
proc by_name {objects} {
  set found {}
  foreach object $objects {
    dict set found [$object getName] $object
  }
  return [lmap name [lsort [dict keys $found]] {dict get $found $name}]
}

proc is_clock_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc leaves_below {buffer} {
  set found {}
  set children {}
  foreach load [[[$buffer findITerm X] getNet] getITerms] {
    if {[$load isInputSignal] && [is_clock_buffer [$load getInst]]} {
      lappend children [$load getInst]
    }
  }
  if {[llength $children] == 0} {
    return [list $buffer]
  }
  foreach child $children {
    lappend found {*}[leaves_below $child]
  }
  return $found
}

set moved_sinks 0
set added_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      lappend buffers $inst
    } elseif {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      lappend registers $iterm
    }
  }
  if {[llength $buffers] == 0 || [llength $registers] == 0} {
    continue
  }
  # where every leaf right below is full, the register goes to a leaf further down
  set candidates [lmap buffer $buffers {leaves_below $buffer}]
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set distance Inf
    foreach buffer [concat {*}$candidates] {
      set leaf [[$buffer findITerm X] getNet]
      set loads [expr {[llength [$leaf getITerms]] - 1}]
      if {$loads >= $tree_cluster_size} {
        continue
      }
      lassign [$buffer getLocation] bx by
      if {abs($bx - $x) + abs($by - $y) < $distance} {
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        set best $leaf
      }
    }
    if {$best eq ""} {
      # every leaf below is full, so the register gets a leaf of its own, a copy of the
      # nearest leaf on the same input net, which keeps it at the leaves' depth
      set nearest ""
      set distance Inf
      foreach buffer [concat {*}$candidates] {
        lassign [$buffer getLocation] bx by
        if {abs($bx - $x) + abs($by - $y) < $distance} {
          set distance [expr {abs($bx - $x) + abs($by - $y)}]
          set nearest $buffer
        }
      }
      set leaf_buffer [odb::dbInst_create $block [$nearest getMaster] clock_register_buffer_$added_leaves]
      $leaf_buffer setLocation $x $y
      $leaf_buffer setPlacementStatus PLACED
      set best [odb::dbNet_create $block clock_register_$added_leaves]
      $best setSigType CLOCK
      [$leaf_buffer findITerm A] connect [[$nearest findITerm A] getNet]
      [$leaf_buffer findITerm X] connect $best
      incr added_leaves
    }
    $iterm disconnect
    $iterm connect $best
    incr moved_sinks
  }
}
global_connect
puts "cts: $moved_sinks registers moved from branch nets to leaf buffers, $added_leaves of them on leaves of their own"

# the last branch level of the register tree moves to the centre of its leaves
# the tree builder places it at a branch point that can lie across a lane's delay-line macro
# from all of its leaves, and the clock wires, which cannot cross the macro on Metal4, then
# go round it once for every leaf; after routing one such branch arrived 0.3 ns late
set relocated 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![ungated [[$inst findITerm A] getNet]]} {
    continue
  }
  set children [leaves_below $inst]
  if {[llength $children] < 2 || $inst in $children} {
    continue
  }
  set direct 1
  foreach child $children {
    if {[net_driver [[$child findITerm A] getNet]] ne $inst} {
      set direct 0
    }
  }
  if {!$direct} {
    continue
  }
  set sx 0
  set sy 0
  foreach child $children {
    lassign [$child getLocation] cx cy
    incr sx $cx
    incr sy $cy
  }
  lassign [free_place [expr {$sx / [llength $children]}] [expr {$sy / [llength $children]}]] x y
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) > [ord::microns_to_dbu $tree_cluster_diameter]} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr relocated
  }
}
puts "cts: $relocated last-level branch buffers moved to the centre of their leaves"

# leaves across a macro from their parent
# the tree builder can give one parent leaves on both sides of a lane's delay-line macro; centred
# among them, the parent lies on one side, and the wires to the leaves on the other go round the
# macro (lane 3's write-address registers came 0.3 ns late); such a leaf moves to the nearest
# last-level branch net whose buffer has a path to it clear of every macro
if {$leaf_clear_path} {
  set branch_places {}
  foreach leaf $leaves {
    set parent [net_driver [[$leaf findITerm A] getNet]]
    if {$parent eq "" || [dict exists $branch_places $parent]} {
      continue
    }
    set last_level 1
    foreach iterm [[[$parent findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![string match clkbuf_leaf_* [[$iterm getInst] getName]] \
        && ![string match clock_macro_buffer_* [[$iterm getInst] getName]]} {
        set last_level 0
      }
    }
    if {$last_level} {
      dict set branch_places $parent [$parent getLocation]
    }
  }
  set rehung 0
  foreach leaf $leaves {
    set parent [net_driver [[$leaf findITerm A] getNet]]
    if {![dict exists $branch_places $parent]} {
      continue
    }
    lassign [$leaf getLocation] x y
    lassign [dict get $branch_places $parent] px py
    if {[clear_path $px $py $x $y "" ""]} {
      continue
    }
    set best ""
    set distance Inf
    dict for {branch place} $branch_places {
      lassign $place bx by
      if {$branch ne $parent && abs($bx - $x) + abs($by - $y) < $distance && [clear_path $bx $by $x $y "" ""]} {
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        set best $branch
      }
    }
    if {$best eq ""} {
      continue
    }
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect [[$best findITerm X] getNet]
    puts [format "cts: %s moved from %s across a macro to %s, %.0f um away" [$leaf getName] [$parent getName] \
      [$best getName] [ord::dbu_to_microns $distance]]
    incr rehung
  }
  puts "cts: $rehung leaves moved to a parent on their side of the macros"
}

# leaves of the gated trees clustered again by place
# the tree builder splits a gated tree's sink region into halves by count, so one leaf can take
# registers hundreds of microns apart (dwell.plan_clock spans 1,650 um) and break the clock-pin
# slew limit; here each gated tree keeps its leaf buffers and their number, and its registers
# are shared out again among them by capacitated k-means, at most a cluster's size a leaf
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend nets {*}[tree_nets [[$inst findITerm X] getNet]]
    }
  }
  return $nets
}

proc leaf_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc cluster_sinks {points centres capacity} {
  # points and centres are lists of {x y}; returns the centre index of each point
  set count [llength $points]
  for {set round 0} {$round < 30} {incr round} {
    set pairs {}
    set p 0
    foreach point $points {
      lassign $point px py
      set c 0
      foreach centre $centres {
        lassign $centre cx cy
        lappend pairs [list [expr {hypot($px - $cx, $py - $cy)}] $p $c]
        incr c
      }
      incr p
    }
    set owner [lrepeat $count -1]
    set load [lrepeat [llength $centres] 0]
    set placed 0
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair distance p c
      if {[lindex $owner $p] >= 0 || [lindex $load $c] >= $capacity} {
        continue
      }
      lset owner $p $c
      lset load $c [expr {[lindex $load $c] + 1}]
      if {[incr placed] == $count} {
        break
      }
    }
    set moved {}
    set c 0
    foreach centre $centres {
      set sx 0.0
      set sy 0.0
      set n 0
      foreach point $points o $owner {
        if {$o == $c} {
          set sx [expr {$sx + [lindex $point 0]}]
          set sy [expr {$sy + [lindex $point 1]}]
          incr n
        }
      }
      lappend moved [expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : $centre}]
      incr c
    }
    if {[info exists previous] && $previous eq $owner} {
      break
    }
    set previous $owner
    set centres $moved
  }
  return [list $owner $centres]
}

set reclustered 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set leaves {}
  foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set buffers [lmap iterm $loads {expr {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
    if {[llength $buffers] == 0} {
      lappend leaves $net
    } elseif {[llength $buffers] != [llength $loads]} {
      # a net with buffers and registers both stays as built
      set leaves {}
      break
    }
  }
  if {[llength $leaves] < 2} {
    continue
  }
  set leaf_sinks {}
  set points {}
  set centres {}
  set worst_before 0.0
  foreach net $leaves {
    set worst_before [expr {max($worst_before, [leaf_span $net])}]
    set sx 0.0
    set sy 0.0
    set n 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend leaf_sinks $iterm
      lappend points [list $x $y]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr n
    }
    lappend centres [list [expr {$sx / $n}] [expr {$sy / $n}]]
  }
  lassign [cluster_sinks $points $centres $tree_cluster_size] owner centres
  # each cluster goes to a leaf near its centre, one cluster a leaf; the leaf buffer moves to
  # the centre, so the wire that counts runs from the leaf's parent, and matching on the leaf's
  # own place had hung a cluster 1,300 um west of its parent in dwell.plan_clock; the clusters
  # farthest from any parent choose first, so that the far ones are not left the leftovers
  set parents {}
  foreach net $leaves {
    set leaf_buffer [[$net getFirstOutput] getInst]
    set parent [[[[$leaf_buffer findITerm A] getNet] getFirstOutput] getInst]
    lappend parents [$parent getLocation]
  }
  set distances {}
  set order {}
  set c 0
  foreach centre $centres {
    set row [lmap place $parents {expr {hypot([lindex $place 0] - [lindex $centre 0], [lindex $place 1] - [lindex $centre 1])}}]
    lappend distances $row
    lappend order [list [tcl::mathfunc::min {*}$row] $c]
    incr c
  }
  set net_of [lrepeat [llength $centres] ""]
  set taken {}
  foreach item [lsort -real -decreasing -index 0 $order] {
    set c [lindex $item 1]
    set best ""
    set l 0
    foreach distance [lindex $distances $c] {
      if {$l ni $taken && ($best eq "" || $distance < [lindex $distances $c $best])} {
        set best $l
      }
      incr l
    }
    lset net_of $c [lindex $leaves $best]
    lappend taken $best
  }
  foreach iterm $leaf_sinks o $owner {
    $iterm disconnect
    $iterm connect [lindex $net_of $o]
  }
  # a leaf left without registers is taken out
  set kept {}
  foreach net $net_of centre $centres {
    set buffer [[$net getFirstOutput] getInst]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      continue
    }
    $buffer setLocation [expr {int([lindex $centre 0])}] [expr {int([lindex $centre 1])}]
    $buffer setPlacementStatus PLACED
    lappend kept $net
  }
  set worst_after [tcl::mathfunc::max {*}[lmap net $kept {leaf_span $net}]]
  puts [format "cts: %-45s %3d registers on %2d leaves, widest leaf %.0f um, now %2d leaves, widest %.0f um" \
    [$gate getName] [llength $leaf_sinks] [llength $leaves] $worst_before [llength $kept] $worst_after]
  incr reclustered
}
puts "cts: $reclustered gated trees clustered again"

# gated trees built again by halves
# a gated tree whose registers lie far apart can keep a leaf far from its parent after the
# steps above: the dwell unit's read-data registers, spread over the lanes, had one leaf hung
# 1,400 um from its parent and spread 0.62 ns, and the derivative's plan-store write-data
# registers, one row 1,480 um long, spread 0.46 ns after routing; the delay-line queue trees
# spread 0.42 ns and set both ends of the block's skew; a tree whose gate the settings name
# is rebuilt as a binary tree that halves its registers at the median of their longer side,
# with a buffer at the centre of each part
proc gated_tree {net} {
  set buffers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lassign [gated_tree [[$inst findITerm X] getNet]] below_buffers below_sinks
      lappend buffers $inst {*}$below_buffers
      lappend sinks {*}$below_sinks
    } else {
      lappend sinks $iterm
    }
  }
  return [list $buffers $sinks]
}

# a half becomes a leaf once it has a cluster's sinks at most, and, below a rebuilt gate, spans
# at most halves_leaf_span um (half perimeter of its sinks' box)
proc build_halves {net sinks name {span Inf}} {
  global block tree_cluster_size tree_root_buffer
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set box [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
  # a leaf's worth of sinks that spans too far becomes two leaves side by side on the same net,
  # at the same depth, since a further level made those sinks 0.26 ns later
  if {[llength $sinks] > 1 && [llength $sinks] <= $tree_cluster_size && $box > $span} {
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lsort -integer -index 1 [lmap iterm $sinks x $xs y $ys {list $iterm [expr {$index ? $y : $x}]}]]
    set middle [expr {[llength $order] / 2}]
    set count [build_halves $net [lmap item [lrange $order 0 [expr {$middle - 1}]] {lindex $item 0}] ${name}_a $span]
    incr count [build_halves $net [lmap item [lrange $order $middle end] {lindex $item 0}] ${name}_b $span]
    return $count
  }
  # a buffer and its net never share a name, or the extracted wire's nodes read as the buffer's pins
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_root_buffer] clock_half_buffer_$name]
  $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_half_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  if {[llength $sinks] <= $tree_cluster_size} {
    foreach iterm $sinks {
      $iterm connect $output
    }
    return 1
  }
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -integer -index 1 [lmap iterm $sinks x $xs y $ys {list $iterm [expr {$index ? $y : $x}]}]]
  set middle [expr {[llength $order] / 2}]
  set count 1
  incr count [build_halves $output [lmap item [lrange $order 0 [expr {$middle - 1}]] {lindex $item 0}] ${name}_0 $span]
  incr count [build_halves $output [lmap item [lrange $order $middle end] {lindex $item 0}] ${name}_1 $span]
  return $count
}

set rebuilt 0
set rebuilt_gates {}
foreach pattern $rebuilt_gated_trees {
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match $pattern [$inst getName]]} {
      lappend rebuilt_gates $inst
      incr found
    }
  }
  if {$found == 0} {
    error "cts: no clock gate matches $pattern to rebuild"
  }
}
foreach gate $rebuilt_gates {
  set root [[$gate findITerm GCLK] getNet]
  lassign [gated_tree $root] old_buffers gated_sinks
  foreach iterm $gated_sinks {
    $iterm disconnect
  }
  foreach buffer $old_buffers {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  set count [build_halves $root $gated_sinks $rebuilt $halves_leaf_span]
  puts "cts: [$gate getName] [llength $gated_sinks] registers, [llength $old_buffers] buffers replaced by $count built by halves"
  incr rebuilt
}
detailed_placement

# registers back behind their gates
# a tree buffer left without loads goes, and so does its parent once it has none
set emptied {}
dict for {gate iterms} $tapped_registers {
  set gated [[$gate findITerm GCLK] getNet]
  foreach iterm $iterms {
    lappend emptied [$iterm getNet]
    $iterm disconnect
    $iterm connect $gated
  }
}
set removed 0
set emptied [by_name $emptied]
while {[llength $emptied] > 0} {
  set parents {}
  foreach net $emptied {
    if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![is_clock_buffer $driver] || [string match clock_trunk* [$driver getName]]} {
      continue
    }
    lappend parents [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  set emptied [by_name $parents]
}
puts "cts: registers put back behind their gates, $removed tree buffers left without loads removed"

# ingress and router gates on the register tree
# a gate's registers are shared out by place among leaf buffers of a cluster's size at most, and
# the gate moves to the centre of its leaves, so that the gate and its leaf stand in for the
# branch and leaf stages that its registers had
set branch_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  if {![ungated [[$inst findITerm A] getNet]]} {
    continue
  }
  set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set last_level [expr {[llength $loads] > 0}]
  foreach iterm $loads {
    if {![string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
      set last_level 0
    }
  }
  if {$last_level} {
    lappend branch_nets [list [[$inst findITerm A] getNet] {*}[$inst getLocation]]
  }
}
if {[llength $tapped_gates] > 0 && [llength $branch_nets] == 0} {
  error "cts: no last-level branch buffer to hang the ingress and router gates on"
}

set leaf_master [[ord::get_db] findMaster $gated_leaf_buffer]
set gate_leaves 0
foreach gate $tapped_gates {
  set gated [[$gate findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set gate_sinks [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set points [lmap iterm $gate_sinks {[$iterm getInst] getLocation}]
  set count [expr {([llength $gate_sinks] + $tree_cluster_size - 1) / $tree_cluster_size}]
  set order [lsort -integer -index 0 $points]
  set step [expr {[llength $order] / double($count)}]
  set centres {}
  for {set c 0} {$c < $count} {incr c} {
    lappend centres [lindex $order [expr {int(($c + 0.5) * $step)}]]
  }
  lassign [cluster_sinks $points $centres $tree_cluster_size] owner centres
  set leaf_nets {}
  foreach centre $centres {
    set leaf [odb::dbInst_create $block $leaf_master clock_gate_leaf_$gate_leaves]
    $leaf setLocation [expr {int([lindex $centre 0])}] [expr {int([lindex $centre 1])}]
    $leaf setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_gate_leaf_net_$gate_leaves]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $gated
    [$leaf findITerm X] connect $net
    lappend leaf_nets $net
    incr gate_leaves
  }
  foreach iterm $gate_sinks o $owner {
    $iterm disconnect
    $iterm connect [lindex $leaf_nets $o]
  }
  set x [expr {int([tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / [llength $centres])}]
  set y [expr {int([tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / [llength $centres])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# the gates' clock pins get a tree of their own, built by halves like the rebuilt gated trees
# and balanced by its shape; its root buffer, the tap, starts on the branch net nearest the
# gates' centre and is moved below; with a tap buffer for each gate or for each eight gates,
# the long wires spread the gates by 0.4 to 0.9 ns
set pins [lmap gate $tapped_gates {$gate findITerm CLK}]
set x [expr {[tcl::mathop::+ {*}[lmap gate $tapped_gates {lindex [$gate getLocation] 0}]] / [llength $tapped_gates]}]
set y [expr {[tcl::mathop::+ {*}[lmap gate $tapped_gates {lindex [$gate getLocation] 1}]] / [llength $tapped_gates]}]
set best ""
set distance Inf
foreach candidate $branch_nets {
  lassign $candidate branch bx by
  if {abs($bx - $x) + abs($by - $y) < $distance} {
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    set best $branch
  }
}
set count [build_halves $best $pins gates]
set tap [$block findInst clock_half_buffer_gates]
set tap_groups [dict create $tap $tapped_gates]
puts "cts: [llength $tapped_gates] gates hung on the register tree with $gate_leaves leaf buffers and a tree of $count buffers"
global_connect
detailed_placement

# clock arrivals, registers and macro clock pins apart
proc clock_arrivals {pins} {
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
        continue
      }
      set key [list $clock $corner]
      set arrival [expr {[$path arrival] * 1e9}]
      if {![dict exists $found $key [get_full_name $pin]] || [dict get $found $key [get_full_name $pin]] < $arrival} {
        dict set found $key [get_full_name $pin] $arrival
      }
    }
    $paths finish
  }
  return $found
}

proc report_arrivals {label pins} {
  dict for {key arrivals} [clock_arrivals $pins] {
    set times [lsort -real [dict values $arrivals]]
    set first [lindex $times 0]
    set last [lindex $times end]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock: %-10s %-8s %-5s sinks %5d insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
      [lindex $key 0] $label [lindex $key 1] [llength $times] $first $last $mean [expr {$last - $first}]]
  }
}

proc register_pins {} {
  set registers {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {$cell ne "sg13g2_slgcp_1" && ![string match RM_* $cell]} {
      lappend registers $pin
    }
  }
  return $registers
}

proc report_tree {} {
  set registers [register_pins]
  set macros {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"] {
    if {![string match *BIST* [get_name $pin]]} {
      lappend macros $pin
    }
  }
  report_arrivals registers $registers
  report_arrivals macros $macros
  report_arrivals gates [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1"] -filter "name == CLK"]
}

# budgets against the built tree
set ::clock_tree_built 1
read_sdc constraints/bhs_slice.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_arrivals trunk [get_pins -of_objects [get_nets $hub_net] -filter "direction == output"]
report_tree

# gated branches against the ungated registers
# the tree builder balances a clock gate's pin, not the registers behind it, so a gated group
# that arrives early gets buffers in front of its gate, one stage a round
proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend sinks {*}[branch_sinks [[$inst findITerm X] getNet]]
    } else {
      lappend sinks [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

proc mean_arrival {arrivals names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [dict get $arrivals $name]}]
  }
  return [expr {$sum / [llength $names]}]
}

set sample_gates {}
set reference_registers [lmap pin [get_pins -of_objects [all_registers -clock clk_ref] -filter "is_clock"] {get_full_name $pin}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set first [lindex [branch_sinks [[$inst findITerm GCLK] getNet]] 0]
  if {$first ni $reference_registers} {
    lappend sample_gates $inst
  }
}
# the tap moved to the tree net whose arrival suits it
# the delay from the tap's input to the gated registers is measured where it hangs, and the
# input moves to the ungated branch net within reach whose arrival is nearest the registers'
# target less that delay; one step up the tree at a time left the far west gates 0.35 ns late,
# and leaf nets are left out, since their small buffers were 0.9 ns slower over such a reach
proc tree_taps {} {
  global block gated_nets
  set taps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_clock_buffer $inst] || ![string match clkbuf_* $name]} {
      continue
    }
    if {[string match clkbuf_leaf_* $name] || [[$inst findITerm A] getNet] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net in $gated_nets || ![ungated $net]} {
      continue
    }
    lappend taps [list $net [get_property [get_pins $name/X] arrival_max_rise] {*}[$inst getLocation]]
  }
  return $taps
}

proc best_tap {taps x y needed} {
  global tap_reach tap_wire_delay tree_cluster_size
  set best ""
  set score Inf
  foreach tap $taps {
    lassign $tap net arrival bx by
    set distance [ord::dbu_to_microns [expr {abs($bx - $x) + abs($by - $y)}]]
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$distance > $tap_reach || $loads >= $tree_cluster_size} {
      continue
    }
    set error [expr {abs($arrival + $tap_wire_delay * $distance - $needed)}]
    if {$error < $score} {
      set score $error
      set best [list $net $bx $by]
    }
  }
  if {$best eq ""} {
    error "cts: no tree net within $tap_reach um of [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
  return [list {*}$best $score]
}

proc move_tap {buffer net} {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
}

report_worst_slack -max -digits 3
set arrivals [dict get [clock_arrivals [register_pins]] {clk_sample slow}]
set ungated $arrivals
foreach gate $sample_gates {
  foreach name [branch_sinks [[$gate findITerm GCLK] getNet]] {
    dict unset ungated $name
  }
}
set tapped_target [expr {[mean_arrival $ungated [dict keys $ungated]] + $tapped_gate_offset}]
set taps [tree_taps]
set names {}
foreach gate $tapped_gates {
  lappend names {*}[branch_sinks [[$gate findITerm GCLK] getNet]]
}
set clock_arrival [get_property [get_pins [$tap getName]/A] arrival_max_rise]
set needed [expr {$tapped_target - ([mean_arrival $arrivals $names] - $clock_arrival)}]
lassign [$tap getLocation] x y
lassign [best_tap [tree_taps] $x $y $needed] net bx by score
move_tap $tap $net
puts [format "cts: %s, %d registers, input wanted at %.3f ns, tap off by %.3f ns" [$tap getName] [llength $names] $needed $score]
estimate_parasitics -placement

set orphans {}
for {set round 1} {$round <= $balance_rounds} {incr round} {
  # the arrivals are read from the timer, which this brings up to date
  report_worst_slack -max -digits 3
  set arrivals [dict get [clock_arrivals [register_pins]] {clk_sample slow}]
  set ungated $arrivals
  foreach gate $sample_gates {
    set sinks($gate) [branch_sinks [[$gate findITerm GCLK] getNet]]
    foreach name $sinks($gate) {
      dict unset ungated $name
    }
  }
  set target [mean_arrival $ungated [dict keys $ungated]]
  # late gates move first and early ones take a buffer after the timer has seen the moves,
  # since insert_buffer stops on connections changed since the last update (EST-0104)
  set moves 0
  set early {}
  set offsets {}
  foreach gate $sample_gates {
    set goal [expr {$gate in $tapped_gates ? $target + $tapped_gate_offset : $target}]
    set offset [expr {[mean_arrival $arrivals $sinks($gate)] - $goal}]
    puts [format "cts: round %d, %-45s %+.3f ns" $round [$gate getName] $offset]
    if {$gate in $tapped_gates} {
      dict set offsets $gate $offset
      continue
    }
    if {$offset < -$balance_step / 2} {
      dict set early $gate 1
    } elseif {$offset > $balance_step / 2} {
      # a late gate moves up the tree, to the input net of the buffer that drives it
      set net [[$gate findITerm CLK] getNet]
      set driver [net_driver $net]
      if {$driver eq "" || ![is_clock_buffer $driver] || [string match clock_trunk* [$driver getName]]} {
        continue
      }
      set parent [[$driver findITerm A] getNet]
      set loads [llength [lmap iterm [$parent getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
      if {$loads >= $tree_cluster_size} {
        continue
      }
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $parent
      if {[llength [$net getITerms]] == 1} {
        # the gate was the buffer's only load, so the buffer goes after the rounds
        lappend orphans $driver
      }
      incr moves
    }
  }

  # the tap moves while the latest of its gates is late by more than a balance buffer, or early
  # by more than two, and the earlier gates then take as many balance buffers as they are early;
  # gates hung straight on far branch nets had loaded them and come out later than through a tap
  set taps [tree_taps]
  dict for {buffer gates} $tap_groups {
    set latest [tcl::mathfunc::max {*}[lmap gate $gates {dict get $offsets $gate}]]
    if {$latest > $balance_step || $latest < -2 * $balance_step} {
      set clock_arrival [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
      lassign [$buffer getLocation] x y
      lassign [best_tap $taps $x $y [expr {$clock_arrival - $latest}]] net bx by score
      if {$net ne [[$buffer findITerm A] getNet]} {
        move_tap $buffer $net
        incr moves
        continue
      }
    }
    foreach gate $gates {
      set offset [dict get $offsets $gate]
      if {$offset < -$balance_step / 2} {
        dict set early $gate [expr {max(1, int(round(-$offset / $balance_step)))}]
      }
    }
  }
  estimate_parasitics -placement
  dict for {gate count} $early {
    set location [$gate getLocation]
    set location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    for {set added 0} {$added < $count} {incr added} {
      insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins [$gate getName]/CLK] -location $location \
        -buffer_name clock_balance -net_name clock_balance
      [[$gate findITerm CLK] getNet] setSigType CLOCK
    }
    incr moves
  }
  puts [format "cts: balance round %d, target %.3f ns, %d gates moved" $round $target $moves]
  if {$moves == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
# the resizer removes them, since the timer kept pins of cells destroyed here (ORD-2018 in
# the repair below)
set unloaded {}
foreach buffer [by_name $orphans] {
  if {[llength [[[$buffer findITerm X] getNet] getITerms]] == 1} {
    lappend unloaded [$buffer getName]
  }
}
if {[llength $unloaded] > 0} {
  remove_buffers {*}$unloaded
}
puts "cts: [llength $unloaded] buffers left without loads removed"
estimate_parasitics -placement
report_tree

# tree cells
set tree_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      incr tree_cells
    }
  }
}
puts "cts: $tree_cells clock tree buffers, trunk and balance buffers included"

# slew and capacitance on the nets that the tree moved
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# setup with the margin for 133 MHz, then hold at both corners
# hold cells land on the input-port paths that have the least setup slack, so setup is
# repaired again afterwards to win its margin back
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $repair_passes
set cells_before [llength [get_cells *]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
puts "cts: [expr {[llength [get_cells *]] - $cells_before}] cells added by hold repair"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $repair_passes
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_worst_slack -max -digits 3
report_tree
foreach corner $corners {
  puts "cts: corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 3
  report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}
report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt
report_design_area
report_cell_usage -file $reports/5_cts_cells.rpt
puts "cts: [llength [get_cells *]] instances"

write_db $::env(PNR_DIR)/5_cts.odb
