#!/usr/bin/env bash
# four-state simulation of a netlist through both resets and idle cycles in Icarus
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: scripts/xcheck.sh NETLIST FOLDER" >&2
  exit 1
fi
netlist=$1
folder=$2
limit=${XCHECK_SECONDS:-600}
top=${TOP:-bhs_slice}
if [ ! -f "$netlist" ]; then
  echo "xcheck: FAIL $netlist is missing" >&2
  exit 1
fi
for tool in iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "xcheck: FAIL $tool is not installed" >&2
    exit 1
  fi
done
mkdir -p "$folder"
rm -f "$folder/xcheck.vvp" "$folder/xcheck.log"

scripts/sim_models.sh "$netlist" "$folder"

# build
if ! iverilog -g2012 -o "$folder/xcheck.vvp" -s xcheck_tb -D BHS_TOP_NAME="$top" -f "$folder/models.f" \
    scripts/xcheck_tb.sv "$netlist" > "$folder/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$folder/compile.log" | tail -20 >&2
  echo "xcheck: FAIL the testbench does not build" >&2
  exit 1
fi

# run
status=0
timeout "$limit" vvp -n "$folder/xcheck.vvp" > "$folder/xcheck.log" 2>&1 || status=$?
grep '^xcheck:' "$folder/xcheck.log" || true
if [ $status -eq 124 ]; then
  echo "xcheck: FAIL no result within $limit s" >&2
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q '^xcheck: PASS' "$folder/xcheck.log"; then
  if ! grep -q '^xcheck: FAIL' "$folder/xcheck.log"; then
    tail -5 "$folder/xcheck.log" >&2
  fi
  echo "xcheck: FAIL, log in $folder/xcheck.log" >&2
  exit 1
fi
