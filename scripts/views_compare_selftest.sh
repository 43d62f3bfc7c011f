#!/usr/bin/env bash
# runs the view comparison of one revision on bad inputs, which it must reject for the planted reason
set -euo pipefail

views=${VIEWS_DIR:?}
top=${TOP:-bhs_slice}
variant=${VARIANT:-}
period=${SAMPLE_PERIOD:?}
limit=${VIEWS_COMPARE_LIMIT:-0.020}
untimed=${VIEWS_COMPARE_UNTIMED:-scan_en scan_mode}
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}
work=$views/compare_selftest
shifted_port=cfg_ready
missing_port=tref_epoch
start=$(date +%s)

for file in "$views/$top.v" "$views/$top.lef" "$views/${top}_slow.lib" "$views/${top}_slow.spef"; do
  if [ ! -s "$file" ]; then
    echo "views-compare selftest: $file is missing" >&2
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# SIDE NAME LIB FOLDER: one timing session of the comparison
run_side() {
  local command
  if [ -n "$variant" ]; then
    command="env VARIANT=$variant TOP=$top VARIANT_PATCHED=${VARIANT_PATCHED:?} VARIANT_STAGE=scripts/views_compare.tcl $openroad flow/variant.tcl"
  else
    command="$openroad scripts/views_compare.tcl"
  fi
  VIEWS_COMPARE_SIDE=$1 VIEWS_DIR=$4 VIEWS_CELL=$top VIEWS_COMPARE_LIB=$3 VIEWS_COMPARE_TABLE=$work/$2.txt \
    SAMPLE_PERIOD=$period $command > "$work/$2.log" 2>&1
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

# NAME FIGURE: the difference at the shifted port in a report
difference() {
  awk -v port="$shifted_port" -v figure="$2" '$1 == port && $2 == figure { print $NF; exit }' "$work/$1.rpt"
}

# the good views
run_side netlist netlist "$views/${top}_slow.lib" "$views"
run_side model model "$views/${top}_slow.lib" "$views"
run_report good "$work/model.txt" || true
for figure in late early; do
  if [ -z "$(difference good $figure)" ]; then
    echo "views-compare selftest: the good views give no $figure figure at $shifted_port" >&2
    exit 1
  fi
done

# one output's clock-to-output arcs 50 ps later
awk -v port="$shifted_port" '
  $0 ~ "^ *pin\\(\"" port "\"\\)" { inside = 1 }
  inside && $0 ~ "^ *pin\\(\"" && $0 !~ "\"" port "\"" { inside = 0 }
  inside && /cell_(rise|fall)/ { delay = 1 }
  inside && delay && /values\(/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), numbers, ",")
    text = ""
    for (i = 1; i <= count; i++) text = text (i > 1 ? "," : "") sprintf("%.5f", numbers[i] + 0.050)
    $0 = substr($0, 1, RSTART) text substr($0, RSTART + RLENGTH - 1)
    delay = 0
    shifted++
  }
  { print }
  END { if (shifted != 2) exit 1 }
' "$views/${top}_slow.lib" > "$work/shifted.lib" || {
  echo "views-compare selftest: could not shift the arcs of $shifted_port" >&2
  exit 1
}
run_side model shifted "$work/shifted.lib" "$views"
run_report shifted "$work/shifted.txt" || true
expect_failure shifted "$shifted_port late differs by"
# the constraints derate the model's arcs by 5%, so the shift shows as 47.5 to 52.5 ps
for figure in late early; do
  moved=$(awk -v a="$(difference good $figure)" -v b="$(difference shifted $figure)" 'BEGIN { printf "%.3f", b - a }')
  if awk -v moved="$moved" 'BEGIN { exit !(moved < 0.047 || moved > 0.053) }'; then
    echo "views-compare selftest shifted: $shifted_port $figure moved by $moved ns, not 0.050 ns" >&2
    exit 1
  fi
  echo "views-compare selftest shifted: $shifted_port $figure moved by $moved ns against the good model"
done

# one input pin left out of the model
awk -v port="$missing_port" '
  $0 ~ "^ *pin\\(\"" port "\"\\)" { skip = 1; depth = 0 }
  skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) { skip = 0; removed = 1 }; next }
  { print }
  END { if (!removed) exit 1 }
' "$views/${top}_slow.lib" > "$work/missing.lib" || {
  echo "views-compare selftest: could not remove $missing_port" >&2
  exit 1
}
run_side model missing "$work/missing.lib" "$views" || true
run_report missing "$work/missing.txt" || true
expect_failure missing "missing $missing_port pin"

# a line that the report does not know
cp "$work/model.txt" "$work/unparsed.txt"
echo "input $missing_port setup unknown" >> "$work/unparsed.txt"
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
if run_side netlist nospef "$views/${top}_slow.lib" "$work/nospef"; then
  echo "views-compare selftest nospef: the netlist session passed without a SPEF" >&2
  exit 1
fi
if ! grep -q "views: FAIL input .*_slow.spef is missing" "$work/nospef.log"; then
  tail -3 "$work/nospef.log" >&2
  echo "views-compare selftest nospef: the session stopped without naming the SPEF" >&2
  exit 1
fi
echo "views-compare selftest nospef: failed as expected: $(grep -m1 'views: FAIL' "$work/nospef.log")"

echo "views-compare selftest: 4 bad inputs rejected in $(( $(date +%s) - start )) s"
