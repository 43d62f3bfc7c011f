set pnr [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$pnr/1_floorplan.odb"}]
set placed_db [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "$pnr/3_place.odb"}]
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
set taps [expr {[info exists ::env(CHECK_TAPS)] && $::env(CHECK_TAPS) ne "" ? $::env(CHECK_TAPS) : 4}]
set failures 0

proc fail {message} {
  incr ::failures
  puts "check_floorplan: FAIL $message"
}

proc pass {message} {
  puts "check_floorplan: ok   $message"
}

# every section runs, and one that cannot finish counts as a failure
proc section {name body} {
  if {[catch {uplevel 1 $body} message]} {
    fail "$name could not be checked: $message"
  }
}

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# inputs
foreach file [list $settings $floorplan_db $placed_db] {
  if {![file exists $file]} {
    puts "check_floorplan: FAIL input $file is missing"
    exit 1
  }
}
if {[catch {source $settings} message]} {
  puts "check_floorplan: FAIL settings $settings do not read: $message"
  exit 1
}
set required {die_width die_height core_utilization utilization_tolerance macro_halo macro_channel delay_master coef_masters
  plan_master west_pin_layer east_pin_layer south_pin_layers signal_layers clock_layers
  allowed_signal_layers supply_pin_layer forbidden_layers sample_chains reference_chains
  synchronizer_first_stage}
foreach name $required {
  if {![info exists $name]} {
    puts "check_floorplan: FAIL settings $settings do not set $name"
    exit 1
  }
}

# coefficient macro of the build's filter length
# a coefficient set is 8 bits a tap, held by the narrowest of the coefficient masters that fits it
if {![string is integer -strict $taps] || $taps < 1} {
  puts "check_floorplan: FAIL filter length $taps is not a number of taps"
  exit 1
}
set coef_master ""
foreach master $coef_masters {
  if {[regexp {_\d+x(\d+)_} $master -> bits] && $bits >= 8 * $taps &&
      ($coef_master eq "" || $bits < $coef_bits)} {
    set coef_master $master
    set coef_bits $bits
  }
}
if {$coef_master eq ""} {
  puts "check_floorplan: FAIL no coefficient master of $coef_masters holds $taps taps"
  exit 1
}

# settings: layers
section "layer settings" {
  foreach layer [concat $signal_layers $clock_layers $west_pin_layer $east_pin_layer $south_pin_layers] {
    if {[lsearch -exact $allowed_signal_layers $layer] < 0} {
      fail "signal layer $layer is outside $allowed_signal_layers"
    }
    if {[lsearch -exact $forbidden_layers $layer] >= 0} {
      fail "signal layer $layer is reserved for the chip"
    }
  }
  if {[lsearch -exact $forbidden_layers $supply_pin_layer] >= 0} {
    fail "supply pin layer $supply_pin_layer is reserved for the chip"
  }
  pass "layer settings: signals [join $signal_layers -], supply pins $supply_pin_layer"
}

# utilization at the floorplan
section "utilization" {
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $floorplan_db
  set block [[$floorplan getChip] getBlock]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {$area / $core_area}]
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set outline [format "%.2f x %.2f um" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
  if {$outline ne [format "%.2f x %.2f um" $die_width $die_height]} {
    fail "die $outline is not the fixed outline of $die_width x $die_height um"
  } else {
    pass "die $outline, the fixed outline"
  }
  set message [format "utilization at the floorplan %.4f against %.2f +- %.2f" \
    $utilization $core_utilization $utilization_tolerance]
  if {abs($utilization - $core_utilization) > $utilization_tolerance} {
    fail $message
  } else {
    pass $message
  }
}

read_db $placed_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set grid [$tech getManufacturingGrid]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# macros
section "macros" {
  set kinds {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $delay_master} {
      lappend kinds [list delay $inst]
    } elseif {[lsearch -exact $coef_masters $master] >= 0} {
      lappend kinds [list coef $inst]
      if {$master ne $coef_master} {
        fail "coefficient macro [$inst getName] is $master, expected $coef_master at $taps taps"
      }
    } elseif {$master eq $plan_master} {
      lappend kinds [list plan $inst]
    } elseif {[[$inst getMaster] isBlock]} {
      fail "macro [$inst getName] of $master is not one of the floorplan's kinds"
    }
  }
  foreach kind {delay coef plan} {
    set count [llength [lsearch -all -index 0 $kinds $kind]]
    if {$count != 4} {
      fail "$count $kind macros, expected 4"
    }
  }

  set macros {}
  set plan_top 0
  foreach entry $kinds {
    lassign $entry kind inst
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      fail "macro $name is off the placement grid"
    }
    if {![regexp {(\d+)} $name -> index]} {
      fail "macro $name has no index in its path"
      continue
    }
    if {$kind eq "plan"} {
      if {$index == 0 && ($orient ne "MX" || [$box yMin] != [$core yMin])} {
        fail "plan macro $name of bank 0 is $orient at [microns [$box yMin]], expected MX on the core edge"
      }
      if {$index == 1 && $orient ne "R0"} {
        fail "plan macro $name of bank 1 is $orient, expected R0"
      }
      set plan_top [expr {max($plan_top, [$box yMax])}]
    } else {
      if {$orient ne "R0"} {
        fail "lane macro $name is $orient, expected R0 with its pins facing down"
      }
      set lane_box($kind,$index) $box
      set lane_top($index) [expr {[info exists lane_top($index)] ? max($lane_top($index), [$box yMax]) : [$box yMax]}]
      set lane_bottom($index) [expr {[info exists lane_bottom($index)] ? min($lane_bottom($index), [$box yMin]) : [$box yMin]}]
    }
  }
  for {set path 0} {$path < 4} {incr path} {
    if {![info exists lane_top($path)]} {
      fail "no macros for path $path"
      continue
    }
    if {$lane_bottom($path) <= $plan_top} {
      fail "macros of path $path are not above the plan macros"
    }
    if {$path > 0 && $lane_top($path) >= $lane_bottom([expr {$path - 1}])} {
      fail "macros of path $path are not south of path [expr {$path - 1}]"
    }
  }

  # delay line west of the coefficient macro, both at the top of their lane
  # the lanes share the core above the plan macros equally, and each macro's top is snapped
  # down to the row grid, so it lies within one row of the lane's top
  set lane_height [expr {double([$core yMax] - $plan_top) / 4}]
  for {set path 0} {$path < 4} {incr path} {
    if {![info exists lane_box(delay,$path)] || ![info exists lane_box(coef,$path)]} {
      fail "path $path lacks its delay-line or coefficient macro"
      continue
    }
    if {[$lane_box(delay,$path) xMax] > [$lane_box(coef,$path) xMin]} {
      fail "delay-line macro of path $path is not west of its coefficient macro"
    }
    set top [expr {[$core yMax] - round($path * $lane_height)}]
    foreach {kind label} {delay delay-line coef coefficient} {
      set box $lane_box($kind,$path)
      if {[$box yMax] > $top + $grid || [$box yMax] <= $top - $row_height} {
        fail "$label macro of path $path has its top at [microns [$box yMax]] um, not at the lane top [microns $top] um"
      }
    }
  }

  # spacing between macros and the keep-out around each
  set halo [ord::microns_to_dbu $macro_halo]
  set channel [ord::microns_to_dbu $macro_channel]
  foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
      if {$first eq $second || [$first getName] > [$second getName]} {
        continue
      }
      set b [$second getBBox]
      set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
      set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
      if {max($gap_x, $gap_y) < $channel} {
        fail "macros [$first getName] and [$second getName] are [microns [expr {max($gap_x, $gap_y)}]] um apart, less than the channel"
      }
    }
    foreach row [$block getRows] {
      set r [$row getBBox]
      if {[$r xMin] < [$a xMax] + $halo && [$r xMax] > [$a xMin] - $halo &&
          [$r yMin] < [$a yMax] + $halo && [$r yMax] > [$a yMin] - $halo} {
        fail "row [$row getName] enters the halo of [$first getName]"
        break
      }
    }
  }
  pass "macros: [llength $macros] placed, $coef_master for $taps taps, grid, orientation, lanes, channels and halos checked"
}

# pins by edge
section "pins" {
  set lower_plan {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $plan_master && [[$inst getBBox] yMin] == [$core yMin]} {
      lappend lower_plan [$inst getBBox]
    }
  }
  if {[llength $lower_plan] != 2} {
    error "the south gap needs two plan macros on the core edge, found [llength $lower_plan]"
  }
  lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $lower_plan] west_plan east_plan
  set gap_left [$west_plan xMax]
  set gap_right [$east_plan xMin]
  set checked 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes $box
      }
    }
    if {[llength $boxes] == 0} {
      fail "pin $name has no shape"
      continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach box $boxes {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
      continue
    }
    if {[llength $boxes] != 1} {
      fail "pin $name has [llength $boxes] shapes"
      continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
      set side west
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
    } else {
      set side none
    }
    if {[string match ch_* $name]} {
      set expected west
      set layers $west_pin_layer
    } elseif {[string match bf_* $name]} {
      set expected east
      set layers $east_pin_layer
    } else {
      set expected south
      set layers $south_pin_layers
    }
    if {$side ne $expected} {
      fail "pin $name is on the $side edge, expected $expected"
    }
    if {[lsearch -exact $layers $layer] < 0} {
      fail "pin $name is on $layer, expected one of $layers"
    }
    if {$expected eq "south" && ([$box xMin] < $gap_left || [$box xMax] > $gap_right)} {
      fail "pin $name is outside the gap between the lower plan macros"
    }
    if {[regexp {^bf_(data|bank|valid|flip)\[(\d+)\]$} $name -> field bit]} {
      set width [dict get {data 20 bank 8 valid 1 flip 1} $field]
      set path [expr {$bit / $width}]
      set top [expr {$path == 0 ? [$core yMax] : $lane_top($path)}]
      set bottom [expr {$path == 3 ? $plan_top : $lane_top([expr {$path + 1}])}]
      if {[$box yMin] < $bottom || [$box yMax] > $top} {
        fail "pin $name lies outside the lane of path $path"
      }
    }
    incr checked
  }
  pass "pins: $checked signal pins on their edges and layers"
}

# scan chains
proc passes_through {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      lappend inputs $iterm
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isSequential]} {
    return [lindex $outputs 0]
  }
  return ""
}

# scan inputs and ports reached from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[set output [passes_through $inst]] ne "" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $found
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set output [passes_through $inst]
      if {$output eq ""} {
        return ""
      }
      foreach candidate [$inst getITerms] {
        if {[$candidate getIoType] eq "INPUT" && [$candidate getSigType] ni {POWER GROUND}} {
          set input $candidate
        }
      }
    }
    set net [$input getNet]
  }
  return ""
}

section "scan chains" {
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      dict set scan_flops [$inst getName] 0
    }
  }
  set chains 0
  set domains {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set domain ""
    set last ""
    set ended 0
    while {$net ne "NULL"} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        fail "chain $index branches or stops after $length flops ([llength $loads] scan loads)"
        break
      }
      lassign [lindex $loads 0] kind item
      if {$kind eq "port"} {
        if {[$item getName] ne "scan_out\[$index\]"} {
          fail "chain $index ends on [$item getName]"
        }
        set ended 1
        break
      }
      set name [$item getName]
      if {[dict get $scan_flops $name] != 0} {
        fail "flop $name is in more than one chain"
        break
      }
      dict set scan_flops $name [expr {$index + 1}]
      set port [clock_port [$item findITerm CLK]]
      if {$domain eq ""} {
        set domain $port
      } elseif {$port ne $domain} {
        fail "chain $index mixes $domain and $port at $name"
      }
      if {[clock_port [$item findITerm SCE]] ne "scan_en"} {
        fail "flop $name does not take its scan enable from scan_en"
      }
      set last $item
      incr length
      set net [[$item findITerm Q] getNet]
    }
    if {!$ended} {
      fail "chain $index does not reach scan_out\[$index\]"
    }
    if {$last ne "" && [regexp $synchronizer_first_stage [[[$last findITerm Q] getNet] getName]]} {
      fail "chain $index ends on synchronizer first stage [$last getName]"
    }
    dict incr domains $domain
    puts "check_floorplan: chain $index on $domain, $length flops"
    incr chains
  }
  if {$chains != $sample_chains + $reference_chains} {
    fail "$chains chains, expected [expr {$sample_chains + $reference_chains}]"
  }
  if {![dict exists $domains clk_sample] || [dict get $domains clk_sample] != $sample_chains} {
    fail "chains on clk_sample: [expr {[dict exists $domains clk_sample] ? [dict get $domains clk_sample] : 0}], expected $sample_chains"
  }
  if {![dict exists $domains clk_ref] || [dict get $domains clk_ref] != $reference_chains} {
    fail "chains on clk_ref: [expr {[dict exists $domains clk_ref] ? [dict get $domains clk_ref] : 0}], expected $reference_chains"
  }
  set loose [llength [lsearch -all [dict values $scan_flops] 0]]
  if {$loose > 0} {
    fail "$loose scan flops are in no chain"
  }
  pass "scan chains: $chains chains over [dict size $scan_flops] flops"
}

# routing layers
section "routing layers" {
  set top_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
  if {$top_layer eq "NULL" || [lsearch -exact $allowed_signal_layers [$top_layer getName]] < 0} {
    fail "signal routing reaches level [$block getMaxRoutingLayer], outside $allowed_signal_layers"
  }
  if {[lindex $signal_layers end] ne [$top_layer getName]} {
    fail "database routes signals up to [$top_layer getName], settings say [lindex $signal_layers end]"
  }
  set special 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$wire getTechLayer] getName]
        }
        if {[lsearch -exact $forbidden_layers $layer] >= 0} {
          fail "net [$net getName] has a special wire on $layer"
          break
        }
        incr special
      }
    }
  }
  if {$special == 0} {
    fail "no supply wires found"
  }
  pass "routing layers: signals up to [$top_layer getName], $special supply shapes off [join $forbidden_layers]"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
