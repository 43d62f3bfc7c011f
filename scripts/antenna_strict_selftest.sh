#!/bin/bash
# the strict antenna check on small layouts whose verdicts are known
set -u
out=${1:-build/antenna_selftest}
python=${PYTHON:-${PYTHON_EXE:-python3}}
mkdir -p "$out"
"$python" scripts/antenna_strict_cases.py "$out" || { echo "antenna_strict_selftest: FAIL no cases"; exit 1; }

failed=0
expect() {
  local verdict=$1 name=$2
  shift 2
  "$python" scripts/antenna_strict.py --top TOP --threads 1 --timeout 300 --out "$out/$name" "$@" > "$out/$name.log" 2>&1
  local status=$?
  if { [ "$verdict" = pass ] && [ $status -ne 0 ]; } || { [ "$verdict" = fail ] && [ $status -eq 0 ]; }; then
    echo "antenna_strict_selftest: FAIL $name should $verdict, exit $status"
    tail -n 3 "$out/$name.log"
    failed=1
  else
    echo "antenna_strict_selftest: $name $verdict as expected: $(tail -n 1 "$out/$name.log")"
  fi
}

# a plate of ratio 300 alone, and with a diode that the kit's deck accepts but that joins it
# only on Metal2
expect fail bare --gds "$out/bare.gds"
expect fail diode_metal2 --gds "$out/diode_metal2.gds"
expect pass diode_metal1 --gds "$out/diode_metal1.gds"
expect pass within --gds "$out/within.gds"
for case in "bare:FAULT metal ratio 300" "diode_metal2:FAULT metal ratio 300" "within:stands metal ratio 210"; do
  if ! grep -q "${case#*:}" "$out/${case%%:*}.log"; then
    echo "antenna_strict_selftest: FAIL ${case%%:*} does not list '${case#*:}'"
    failed=1
  fi
done
expect fail missing_layout --gds "$out/none.gds"
PDK_ROOT=/nonexistent expect fail missing_deck --gds "$out/bare.gds"

[ $failed -eq 0 ] && echo "antenna_strict_selftest: all passed"
exit $failed
