source flow/settings.tcl
source eco/settings.tcl
source flow/macro_diodes.tcl
source flow/clock_slew.tcl
# a round adds a diode where a new net reaches an SRAM pin or gate, and not for one that
# legalisation left further from its pin, since each diode added lengthens the net again; on
# the 128 MHz layout the strict antenna check passed with diodes up to 124 um from their pins
set macro_diode_reach 100.0
set_thread_count $::env(THREADS)
set ::env(SAMPLE_PERIOD) $eco_period
# sign-off's func mode holds the scan controls off, and so does every round
set ::env(FLOW_SCAN_FREE) 0

proc read_views {} {
  global corners cell_views sram_views delay_master coef_masters plan_master
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_views($corner).lib
    foreach master [list $delay_master {*}$coef_masters $plan_master] {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$sram_views($corner).lib
    }
  }
  set ::clock_tree_built 1
  read_sdc constraints/bhs_slice.func.sdc
  set_propagated_clock [all_clocks]
}

proc set_routing {} {
  global signal_layers route_clock_layers route_adjustment dont_use_cells
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_routing_layers -signal [join $signal_layers -] -clock [join $route_clock_layers -]
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer $route_adjustment($layer)
  }
  set_dont_use $dont_use_cells
}

# extracted timing
# the extraction runs in a session of its own, since it reorders the wires of the nets that it
# reads and the router then stops on off-grid stubs at macro and port pins (DRT-1010)
proc extract {label} {
  global corners extraction_scale
  set tag [file rootname [file tail $::env(ECO_OUT)]]
  set folder [file dirname $::env(ECO_OUT)]
  set database $folder/${tag}_extract.odb
  set spef $folder/$tag.spef
  write_db $database
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit flow/extract.tcl \
    >& $folder/${tag}_extract.log
  foreach corner $corners {
    exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $extraction_scale($corner) PF/" $spef > $spef.$corner
    read_spef -corner $corner $spef.$corner
    file delete $spef.$corner
  }
  read_clock_slew $database $spef $folder/${tag}_clock_slew.log
  file delete $database
  # the port budgets count from the register nearest the mean clock arrival, which sign-off
  # picks on the extracted wires, so the constraints are read again once the wires are in;
  # read before them, the 133 MHz round saw the configuration inputs 0.15 ns better than
  # sign-off did and left them 0.053 ns short
  read_sdc constraints/bhs_slice.func.sdc
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    puts "eco: $label, corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 3
    report_checks -path_delay min -scenes $corner -format slack_only -digits 3
  }
  report_tns -max -digits 3
  report_tns -min -digits 3
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0.0]]
  puts [format "eco: %s, setup %.3f ns, hold %.3f ns, %d setup endpoints below zero, slew misses %d, capacitance misses %d" \
    $label $setup $hold $failing [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return [list $setup $hold]
}

proc report_paths {file} {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $file.setup.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $file.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file.electrical.rpt
}

# master and place of every standard cell
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    dict set state [$inst getName] [list [$master getName] [$inst getOrient] {*}[$inst getLocation]]
  }
  return $state
}

# pins of every signal and clock net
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

# every placed cell is locked, so that legalisation moves only what the round changes
proc lock_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc legalise {before locked} {
  set block [ord::get_db_block]
  place_macro_diodes
  dict for {name value} [cell_state] {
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
}

# wires of every net on a new, resized or moved cell, or with other pins than before, are
# routed again; so is every double-width clock net, because the router drops segments of such
# wires that it reads from a routed database and opened clk_sample between its pin and the
# trunk in an earlier ECO
proc reroute {before nets_before} {
  global route_end_iteration antenna_rounds antenna_margin
  set block [ord::get_db_block]
  set touched {}
  dict for {name pins} [net_state] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  dict for {name value} [cell_state] {
    if {![dict exists $before $name] || [dict get $before $name] ne $value} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [lsearch -exact {SIGNAL CLOCK} [$net getSigType]] >= 0} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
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
  puts "eco: [dict size $touched] nets routed again"
  set folder [file dirname $::env(ECO_OUT)]
  set tag [file rootname [file tail $::env(ECO_OUT)]]
  global_route -end_incremental -congestion_report_file $folder/${tag}_congestion.rpt
  detailed_route -output_drc $folder/${tag}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

  # diodes can go on the scan trees' nets, which are held against repair
  set held_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set round 0
  while {[check_antennas] && $round < $antenna_rounds} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $antenna_margin
    detailed_route -output_drc $folder/${tag}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    incr round
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  check_antennas -report_file $folder/${tag}_antennas.rpt
}

# fill, connections and the round's views
proc finish_round {} {
  global fill_cells
  set folder [file dirname $::env(ECO_OUT)]
  set tag [file rootname [file tail $::env(ECO_OUT)]]
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  write_db $::env(ECO_OUT)
  write_def $folder/$tag.def
  write_verilog $folder/$tag.v
  save_image -width 800 -display_option {Nets/Signal false} $folder/$tag.png
}

# drivers over their slew or capacitance limit on the extracted wires take a stronger cell of
# their family: for a capacitance miss the weakest whose limit, taken as growing with the drive
# strength as it does in the kit's inverters, covers the load with the cap margin; for a slew
# miss the next one up
proc upsize_electrical {} {
  global cap_margin
  set report [file rootname $::env(ECO_OUT)]_electrical_violators.rpt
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
