# antenna diodes at the SRAMs
# check_antennas passed nets across the SRAMs' edges that break the rule in the layout, where a
# driver or diode protects a gate only from the metal that joins it, and an SRAM's own wire behind
# an address pin takes 41% of the limit. Every SRAM input that logic drives therefore takes a
# diode beside its pin, and every gate that an SRAM output drives takes one beside it. A tie cell
# stands beside the one pin that it drives, and its output diffusion protects that net as a diode
# would.
set macro_diode_reach 40.0

proc place_macro_diodes {} {
  global macro_halo macro_diode_reach
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set halo [ord::microns_to_dbu $macro_halo]
  set row [$diode_master getHeight]
  set reach [ord::microns_to_dbu $macro_diode_reach]

  # where a diode must stand, by the net that it joins
  set targets {}
  set inputs 0
  set gates 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [lsearch -exact {SIGNAL CLOCK} [$net getSigType]] < 0} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          continue
        }
        # in the first row outside the halo, on the edge that holds the pin
        lassign [$iterm getAvgXY] found x y
        if {$y - [$box yMin] < [$box yMax] - $y} {
          set y [expr {[$box yMin] - $halo - $row}]
        } else {
          set y [expr {[$box yMax] + $halo}]
        }
        lappend targets [list $net $x $y]
        incr inputs
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set gate [$sink getInst]
          if {![$sink isInputSignal] || [[$gate getMaster] isBlock] || [$gate getMaster] eq $diode_master} {
            continue
          }
          lassign [$gate getLocation] x y
          lappend targets [list $net $x $y]
          incr gates
        }
      }
    }
  }

  # a diode on the same net within reach serves, so a later stage adds only what is missing
  set added 0
  set index 0
  foreach target $targets {
    lassign $target net x y
    set served 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] ne $diode_master} {
        continue
      }
      lassign [[$iterm getInst] getLocation] diode_x diode_y
      if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
        set served 1
        break
      }
    }
    if {$served} {
      continue
    }
    while {[$block findInst macro_diode_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $diode_master macro_diode_$index]
    $diode setLocation [expr {max(0, $x - [$diode_master getWidth] / 2)}] [expr {max(0, $y)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr added
  }
  global_connect
  puts "macro diodes: $inputs SRAM inputs and $gates gates on SRAM outputs, $added diodes added"
  return $added
}
