read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DATA) w]
puts $out "units [$block getDefUnits]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# instances, fill left out
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  puts $out "inst [$inst getId] [$inst getName] [$master isBlock] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# nets by driver and sinks
# a port stands as - in the driver's place
set tree_drivers {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set driver -
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getId]
    } else {
      lappend sinks [[$iterm getInst] getId]
    }
  }
  set rule [expr {[$net getNonDefaultRule] eq "NULL" ? "default" : "wide"}]
  puts $out "net [$net getName] $type $rule $driver $sinks"
  if {$type eq "CLOCK" && $driver ne "-"} {
    dict set tree_drivers $driver 1
  }
}

# routed wires of the clock nets that feed other clock-tree cells
# a junction starts a branch at a point written earlier, and the decoder returns that point
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set upper 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [dict exists $tree_drivers [[$iterm getInst] getId]]} {
      set upper 1
      break
    }
  }
  if {!$upper} {
    continue
  }
  set last {}
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set last [lrange [$decoder getPoint] 0 1]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne {} && $last ne $point} {
        puts $out "wire [$net getName] [join $last] [join $point]"
      }
      set last $point
    }
  }
}
close $out
