#!/usr/bin/env bash
# runs the ECO touch check on the base against itself and against copies changed beyond the rules
set -euo pipefail

base=${ECO_TOUCH_BASE:-build/pnr/7_final.odb}
work=${ECO_TOUCH_WORK:-build/checks133/eco_touch_selftest}
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}
every=25
start=$(date +%s)

if [ ! -f "$base" ]; then
  echo "eco_touch selftest: $base is missing" >&2
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# NAME FINAL: runs the check, keeping its status, log and report
run_check() {
  local name=$1 final=$2 status=0
  ECO_TOUCH_BASE=$base ECO_TOUCH_FINAL=$final ECO_TOUCH_LIMIT=3.0 ECO_TOUCH_REPORT=$work/$name.rpt \
    timeout 300 $openroad scripts/eco_touch.tcl > "$work/$name.log" 2>&1 || status=$?
  if [ $status -eq 124 ]; then
    echo "eco_touch selftest $name: the check timed out, log in $work/$name.log" >&2
    exit 1
  fi
  verdict=$(tail -n 1 "$work/$name.log")
  return $status
}

# NAME FINAL PATTERN: the check must fail with the pattern on its last line
expect_failure() {
  local name=$1 final=$2 pattern=$3
  if run_check "$name" "$final"; then
    echo "eco_touch selftest $name: the check passed, log in $work/$name.log" >&2
    exit 1
  fi
  if ! grep -Eq -- "^eco_touch: FAIL .*$pattern" <<< "$verdict"; then
    tail -5 "$work/$name.log" >&2
    echo "eco_touch selftest $name: the check failed without '$pattern', log in $work/$name.log" >&2
    exit 1
  fi
  echo "eco_touch selftest $name: failed as expected: $verdict"
}

# NAME FIELD: one count from the check's report
report_count() {
  local value
  value=$(awk -v field="$2" '$1 == field && NF == 2 { print $2; exit }' "$work/$1.rpt" 2> /dev/null)
  if ! [[ $value =~ ^[0-9]+$ ]]; then
    echo "eco_touch selftest $1: the report has no $2 count" >&2
    exit 1
  fi
  echo "$value"
}

# NAME SCRIPT: writes a changed copy of the base
write_copy() {
  if ! timeout 600 $openroad "$work/$1.tcl" > "$work/$1_write.log" 2>&1 || [ ! -s "$work/$1.odb" ]; then
    tail -5 "$work/$1_write.log" >&2
    echo "eco_touch selftest: could not write $work/$1.odb" >&2
    exit 1
  fi
}

# the base against itself
if ! run_check same "$base" || ! grep -q '^eco_touch: PASS 0 of ' <<< "$verdict"; then
  tail -5 "$work/same.log" >&2
  echo "eco_touch selftest same: the base against itself did not pass with no cell touched" >&2
  exit 1
fi
echo "eco_touch selftest same: passed as expected: $verdict"

# every 25th standard cell one site to the east, which is 4% of them
cat > "$work/shifted.tcl" <<TCL
read_db $base
set block [ord::get_db_block]
set step [expr {round(0.48 * [\$block getDbUnitsPerMicron])}]
set count 0
set shifted 0
foreach inst [\$block getInsts] {
  set master [\$inst getMaster]
  if {[\$master isBlock] || [\$master isFiller] || [regexp {^sg13g2_(fill|decap)_} [\$master getName]]} {
    continue
  }
  incr count
  if {\$count % $every == 0} {
    lassign [\$inst getLocation] x y
    \$inst setLocation [expr {\$x + \$step}] \$y
    incr shifted
  }
}
puts "shifted \$shifted of \$count cells"
write_db $work/shifted.odb
TCL
write_copy shifted
shifted=$(sed -n 's/^shifted \([0-9]*\) of [0-9]* cells$/\1/p' "$work/shifted_write.log")
if [ -z "$shifted" ] || [ "$shifted" -eq 0 ]; then
  echo "eco_touch selftest shifted: the copy reports no shifted cell" >&2
  exit 1
fi
expect_failure shifted "$work/shifted.odb" "$shifted of [0-9]+ cells touched \([0-9.]+%\), over the"
for field in moved touched; do
  counted=$(report_count shifted $field)
  if [ "$counted" -ne "$shifted" ]; then
    echo "eco_touch selftest shifted: the report counts $counted $field, not $shifted" >&2
    exit 1
  fi
done

# the first macro one site to the east, with no standard cell touched
cat > "$work/macro.tcl" <<TCL
read_db $base
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] isBlock]} {
    lassign [\$inst getLocation] x y
    \$inst setPlacementStatus PLACED
    \$inst setLocation [expr {\$x + round(0.48 * [\$block getDbUnitsPerMicron])}] \$y
    \$inst setPlacementStatus FIRM
    puts "moved macro [\$inst getName]"
    break
  }
}
write_db $work/macro.odb
TCL
write_copy macro
expect_failure macro "$work/macro.odb" "macros or design differ from the base \\(1\\), 0 of [0-9]+ cells touched"

# no final database
expect_failure missing "$work/absent.odb" "is missing"

echo "eco_touch selftest: 4 cases as expected in $(( $(date +%s) - start )) s"
