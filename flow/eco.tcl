source flow/settings.tcl
source flow/macro_diodes.tcl
source flow/clock_slew.tcl
# a round adds a diode where a new net reaches an SRAM pin or gate, and not for one that
# legalisation left further from its pin; at 40 um each round added another diode for the
# same pins, and the plan macro net that ended over its slew limit carried four
set macro_diode_reach 100.0
set_thread_count $::env(THREADS)
# the routed database in, the repaired one out; the 133 MHz revision names its own pair
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "$::env(PNR_DIR)/6_route.odb"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "$::env(PNR_DIR)/6_eco.odb"}]
set eco_tag [file rootname [file tail $eco_out]]
read_db $eco_in

# slow and fast corners
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_views($corner).lib
  foreach master [list $delay_master {*}$coef_masters $plan_master] {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$sram_views($corner).lib
  }
}
set ::clock_tree_built 1
# the ECO works on what sign-off times in the func mode, with the scan controls held off; the
# flow's own settling budget for the tester pins would otherwise make it rebuild the scan-enable
# tree, whose new nets it reads without parasitics
set ::env(FLOW_SCAN_FREE) 0
read_sdc constraints/bhs_slice.func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $route_clock_layers -]
set_global_routing_layer_adjustment Metal2 $route_adjustment(Metal2)
set_global_routing_layer_adjustment Metal3 $route_adjustment(Metal3)
set_global_routing_layer_adjustment Metal4 $route_adjustment(Metal4)
set_global_routing_layer_adjustment Metal5 $route_adjustment(Metal5)
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set reports $::env(PNR_DIR)/reports

# timing on the extracted wires, as the finishing stage reads it
# the extraction runs in a session of its own: it reorders the wires of the nets that it reads,
# and the router then stops on the off-grid stubs at macro and port pins (DRT-1010)
proc extract {label} {
  global corners eco_tag eco_setup_target eco_hold_target
  set database $::env(PNR_DIR)/${eco_tag}_extract.odb
  set spef $::env(PNR_DIR)/$eco_tag.spef
  write_db $database
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit flow/extract.tcl \
    >& $::env(PNR_DIR)/logs/${eco_tag}_extract.log
  # the kit's rules are nominal, and sign-off scales their capacitance at the slow and fast
  # corners, so the ECO does the same to see the same slew and capacitance misses
  foreach corner $corners {
    exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $::extraction_scale($corner) PF/" $spef > $spef.$corner
    read_spef -corner $corner $spef.$corner
    file delete $spef.$corner
  }
  read_clock_slew $database $spef $::env(PNR_DIR)/logs/${eco_tag}_clock_slew.log
  file delete $database
  # the port budgets count from the register nearest the mean clock arrival, which sign-off
  # picks on the extracted wires, so the constraints are read again once the wires are in;
  # read before them, the reference register came 0.176 ns earlier than sign-off's, and a
  # configuration input that this stage read at +0.151 ns missed sign-off by 0.025 ns
  read_sdc constraints/bhs_slice.func.sdc
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    puts "eco: $label, corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 3
    report_checks -path_delay min -scenes $corner -format slack_only -digits 3
  }
  report_tns -max -digits 3
  report_tns -min -digits 3
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "eco: %s, setup %.3f ns, hold %.3f ns, slew misses %d, capacitance misses %d" \
    $label [expr {$setup * 1e9}] [expr {$hold * 1e9}] $slew $capacitance]
  return [expr {$setup < $eco_setup_target * 1e-9 || $hold < $eco_hold_target * 1e-9 || $slew || $capacitance \
    || [dict size $::clock_slew_misses]}]
}

# instance, master and place of every standard cell, to find what a round changed
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
      continue
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# the pins of every signal and clock net, to find the nets whose connections a round changed: pin swaps,
# removed buffers and new cells all leave a wire that no longer fits its pins
proc net_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {[lsearch -exact {SIGNAL CLOCK} [$net getSigType]] < 0} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# drivers over their slew or capacitance limit on the extracted wires take a stronger cell of
# their family: for a capacitance miss the weakest whose limit, taken as growing with the drive
# strength as it does in the kit's inverters, covers the load with the cap margin; for a slew
# miss the next one up
proc upsize_electrical {} {
  global cap_margin
  set report $::env(PNR_DIR)/reports/eco_electrical_violators.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set misses {}
  set section ""
  foreach line $lines {
    if {[regexp {^max (slew|capacitance)} $line -> section]} {
      continue
    }
    if {[regexp {^(\S+/\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name limit value]} {
      set ratio [expr {$section eq "capacitance" ? $value / $limit : 0.0}]
      if {![dict exists $misses $name] || [dict get $misses $name] < $ratio} {
        dict set misses $name $ratio
      }
    }
  }
  # a slew miss at an input is its driver's, and each driver is taken once
  set drivers {}
  dict for {name ratio} $misses {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "output"} {
      set pin [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      if {$pin eq ""} {
        continue
      }
    }
    set key [get_full_name $pin]
    if {![dict exists $drivers $key] || [dict get $drivers $key] < $ratio} {
      dict set drivers $key $ratio
    }
  }
  set resized 0
  set buffered 0
  dict for {name ratio} $drivers {
    set pin [get_pins $name]
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    if {![regexp {^(sg13g2_[a-z0-9]+?)_(\d+)$} $cell -> family strength]} {
      continue
    }
    set strengths {}
    foreach lib [get_lib_cells */${family}_*] {
      if {[regexp "^${family}_(\\d+)\$" [get_name $lib] -> n] && $n > $strength \
        && ![dict exists $::dont_use_set ${family}_$n]} {
        lappend strengths $n
      }
    }
    set choice ""
    foreach n [lsort -integer -unique $strengths] {
      set choice ${family}_$n
      if {$ratio * (1.0 + $cap_margin / 100.0) <= double($n) / $strength} {
        break
      }
    }
    if {$choice ne ""} {
      # a scan-tree buffer is sized like any other driver, and stays held against other repairs
      set db_inst [sta::sta_to_db_inst $inst]
      set held [$db_inst isDoNotTouch]
      $db_inst setDoNotTouch 0
      replace_cell $inst [lindex [get_lib_cells */$choice] 0]
      $db_inst setDoNotTouch $held
      puts "eco: [get_full_name $inst] $cell to $choice"
      incr resized
    } elseif {[[sta::sta_to_db_net [get_nets -of_objects $pin]] isDoNotTouch]} {
      puts "eco: [get_full_name $inst] $cell drives a held scan-tree net and has no stronger size"
    } else {
      # no stronger cell of the family, so a buffer beside the driver takes over its wire
      set db_inst [sta::sta_to_db_inst $inst]
      lassign [$db_inst getLocation] x y
      insert_buffer -buffer_cell [lindex [get_lib_cells */$::eco_wire_buffer] 0] -net [get_nets -of_objects $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_wire_buffer_ -net_name eco_wire_net_
      puts "eco: [get_full_name $inst] $cell keeps its size, a $::eco_wire_buffer drives its wire"
      incr buffered
    }
  }
  puts "eco: [dict size $misses] pins over their slew or capacitance limit, $resized drivers sized up, $buffered buffered"
}
set ::dont_use_set {}
foreach cell $dont_use_cells {
  dict set ::dont_use_set $cell 1
}

# the diodes at the SRAM pins lengthen their nets, and with them two rounds left setup at
# -0.068 ns and three SRAM inputs at their slew limit on this stage's extraction, so the
# stage may run a third round
set eco_rounds 3
set original [cell_state]
set round 0
while {[extract "round $round"] && $round < $eco_rounds} {
  incr round
  set before [cell_state]
  set nets_before [net_state]
  # only new and resized cells move in legalisation
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  repair_clock_slew
  # the timer reads the extracted wires, but a net that a repair creates has none until it is
  # routed, so buffers on long new nets came out weak: after round 1 of one trial, splitting
  # long nets and rebuilding the scan-enable tree left setup at -0.87 ns and 107 slew misses.
  # Setup is therefore repaired by sizing and pin swaps alone, hold by buffers next to their
  # loads, and slew and capacitance by sizing up the drivers that the extraction shows over
  upsize_electrical
  # buffer removal is left out too, since its slew estimate crashes the tool (signal 11 in
  # Resizer::stitchTrees) on this database
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes $repair_passes \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
  upsize_electrical
  place_macro_diodes
  # resized cells are unlocked so that a wider master can find room
  set after [cell_state]
  dict for {name value} $after {
    if {[dict exists $before $name] && [dict get $before $name] ne $value} {
      [$block findInst $name] setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  # wires of every net on a new, resized or moved cell, or with other pins than before, are
  # routed again
  set after [cell_state]
  set touched {}
  dict for {name pins} [net_state] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  dict for {name value} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $value} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [lsearch -exact {SIGNAL CLOCK} [$net getSigType]] >= 0} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  # the router drops segments of double-width wires that it reads from the routed database,
  # which opened clk_sample between its pin and the trunk, and on a later trial two trunk nets
  # that it ripped up as neighbours; every such net is therefore routed again whole in this
  # session, whose own write-back keeps it connected
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round, [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $reports/${eco_tag}_congestion.rpt
  detailed_route -output_drc $reports/${eco_tag}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  # diodes can go on the scan trees' nets, which are held against repair
  set held_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set antenna_round 0
  while {[check_antennas] && $antenna_round < $antenna_rounds} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/${eco_tag}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    incr antenna_round
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
}
check_antennas -report_file $reports/${eco_tag}_antennas.rpt

# cells that the ECO added, removed, resized or moved, against the routed database
set final [cell_state]
set added 0
set changed 0
dict for {name value} $final {
  if {![dict exists $original $name]} {
    incr added
  } elseif {[dict get $original $name] ne $value} {
    incr changed
  }
}
set removed [llength [lmap name [dict keys $original] {expr {[dict exists $final $name] ? [continue] : $name}}]]
puts [format "eco: %d rounds; %d cells added, %d removed, %d resized or moved, of %d (%.2f%% touched)" \
  $round $added $removed $changed [dict size $original] \
  [expr {100.0 * ($added + $removed + $changed) / [dict size $original]}]]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/${eco_tag}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/${eco_tag}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${eco_tag}_electrical.rpt
report_design_area

write_db $eco_out
