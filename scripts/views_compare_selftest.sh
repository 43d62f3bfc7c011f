#!/usr/bin/env bash
# runs the view comparison of one revision on bad inputs, which it must reject for the planted reason
set -euo pipefail

views=${VIEWS_DIR:?}
top=${TOP:-bhs_slice}
variant=${VARIANT:-}
period=${SAMPLE_PERIOD:?}
database=${VIEWS_DB:?}
limit=${VIEWS_COMPARE_LIMIT:-0.020}
untimed=${VIEWS_COMPARE_UNTIMED:-scan_en scan_mode}
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}
python=${PYTHON:-python3}
corner=slow
mode=func
work=$views/compare_selftest
shifted_port=cfg_ready
missing_port=tref_epoch
late=$views/${top}_${corner}_${mode}_late.lib
early=$views/${top}_${corner}_${mode}_early.lib
start=$(date +%s)

for file in "$views/$top.v" "$views/$top.lef" "$late" "$early" "$views/${top}_$corner.spef" "$database"; do
  if [ ! -s "$file" ]; then
    echo "views-compare selftest: $file is missing" >&2
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# SCRIPT: the command that runs one of the views' scripts
command_for() {
  if [ -n "$variant" ]; then
    echo "env VARIANT=$variant TOP=$top VARIANT_PATCHED=${VARIANT_PATCHED:?} VARIANT_STAGE=$1 $openroad flow/variant.tcl"
  else
    echo "$openroad $1"
  fi
}

# SIDE NAME LATE EARLY FOLDER: one timing session of the comparison
run_side() {
  VIEWS_COMPARE_SIDE=$1 VIEWS_DIR=$5 VIEWS_CELL=$top VIEWS_COMPARE_CORNER=$corner VIEWS_COMPARE_MODE=$mode \
    VIEWS_COMPARE_LATE=$3 VIEWS_COMPARE_EARLY=$4 VIEWS_COMPARE_TABLE=$work/$2.txt \
    SAMPLE_PERIOD=$period $(command_for scripts/views_compare.tcl) > "$work/$2.log" 2>&1
}

# NAME MODEL_TABLE: the report on the good netlist table, keeping its status
run_report() {
  VIEWS_COMPARE_NETLIST=$work/netlist.txt VIEWS_COMPARE_MODEL=$2 VIEWS_COMPARE_REPORT=$work/$1.rpt \
    VIEWS_COMPARE_SUMMARY=$work/$1.summary VIEWS_COMPARE_REVISION="selftest $1" VIEWS_COMPARE_LIMIT=$limit \
    VIEWS_COMPARE_UNTIMED="$untimed" tclsh scripts/views_compare_report.tcl > "$work/$1.report.log" 2>&1
}

# NAME PATTERN: the report must have failed with the pattern
expect_failure() {
  if ! grep -q "^views-compare: FAIL revision selftest $1," "$work/$1.report.log"; then
    tail -3 "$work/$1.report.log" >&2
    echo "views-compare selftest $1: the comparison passed a bad input" >&2
    exit 1
  fi
  if ! grep -q -- "$2" "$work/$1.report.log"; then
    echo "views-compare selftest $1: the comparison failed without '$2', log in $work/$1.report.log" >&2
    exit 1
  fi
  echo "views-compare selftest $1: failed as expected: $(grep -m1 -- "$2" "$work/$1.report.log")"
}

# NAME FIGURE: the largest difference at the shifted port in a report
difference() {
  awk -v port="$shifted_port" -v figure="$2" '
    $1 == port && $2 == figure { value = $NF + 0; if (!seen || (value < 0 ? -value : value) > (worst < 0 ? -worst : worst)) worst = value; seen = 1 }
    END { if (seen) printf "%.4f\n", worst }
  ' "$work/$1.rpt"
}

# EDIT PORT INPUT OUTPUT [OTHER]: a library with one pin's group edited; shift adds 50 ps to the
# clock-to-output tables, remove drops the pin, copy takes the pin's group from the other library
edit_library() {
  "$python" - "$@" <<'EOF'
import re
import sys

edit, port, source, target = sys.argv[1:5]

def pin_group(text, port):
    match = re.search(r'^\s*pin \("' + re.escape(port) + r'"\) \{', text, re.M)
    if not match:
        sys.exit(f'no pin {port} in the library')
    depth = 0
    for index in range(match.start(), len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return match.start(), index + 2
    sys.exit(f'pin {port} does not close')

text = open(source).read()
begin, end = pin_group(text, port)
group = text[begin:end]
if edit == 'shift':
    def shift_values(table):
        return re.sub(r'-?\d+\.\d+', lambda number: f'{float(number.group()) + 0.050:.5f}', table.group())
    group, count = re.subn(r'cell_(rise|fall) \(\w+\) \{\s*values \([^;]*\);', shift_values, group)
    if count != 2:
        sys.exit(f'{count} clock-to-output tables at {port}, not 2')
elif edit == 'remove':
    group = ''
elif edit == 'copy':
    other = open(sys.argv[5]).read()
    other_begin, other_end = pin_group(other, port)
    if other[other_begin:other_end] == group:
        sys.exit(f'pin {port} is already alike in both libraries')
    group = other[other_begin:other_end]
else:
    sys.exit(f'unknown edit {edit}')
open(target, 'w').write(text[:begin] + group + text[end:])
EOF
}

# the good views
run_side netlist netlist "$late" "$early" "$views"
run_side model model "$late" "$early" "$views"
run_report good "$work/model.txt" || true
for figure in late early; do
  if [ -z "$(difference good $figure)" ]; then
    echo "views-compare selftest: the good views give no $figure figure at $shifted_port" >&2
    exit 1
  fi
done

# one output's late clock-to-output arcs 50 ps later
edit_library shift "$shifted_port" "$late" "$work/shifted_late.lib" || {
  echo "views-compare selftest: could not shift the arcs of $shifted_port" >&2
  exit 1
}
run_side model shifted "$work/shifted_late.lib" "$early" "$views"
run_report shifted "$work/shifted.txt" || true
expect_failure shifted "$shifted_port late .* differs by"
# the chip's derates stop at the model's instance, so the late figure moves by 50 ps exactly and
# the early figure not at all
for figure in late early; do
  moved=$(awk -v a="$(difference good $figure)" -v b="$(difference shifted $figure)" 'BEGIN { printf "%.3f", b - a }')
  expected=$([ $figure = late ] && echo 0.050 || echo 0.000)
  if awk -v moved="$moved" -v expected="$expected" 'BEGIN { exit !(moved < expected - 0.002 || moved > expected + 0.002) }'; then
    echo "views-compare selftest shifted: $shifted_port $figure moved by $moved ns, not $expected ns" >&2
    exit 1
  fi
  echo "views-compare selftest shifted: $shifted_port $figure moved by $moved ns against the good model"
done

# one input pin left out of both models
edit_library remove "$missing_port" "$late" "$work/missing_late.lib"
edit_library remove "$missing_port" "$early" "$work/missing_early.lib"
run_side model missing "$work/missing_late.lib" "$work/missing_early.lib" "$views" || true
run_report missing "$work/missing.txt" || true
expect_failure missing "missing $missing_port pin"

# a line that the report does not know
cp "$work/model.txt" "$work/unparsed.txt"
echo "figure low $missing_port setup rise unknown" >> "$work/unparsed.txt"
run_report unparsed "$work/unparsed.txt" || true
expect_failure unparsed "is not understood"

# a view folder without its SPEF
mkdir -p "$work/nospef"
for file in "$views"/*; do
  case $file in
    *.spef|*/compare*) ;;
    *) ln -s "$(realpath "$file")" "$work/nospef/" ;;
  esac
done
if run_side netlist nospef "$late" "$early" "$work/nospef"; then
  echo "views-compare selftest nospef: the netlist session passed without a SPEF" >&2
  exit 1
fi
if ! grep -q "views: FAIL input .*_$corner.spef is missing" "$work/nospef.log"; then
  tail -3 "$work/nospef.log" >&2
  echo "views-compare selftest nospef: the session stopped without naming the SPEF" >&2
  exit 1
fi
echo "views-compare selftest nospef: failed as expected: $(grep -m1 'views: FAIL' "$work/nospef.log")"

# one output's early arcs taken from its late arcs
edit_library copy "$shifted_port" "$early" "$work/late_early.lib" "$late"
run_side model late_early "$late" "$work/late_early.lib" "$views"
run_report late_early "$work/late_early.txt" || true
expect_failure late_early "$shifted_port early .* differs by"

# models written without the block's variation
VIEWS_DB=$database VIEWS_PARASITICS="$corner $views/${top}_$corner.spef" VIEWS_SDC=$views/model_sdc/bhs_slice.$mode.sdc \
  VIEWS_MODE=$mode VIEWS_CELL=$top VIEWS_LIB_LATE=$work/underated_late.lib VIEWS_LIB_EARLY=$work/underated_early.lib \
  VIEWS_MODEL_DERATES=0 SAMPLE_PERIOD=$period $(command_for scripts/views_model.tcl) > "$work/underated_model.log" 2>&1 || {
  tail -3 "$work/underated_model.log" >&2
  echo "views-compare selftest underated: the models were not written" >&2
  exit 1
}
run_side model underated "$work/underated_late.lib" "$work/underated_early.lib" "$views"
run_report underated "$work/underated.txt" || true
expect_failure underated " differs by "

echo "views-compare selftest: 6 bad inputs rejected in $(( $(date +%s) - start )) s"
