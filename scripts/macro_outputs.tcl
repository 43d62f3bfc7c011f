# capacitance at every SRAM output pin at the slow corner, with the distance to its loads
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_db $::env(MACRO_DB)
set block [ord::get_db_block]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
# the kit's SRAM views give one capacitance limit, on the read-data buses
foreach master [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] {
  set file $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  read_liberty $file
  set channel [open $file]
  set limits [regexp -all -inline {max_capacitance\s*:\s*([0-9.]+)} [read $channel]]
  close $channel
  set values [lsort -unique [lmap {- value} $limits {set value}]]
  if {[llength $values] != 1} {
    error "macro_outputs: $file gives the capacitance limits {$values}, one expected"
  }
  set limit_of($master) [expr {[lindex $values 0] * 1e3}]
}
unset -nocomplain ::env(FLOW_SCAN_FREE)
read_sdc constraints/bhs_slice.func.sdc

if {$::env(MACRO_PARASITICS) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(MACRO_PARASITICS)
}
set margin [expr {$::env(MACRO_CAP_MARGIN) / 100.0}]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set rows {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set limit $limit_of($master)
    lassign [centre [$iterm getBBox]] px py
    set far 0
    set loads {}
    foreach other [$net getITerms] {
      if {$other eq $iterm} {
        continue
      }
      lassign [centre [$other getBBox]] lx ly
      set distance [expr {(abs($lx - $px) + abs($ly - $py)) / [$block getDbUnitsPerMicron]}]
      set far [expr {max($far, $distance)}]
      lappend loads "[[$other getInst] getName]/[[$other getMTerm] getName]"
    }
    set capacitance [expr {[[get_nets [$net getName]] capacitance [sta::cmd_scene] max] * 1e15}]
    lappend rows [list $master [string map {\\ {}} [$inst getName]/[[$iterm getMTerm] getName]] $capacitance \
      $limit $far [llength $loads] [string map {\\ {}} [lindex $loads 0]]]
  }
}
if {[llength $rows] == 0} {
  error "macro_outputs: no connected SRAM output pin in $::env(MACRO_DB)"
}

# worst three of each macro type, and every pin without margin
set report [open $::env(MACRO_REPORT) w]
puts $report "SRAM output pins of $::env(MACRO_DB), slow corner, parasitics $::env(MACRO_PARASITICS)"
puts $report [format "%-34s %-62s %8s %8s %8s %9s %5s  %s" master pin "cap fF" "limit" "margin" "far um" loads "first load"]
set failed 0
foreach master [lsort -unique [lmap row $rows {lindex $row 0}]] {
  set own [lsort -real -decreasing -index 2 [lsearch -all -inline -index 0 $rows $master]]
  set shown [lrange $own 0 2]
  foreach row $own {
    lassign $row - name capacitance limit
    if {$capacitance > $limit * (1.0 - $margin) && [lsearch -exact $shown $row] < 0} {
      lappend shown $row
    }
  }
  foreach row $shown {
    lassign $row master name capacitance limit far count first
    set verdict ""
    if {$capacitance > $limit * (1.0 - $margin)} {
      set verdict "  FAIL"
      incr failed
    }
    puts $report [format "%-34s %-62s %8.2f %8.2f %7.1f%% %9.1f %5d  %s%s" $master $name $capacitance $limit \
      [expr {100.0 * (1.0 - $capacitance / $limit)}] $far $count $first $verdict]
  }
  puts $report [format "%-34s %d pins, worst %.2f fF" $master [llength $own] [lindex $own 0 2]]
}

# each macro: its worst pin and the mean and longest distance to the loads
puts $report ""
puts $report [format "%-52s %5s %9s %9s %9s" macro pins "worst fF" "mean um" "far um"]
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set own [lmap row $rows {expr {[string first $name/ [lindex $row 1]] == 0 ? $row : [continue]}}]
  if {[llength $own] == 0} {
    continue
  }
  set worst [lindex [lsort -real -decreasing -index 2 $own] 0 2]
  set distances [lmap row $own {lindex $row 4}]
  puts $report [format "%-52s %5d %9.2f %9.1f %9.1f" $name [llength $own] $worst \
    [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
}
close $report
puts [exec cat $::env(MACRO_REPORT)]
if {$failed > 0} {
  puts "macro_outputs: FAIL $failed SRAM output pins within [expr {$margin * 100}]% of their capacitance limit"
  exit 1
}
puts "macro_outputs: all [llength $rows] SRAM output pins keep [expr {$margin * 100}]% or more below their capacitance limit"
