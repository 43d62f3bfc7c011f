source flow/settings.tcl
set_thread_count $::env(THREADS)

# kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master [list $delay_master {*}$coef_masters $plan_master] {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
source flow/libraries.tcl

# netlist and constraints
read_verilog $::env(NETLIST)
link_design bhs_slice
read_sdc constraints/bhs_slice.func.sdc
set block [ord::get_db_block]

# scan flops
# scan_replace crashes once the power grid exists on this kit, so every flop takes its scan twin here
set_dft_config -max_chains [expr {$sample_chains + $reference_chains}] -clock_mixing no_mix
scan_replace

# fixed outline, and the utilization that the scan netlist gives in it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.48
set row_height 3.78
set core_x $core_margin_x
set core_y $core_margin_y
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_right $core_top]

# tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# placement grid
proc snap {value origin pitch {direction down}} {
  set steps [expr {($value - $origin) / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$origin + $steps * $pitch}]]
}

proc instances_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
      lappend found $inst
    }
  }
  return $found
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# the south gap and the channel between delay-line and coefficient macros share one
# axis, so the clock trunk runs straight north from the clk_sample pin
set axis_x [snap [expr {$core_x + $core_width / 2}] $core_x $site_width]

# plan macros, bank 0 on the core edge facing up, bank 1 above facing down
set plan_macros [instances_of [list $plan_master]]
if {[llength $plan_macros] != 4} {
  error "floorplan: expected 4 plan macros of $plan_master, found [llength $plan_macros]"
}
lassign [size_of [lindex $plan_macros 0]] plan_width plan_height
set bank_y(0) $core_y
set bank_y(1) [snap [expr {$core_y + $plan_height + $plan_channel}] $core_y $row_height up]
set word_x(low) [snap [expr {$axis_x - $south_gap / 2 - $plan_width}] $core_x $site_width]
set word_x(high) [snap [expr {$axis_x + $south_gap / 2}] $core_x $site_width up]
set bank_orientation(0) MX
set bank_orientation(1) R0
foreach inst $plan_macros {
  set name [$inst getName]
  if {![regexp {(\d+)} $name -> bank] || $bank > 1} {
    error "floorplan: no bank index in plan macro $name"
  }
  set word [expr {[string match *high* $name] ? "high" : "low"}]
  place_macro -macro_name $name -location [list $word_x($word) $bank_y($bank)] \
    -orientation $bank_orientation($bank) -exact
}

# lane macros at the top of each lane, path 0 to the north
set lanes_bottom [expr {$bank_y(1) + $plan_height}]
set lane_height [expr {($core_top - $lanes_bottom) / 4}]
set delay_macros [instances_of [list $delay_master]]
set coef_macros [instances_of $coef_masters]
if {[llength $delay_macros] != 4 || [llength $coef_macros] != 4} {
  error "floorplan: expected 4 delay-line and 4 coefficient macros"
}
foreach inst [concat $delay_macros $coef_macros] {
  set name [$inst getName]
  if {![regexp {(\d+)} $name -> path] || $path > 3} {
    error "floorplan: no path index in lane macro $name"
  }
  lassign [size_of $inst] width height
  set lane_top [expr {$core_top - $path * $lane_height}]
  set y [snap [expr {$lane_top - $height}] $core_y $row_height]
  if {[lsearch -exact $delay_macros $inst] >= 0} {
    set x [snap [expr {$axis_x - $macro_channel / 2 - $width}] $core_x $site_width]
  } else {
    set x [snap [expr {$axis_x + $macro_channel / 2}] $core_x $site_width up]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
}
foreach inst [instances_of [concat $plan_master $delay_master $coef_masters]] {
  $inst setPlacementStatus FIRM
}

# keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
proc place_pin_list {names layers edge start step} {
  set die [[ord::get_db_block] getDieArea]
  set die_right [ord::dbu_to_microns [$die xMax]]
  set position $start
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west { set location [list 0.4 $position]; set size {0.8 0.3} }
      east { set location [list [expr {$die_right - 0.4}] $position]; set size {0.8 0.3} }
      south { set location [list $position 0.4]; set size {0.3 0.8} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
    incr index
  }
}

proc bus {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# west: sub-channels from north to south, valid between the two halves
set west_pins [concat [bus ch_data 0 239] ch_valid [bus ch_data 240 479]]
set west_step [expr {floor(($core_height - 2 * $row_height) / [llength $west_pins] / 0.42) * 0.42}]
set west_start [snap [expr {$core_y + $core_height / 2 + $west_step * ([llength $west_pins] - 1) / 2}] 0 0.42]
place_pin_list $west_pins $west_pin_layer west $west_start -$west_step

# east: each path's outputs in its own lane
for {set path 0} {$path < 4} {incr path} {
  set east_pins [concat [bus bf_data [expr {20 * $path}] [expr {20 * $path + 19}]] \
    "bf_valid\[$path\]" "bf_flip\[$path\]" [bus bf_bank [expr {8 * $path}] [expr {8 * $path + 7}]]]
  set lane_middle [expr {$core_top - ($path + 0.5) * $lane_height}]
  set east_step 2.52
  set east_start [snap [expr {$lane_middle + $east_step * ([llength $east_pins] - 1) / 2}] 0 0.42]
  place_pin_list $east_pins $east_pin_layer east $east_start -$east_step
}

# south: streams, clocks and resets, time reference and scan inside the gap
set south_pins [concat \
  [bus cfg_data 0 31] cfg_valid cfg_last cfg_ready \
  [bus sts_data 0 31] sts_valid sts_last sts_ready \
  rst_sample_n clk_sample clk_ref rst_ref_n \
  tref_epoch [bus tref_time 0 47] \
  scan_en scan_mode [bus scan_in 0 8] [bus scan_out 0 8]]
set south_step 0.96
set clock_index [lsearch -exact $south_pins clk_sample]
set south_start [expr {$axis_x - $clock_index * $south_step}]
if {$south_start < $word_x(low) + $plan_width ||
    $south_start + ([llength $south_pins] - 1) * $south_step > $word_x(high)} {
  error "floorplan: [llength $south_pins] south pins do not fit in the gap"
}
place_pin_list $south_pins $south_pin_layers south $south_start $south_step
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: pins without a place: $unplaced"
}

report_design_area
write_db $::env(PNR_DIR)/1_floorplan.odb
