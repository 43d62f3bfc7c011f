#!/usr/bin/env bash
# sample-clock insertion and skew, and clock-path slew where limited, at each corner of a routed database
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: scripts/clock_check.sh DATABASE FOLDER" >&2
  exit 1
fi
database=$1
folder=$2
limit=${CLOCK_SECONDS:-600}
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}
if [ ! -f "$database" ]; then
  echo "clock_check: FAIL $database is missing" >&2
  exit 1
fi
if ! command -v openroad > /dev/null; then
  echo "clock_check: FAIL openroad is not installed" >&2
  exit 1
fi
mkdir -p "$folder"
rm -f "$folder"/*.log "$folder"/slow.spef "$folder"/typical.spef "$folder"/fast.spef

# parasitics: extracted here unless a nominal SPEF is given, or placement estimates on request
parasitics=${CLOCK_PARASITICS:-extract}
if [ "$parasitics" = extract ]; then
  parasitics=$folder/nominal.spef
  rm -f "$parasitics"
  status=0
  EXTRACT_DB=$database EXTRACT_SPEF=$parasitics timeout "$limit" $openroad scripts/extract.tcl \
    > "$folder/extract.log" 2>&1 || status=$?
  if [ $status -ne 0 ] || [ ! -s "$parasitics" ] || ! grep -q '^\*D_NET' "$parasitics"; then
    tail -5 "$folder/extract.log" >&2
    echo "clock_check: FAIL extraction found no routed net in $database" >&2
    exit 1
  fi
fi

# the kit's extraction rules are nominal only, so the slow and fast corners scale the
# capacitance by 1.12 and 0.88 as sign-off does, which keeps the figures comparable
corner_parasitics() {
  local corner=$1 scale=$2
  if [ "$parasitics" = placement ]; then
    echo placement
    return
  fi
  if ! grep -q '^\*C_UNIT 1 PF' "$parasitics"; then
    echo "clock_check: FAIL $parasitics does not give capacitance in PF" >&2
    return 1
  fi
  sed "0,/^\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" "$parasitics" > "$folder/$corner.spef"
  echo "$folder/$corner.spef"
}

declare -A scales=([slow]=1.12 [typical]=1.0 [fast]=0.88)
declare -A files
for corner in slow typical fast; do
  files[$corner]=$(corner_parasitics $corner "${scales[$corner]}")
done

# one session for each mode and corner
pids=()
for mode in func shift; do
  for corner in slow typical fast; do
    CLOCK_DB=$database CLOCK_CORNER=$corner CLOCK_MODE=$mode CLOCK_PARASITICS=${files[$corner]} \
      timeout "$limit" $openroad scripts/clock_check.tcl > "$folder/$mode.$corner.log" 2>&1 &
    pids+=($!)
  done
done
failed=0
for pid in "${pids[@]}"; do
  wait "$pid" || failed=1
done

for mode in func shift; do
  for corner in slow typical fast; do
    log=$folder/$mode.$corner.log
    grep '^clock_check:' "$log" || true
    if ! tail -1 "$log" | grep -q '^clock_check: .* pass$'; then
      if ! grep -q '^clock_check: .* FAIL' "$log"; then
        tail -3 "$log" >&2
        echo "clock_check: FAIL the $mode session at $corner did not finish, log in $log" >&2
      fi
      failed=1
    fi
  done
done
rm -f "$folder"/slow.spef "$folder"/typical.spef "$folder"/fast.spef
if [ $failed -ne 0 ]; then
  echo "clock_check: FAIL" >&2
  exit 1
fi
echo "clock_check: pass"
