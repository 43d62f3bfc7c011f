#!/usr/bin/env bash
# runs the floorplan check on deliberately wrong inputs, each of which it must reject
set -euo pipefail

pnr=${PNR_DIR:-build/pnr}
work=$pnr/selftest
mkdir -p "$work"
openroad="openroad -no_init -no_splash -exit"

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

# settings that route signals on the chip's layer
sed 's/^set signal_layers .*/set signal_layers {Metal2 TopMetal2}/' flow/settings.tcl > "$work/settings.tcl"
if ! grep -q 'TopMetal2}' "$work/settings.tcl"; then
  echo "check_floorplan self-test: could not write the wrong settings" >&2
  exit 1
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
  if env "$@" $openroad "$script" > "$work/$label.log" 2>&1; then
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
echo "check_floorplan self-test: 6 bad inputs rejected"
