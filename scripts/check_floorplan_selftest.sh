#!/usr/bin/env bash
# runs the floorplan check on deliberately wrong inputs, each of which it must reject
set -euo pipefail

pnr=${PNR_DIR:-build/pnr}
work=$pnr/selftest
mkdir -p "$work"
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}
variant=${VARIANT:-}

# SCRIPT: the words that run a script which sources flow/settings.tcl, through the variant's overlay
script_command() {
  if [ -n "$variant" ]; then
    echo "VARIANT=$variant TOP=${TOP:?} VARIANT_PATCHED=${VARIANT_PATCHED:?} VARIANT_STAGE=$1 $openroad flow/variant.tcl"
  else
    echo "$openroad $1"
  fi
}

# a lane macro turned upside down
cat > "$work/rotate.tcl" <<TCL
read_db $pnr/3_place.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[[\$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    \$inst setPlacementStatus PLACED
    \$inst setOrient MX
    \$inst setPlacementStatus FIRM
    break
  }
}
write_db $work/rotated.odb
TCL
$openroad "$work/rotate.tcl" > "$work/rotate.log" 2>&1

# a die one row taller than the fixed outline
cat > "$work/outline.tcl" <<TCL
read_db $pnr/1_floorplan.odb
set block [ord::get_db_block]
set die [\$block getDieArea]
\$block setDieArea [odb::new_Rect [\$die xMin] [\$die yMin] [\$die xMax] [expr {[\$die yMax] + 3780}]]
write_db $work/outline.odb
TCL
$openroad "$work/outline.tcl" > "$work/outline.log" 2>&1

# the delay-line macro of path 1 east of its coefficient macro, and the coefficient macro of
# path 2 five rows below the top of its lane
cat > "$work/lanes.tcl" <<'TCL'
source flow/settings.tcl
read_db $::env(SELFTEST_DB)
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row [[[lindex [$block getRows] 0] getSite] getHeight]

proc lane_macro {masters path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0 &&
        [regexp {(\d+)} [$inst getName] -> index] && $index == $path} {
      return $inst
    }
  }
  error "no macro of $masters for path $path"
}

proc shift {inst x y} {
  lassign [$inst getLocation] left bottom
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$left + $x}] [expr {$bottom + $y}]
  $inst setPlacementStatus FIRM
}

set delay [lane_macro [list $delay_master] 1]
set coef [lane_macro $coef_masters 1]
set step [expr {[[$coef getBBox] xMax] - [[$delay getBBox] xMin] + [ord::microns_to_dbu $macro_channel]}]
set step [expr {$site * int(ceil(double($step) / $site))}]
shift $delay $step 0
write_db $::env(SELFTEST_WORK)/lane_order.odb
shift $delay -$step 0

shift [lane_macro $coef_masters 2] 0 [expr {-5 * $row}]
write_db $::env(SELFTEST_WORK)/lane_top.odb
TCL
if ! env SELFTEST_DB="$pnr/3_place.odb" SELFTEST_WORK="$work" $(script_command "$work/lanes.tcl") \
    > "$work/lanes.log" 2>&1; then
  tail -5 "$work/lanes.log" >&2
  echo "check_floorplan self-test: could not write the moved lane macros" >&2
  exit 1
fi

# settings that route signals on the chip's layer
sed 's/^set signal_layers .*/set signal_layers {Metal2 TopMetal2}/' flow/settings.tcl > "$work/settings.tcl"
if ! grep -q 'TopMetal2}' "$work/settings.tcl"; then
  echo "check_floorplan self-test: could not write the wrong settings" >&2
  exit 1
fi
if [ -n "$variant" ] && [ -f "flow/$variant/settings.tcl" ]; then
  mkdir -p "$work/$variant"
  cp "flow/$variant/settings.tcl" "$work/$variant/settings.tcl"
fi

# constraints that leave the reset ports without their bound
cp constraints/bhs_slice.func.sdc "$work/bhs_slice.func.sdc"
grep -v '^set_max_delay.*rst_sample_n' constraints/bhs_slice.ports.sdc > "$work/bhs_slice.ports.sdc"
if cmp -s constraints/bhs_slice.ports.sdc "$work/bhs_slice.ports.sdc"; then
  echo "check_floorplan self-test: could not write the unbounded constraints" >&2
  exit 1
fi

expect_failure() {
  local label=$1 pattern=$2 script=$3
  shift 3
  if env "$@" $(script_command "$script") > "$work/$label.log" 2>&1; then
    echo "check_floorplan self-test: $script passed $label" >&2
    exit 1
  fi
  if ! grep -q "$pattern" "$work/$label.log"; then
    echo "check_floorplan self-test: $label failed without '$pattern'" >&2
    tail -5 "$work/$label.log" >&2
    exit 1
  fi
  echo "check_floorplan self-test: $label rejected: $(grep -m1 "$pattern" "$work/$label.log")"
}

expect_failure rotated_macro "expected R0" scripts/check_floorplan.tcl CHECK_PLACED="$work/rotated.odb"
expect_failure moved_outline "is not the fixed outline" scripts/check_floorplan.tcl CHECK_FLOORPLAN="$work/outline.odb"
expect_failure wrong_layer "outside Metal1" scripts/check_floorplan.tcl CHECK_SETTINGS="$work/settings.tcl"
expect_failure missing_database "is missing" scripts/check_floorplan.tcl CHECK_PLACED="$work/absent.odb"
expect_failure lane_order "is not west of its coefficient macro" scripts/check_floorplan.tcl \
  CHECK_PLACED="$work/lane_order.odb"
expect_failure lane_top "macro of path 2 has its top at" scripts/check_floorplan.tcl CHECK_PLACED="$work/lane_top.odb"
other_taps=$(( ${CHECK_TAPS:-4} > 4 ? 4 : 5 ))
expect_failure filter_length "expected RM_IHPSG13_1P_256x[0-9]*_c2_bm_bist at $other_taps taps" scripts/check_floorplan.tcl \
  CHECK_TAPS=$other_taps
expect_failure unbounded_reset "is unconstrained" flow/check_constraints.tcl CHECK_SDC="$work/bhs_slice.func.sdc"

# constraints that name a port the design does not have
mkdir -p "$work/unmatched"
cp constraints/bhs_slice.ports.sdc "$work/unmatched/bhs_slice.ports.sdc"
{ cat constraints/bhs_slice.func.sdc; echo 'set_false_path -from [get_ports no_such_port]'; } > "$work/unmatched/bhs_slice.func.sdc"
if CHECK_SDC="$work/unmatched/bhs_slice.func.sdc" make --no-print-directory check-constraints CONSTRAINTS_LOG="$work/unmatched_constraints.log" > "$work/unmatched_name.log" 2>&1; then
  echo "check_floorplan self-test: check-constraints passed unmatched_name" >&2
  exit 1
fi
if ! grep -q "names objects that do not exist" "$work/unmatched_name.log"; then
  echo "check_floorplan self-test: unmatched_name failed for another reason" >&2
  tail -5 "$work/unmatched_name.log" >&2
  exit 1
fi
echo "check_floorplan self-test: unmatched_name rejected: $(grep -m1 'WARNING STA-' "$work/unmatched_name.log")"
echo "check_floorplan self-test: 9 bad inputs rejected"
