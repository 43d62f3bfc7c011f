#!/usr/bin/env bash
# runs each own check on a bad input, which it must reject for the planted reason
set -euo pipefail

checks=${CHECKS:-build/checks}
final_odb=${FINAL_ODB:-build/pnr/7_final.odb}
final_gds=${FINAL_GDS:-build/pnr/7_final.gds}
floorplan_odb=${FLOORPLAN_ODB:-build/pnr/1_floorplan.odb}
scan_report=${SCAN_REPORT:-build/pnr/reports/scan_chains.txt}
python=${PYTHON:-${PYTHON_EXE:-python3}}
top=${TOP:-bhs_slice}
variant=${VARIANT:-}
work=$checks/selftest
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}
rm -rf "$work"
mkdir -p "$work"

for file in "$final_odb" "$final_gds" "$floorplan_odb" "$scan_report"; do
  if [ ! -f "$file" ]; then
    echo "selftest: $file is missing" >&2
    exit 1
  fi
done

# SCRIPT: the words that run a script which sources flow/settings.tcl, through the variant's overlay
script_command() {
  if [ -n "$variant" ]; then
    echo "VARIANT=$variant TOP=$top VARIANT_PATCHED=${VARIANT_PATCHED:?} VARIANT_STAGE=$1 $openroad flow/variant.tcl"
  else
    echo "$openroad $1"
  fi
}

# NAME PATTERN COMMAND...: the command must fail and print the pattern
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "selftest $name: the check passed a bad input, log in $work/$name.log" >&2
    exit 1
  fi
  if ! grep -q -- "$pattern" "$work/$name.log"; then
    tail -5 "$work/$name.log" >&2
    echo "selftest $name: the check failed without '$pattern', log in $work/$name.log" >&2
    exit 1
  fi
  echo "selftest $name: failed as expected: $(grep -m1 -- "$pattern" "$work/$name.log")"
}

# bad netlists from the final database
for kind in swap cut reset; do
  if ! BAD_DB=$final_odb BAD_REPORT=$scan_report BAD_KIND=$kind BAD_NETLIST=$work/$kind.v \
      $openroad scripts/bad_netlist.tcl > "$work/bad_$kind.log" 2>&1; then
    tail -5 "$work/bad_$kind.log" >&2
    echo "selftest: could not write the $kind netlist" >&2
    exit 1
  fi
done

# two flops of chain 0 trade places, and chain 0 is cut
expect_failure scan-shift-swapped "flop values out of chain order" \
  scripts/scan_shift.sh "$work/swap.v" "$scan_report" "$work/scan_swap"
expect_failure scan-shift-cut "chain 0 on clk_sample, no shift delay" \
  scripts/scan_shift.sh "$work/cut.v" "$scan_report" "$work/scan_cut"

# a bank register without its reset
expect_failure xcheck "bf_bank is" scripts/xcheck.sh "$work/reset.v" "$work/xcheck"

# insertion and skew limits below the measured values
expect_failure clock-check-limits "insertion .* over 0.500 ns" \
  env CLOCK_INSERTION_LIMIT=0.5 CLOCK_SKEW_LIMIT=0.01 scripts/clock_check.sh "$final_odb" "$work/clock_limits"
if ! grep -q "skew .* over 0.010 ns" "$work/clock-check-limits.log"; then
  echo "selftest clock-check-limits: the skew limit was not reported as missed" >&2
  exit 1
fi

# constraints with a clock-path slew limit that no tree meets
mkdir -p "$work/constraints"
cp constraints/*.sdc "$work/constraints/"
for mode in func shift; do
  echo "set_max_transition 0.010 -clock_path [all_clocks]" >> "$work/constraints/bhs_slice.$mode.sdc"
done
parasitics=$work/clock_limits/nominal.spef
if [ ! -s "$parasitics" ]; then
  parasitics=${CLOCK_PARASITICS:-extract}
fi
expect_failure clock-check-slew "clock-path pins over the slew limit" \
  env CLOCK_SDC_DIR="$work/constraints" CLOCK_PARASITICS="$parasitics" \
  scripts/clock_check.sh "$final_odb" "$work/clock_slew"

# a settling budget of 1.5 ns for the scan controls
expect_failure scan-control "scan_en .*misses its settling budget" \
  env SCAN_CONTROL_DB="$final_odb" SCAN_CONTROL_PARASITICS="$parasitics" SCAN_CONTROL_REPORT="$work/scan_control.rpt" \
  SAMPLE_PERIOD=1.5 $(script_command scripts/scan_control.tcl)

# a starting utilization that the floorplan was not sized for
expect_failure utilization "floorplan utilization .* is not within" \
  env UTILIZATION_FLOORPLAN="$floorplan_odb" UTILIZATION_FINAL="$final_odb" UTILIZATION_TARGET=0.60 \
  UTILIZATION_TOLERANCE=0.01 $(script_command scripts/utilization.tcl)

# a floorplan whose die is one row taller than the fixed outline
cat > "$work/outline.tcl" <<TCL
read_db $floorplan_odb
set block [ord::get_db_block]
set die [\$block getDieArea]
\$block setDieArea [odb::new_Rect [\$die xMin] [\$die yMin] [\$die xMax] [expr {[\$die yMax] + 3780}]]
write_db $work/outline.odb
TCL
if ! $openroad "$work/outline.tcl" > "$work/outline.log" 2>&1; then
  tail -5 "$work/outline.log" >&2
  echo "selftest: could not write the moved outline" >&2
  exit 1
fi
expect_failure utilization-outline "floorplan die is .* not the fixed outline" \
  env UTILIZATION_FLOORPLAN="$work/outline.odb" UTILIZATION_FINAL="$final_odb" UTILIZATION_TARGET=0.53 \
  UTILIZATION_TOLERANCE=0.01 $(script_command scripts/utilization.tcl)

# two wide TopMetal2 lines 2 um apart over 60 um
"$python" - "$final_gds" "$work/tm2.gds" "$top" <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell(sys.argv[3])
layer = layout.layer(134, 0)
unit = layout.dbu
left = top.bbox().left + round(100 / unit)
bottom = top.bbox().bottom + round(100 / unit)
top.shapes(layer).insert(db.Box(left, bottom, left + round(60 / unit), bottom + round(6 / unit)))
top.shapes(layer).insert(db.Box(left, bottom + round(8 / unit), left + round(60 / unit), bottom + round(14 / unit)))
layout.write(sys.argv[2])
PYTHON
expect_failure tm2-check "TM2.bR .*: [1-9][0-9]* violation markers" "$python" scripts/tm2_check.py --top "$top" "$work/tm2.gds"

# the load of one coefficient macro's read-data pin moved 500 um along the macro
cat > "$work/macro_load.tcl" <<TCL
read_db $final_odb
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[\$inst getName] ne "" && [string match *coef* [\$inst getName]] && [[\$inst getMaster] isBlock]} {
    foreach iterm [\$inst getITerms] {
      if {[\$iterm getIoType] eq "OUTPUT" && [\$iterm getNet] ne "NULL"} {
        set load [[lindex [lmap other [[\$iterm getNet] getITerms] {expr {\$other eq \$iterm ? [continue] : \$other}}] 0] getInst]
        lassign [\$load getLocation] x y
        set box [\$inst getBBox]
        set shift [ord::microns_to_dbu 500]
        \$load setLocation [expr {\$x - [\$box xMin] > [\$box xMax] - \$x ? \$x - \$shift : \$x + \$shift}] \$y
        puts "moved [\$load getName], load of [\$inst getName]/[[\$iterm getMTerm] getName]"
        write_db $work/macro_load.odb
        exit 0
      }
    }
  }
}
error "no coefficient macro output with a load"
TCL
if ! $openroad "$work/macro_load.tcl" > "$work/macro_load.log" 2>&1; then
  tail -5 "$work/macro_load.log" >&2
  echo "selftest: could not move the macro output's load" >&2
  exit 1
fi
expect_failure macro-outputs "FAIL 1 SRAM output pins" \
  env MACRO_DB="$work/macro_load.odb" MACRO_PARASITICS=placement MACRO_CAP_MARGIN=5 \
  MACRO_REPORT="$work/macro_outputs.rpt" $openroad scripts/macro_outputs.tcl

echo "selftest: every check rejected its bad input"
