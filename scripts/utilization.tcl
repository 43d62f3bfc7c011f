set floorplan_db $::env(UTILIZATION_FLOORPLAN)
set final_db $::env(UTILIZATION_FINAL)
set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)
set failures 0
source flow/settings.tcl

proc fail {message} {
  incr ::failures
  puts "utilization: FAIL $message"
}

# instance area over core area, without filler and decap cells
proc measure {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {_(fill|decap)_} [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  return [dict create cells [expr {$cells / $square}] macros [expr {$macros / $square}] count $count \
    core [expr {$core_area / $square}] width [expr {[$core dx] / sqrt($square)}] \
    height [expr {[$core dy] / sqrt($square)}] utilization [expr {($cells + $macros) / $core_area}] \
    die [list [expr {[[$block getDieArea] dx] / sqrt($square)}] [expr {[[$block getDieArea] dy] / sqrt($square)}]]]
}

foreach path [list $floorplan_db $final_db] {
  if {![file exists $path]} {
    puts "utilization: FAIL $path is missing"
    exit 1
  }
}

set start [measure $floorplan_db]
set end [measure $final_db]
foreach {name figures} [list floorplan $start final $end] {
  puts [format "utilization: %-9s %6.2f%%  cells %d of %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.0f um2)" \
    $name [expr {100 * [dict get $figures utilization]}] [dict get $figures count] [dict get $figures cells] \
    [dict get $figures macros] [dict get $figures width] [dict get $figures height] [dict get $figures core]]
}

# the outline is fixed, so a netlist whose area has moved shows as a utilization off the target
foreach {name figures} [list floorplan $start final $end] {
  lassign [dict get $figures die] width height
  if {abs($width - $die_width) > 1e-3 || abs($height - $die_height) > 1e-3} {
    fail [format "the %s die is %.2f x %.2f um, not the fixed outline of %.2f x %.2f um" \
      $name $width $height $die_width $die_height]
  }
}
set start_utilization [dict get $start utilization]
if {abs($start_utilization - $target) > $tolerance} {
  fail [format "floorplan utilization %.2f%% is not within %.2f points of %.2f%%" \
    [expr {100 * $start_utilization}] [expr {100 * $tolerance}] [expr {100 * $target}]]
}
if {abs([dict get $start core] - [dict get $end core]) > 1e-3} {
  fail "the final core differs from the floorplan's, so the databases are from different runs"
}
if {abs([dict get $start macros] - [dict get $end macros]) > 1e-3} {
  fail "the final macro area differs from the floorplan's"
}
puts [format "utilization: growth from floorplan to final %+.2f points" \
  [expr {100 * ([dict get $end utilization] - $start_utilization)}]]

if {$failures > 0} {
  exit 1
}
puts "utilization: pass"
exit 0
