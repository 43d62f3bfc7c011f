# clock-pin slew at the typical corner
# sign-off holds every register and SRAM clock pin to 150 ps at the typical corner, which the
# ECO's slow and fast corners do not show. The leaf clock_half_0_0_1_1_0 (an sg13g2_buf_16 with
# three of its eight registers 180 um from the other five) came out of the routing stage at
# 175.5 ps: its path to the far registers has 660 ohm of wire, two runs of 150 ohm among them,
# so the wire sets the slew and a stronger driver cannot mend it. So every extraction of an ECO
# also reads the clock pins at the typical corner, and a round mends each leaf whose pins are
# over the target, 10 ps inside the limit, before its timing repairs
set clock_slew_target 0.140
set clock_slew_views [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master [lsort -unique [list $delay_master {*}$coef_masters $plan_master]] {
  lappend clock_slew_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
# pins over the target, by database instance and pin, with their slew in ns
set clock_slew_misses {}

# reads the typical slew of every clock pin of a database and its nominal extraction, in a session
# of its own; a session that fails or reports nothing stops the ECO
proc read_clock_slew {database spef log} {
  global clock_slew_target clock_slew_views clock_slew_misses
  if {[catch {exec env CLOCK_SLEW_DB=$database CLOCK_SLEW_SPEF=$spef CLOCK_SLEW_TARGET=$clock_slew_target \
      CLOCK_SLEW_LIBS=$clock_slew_views openroad -no_init -no_splash -exit flow/clock_slew_check.tcl >& $log} message]} {
    error "clock slew check failed ($message), log in $log"
  }
  set file [open $log]
  set lines [split [read $file] "\n"]
  close $file
  set clock_slew_misses {}
  set summary ""
  foreach line $lines {
    if {[regexp {^clock_slew: over (\S+) (\S+) ([0-9.]+)$} $line -> inst pin slew]} {
      dict set clock_slew_misses [list $inst $pin] $slew
    } elseif {[regexp {^clock_slew: \d+ clock pins} $line]} {
      set summary $line
    }
  }
  if {$summary eq ""} {
    error "clock slew check gave no summary, log in $log"
  }
  puts "eco: $summary"
  return [dict size $clock_slew_misses]
}

# a leaf whose clock pins are over the target: its driver takes the next stronger size of its
# family; where it has none, the leaf takes the trunk's rule of double width and spacing, which
# halves its wire's resistance and leaves the tree as it is; a leaf that already has it is split,
# a copy of its driver on the same input net taking the pins over the target. A copy was the
# first repair tried: on the leaf above it met the limit, but its wire to the far registers
# loaded the parent net with 56 fF, which made the parent's other leaves 45 ps later and took
# the insertion from 2.843 to 2.894 ns and the skew from 0.532 to 0.582 ns
proc repair_clock_slew {} {
  global clock_slew_misses dont_use_cells
  set block [ord::get_db_block]
  set by_net {}
  dict for {key slew} $clock_slew_misses {
    lassign $key inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "clock slew repair: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    dict lappend by_net [$net getName] $iterm
  }
  set sized 0
  set widened 0
  set split 0
  dict for {net_name sinks} $by_net {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "eco: clock net $net_name has no driver, its slew is not mended"
      continue
    }
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    if {![regexp {^(sg13g2_[a-z0-9]+?)_(\d+)$} [$master getName] -> family strength]} {
      puts "eco: clock net $net_name is driven by [$master getName], its slew is not mended"
      continue
    }
    set stronger ""
    foreach candidate [lsort -integer [lmap lib [get_lib_cells */${family}_*] {
        expr {[regexp "^${family}_(\\d+)\$" [get_name $lib] -> n] ? $n : [continue]}}]] {
      if {$candidate > $strength && [lsearch -exact $dont_use_cells ${family}_$candidate] < 0} {
        set stronger ${family}_$candidate
        break
      }
    }
    if {$stronger ne ""} {
      $driver_inst swapMaster [[ord::get_db] findMaster $stronger]
      puts "eco: clock net $net_name, driver [$driver_inst getName] [$master getName] to $stronger"
      incr sized
      continue
    }
    set rule [$block findNonDefaultRule clock_double]
    if {[$net getNonDefaultRule] eq "NULL" && $rule ne "NULL"} {
      $net setNonDefaultRule $rule
      puts "eco: clock net $net_name takes the rule clock_double"
      incr widened
      continue
    }
    # the copy's input net takes one more load, within the kit's fanout limit of 8
    set input [lindex [lmap iterm [$driver_inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set input_net [$input getNet]
    set loads [llength [lmap iterm [$input_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$loads >= 8} {
      puts "eco: clock net $net_name, the input net [$input_net getName] of its driver already has $loads loads, its slew is not mended"
      continue
    }
    set x 0
    set y 0
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    set index 0
    while {[$block findInst clock_slew_buffer_$index] ne "NULL" || [$block findNet clock_slew_net_$index] ne "NULL"} {
      incr index
    }
    set copy [odb::dbInst_create $block $master clock_slew_buffer_$index]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block clock_slew_net_$index]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$input getMTerm] getName]] connect $input_net
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach sink $sinks {
      $sink disconnect
      $sink connect $copy_net
    }
    puts "eco: clock net $net_name, [llength $sinks] pins over the target moved to clock_slew_buffer_$index ([$master getName]) at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    incr split
  }
  puts "eco: clock slew, [dict size $by_net] leaves over the target, $sized drivers sized up, $widened widened, $split split"
}
