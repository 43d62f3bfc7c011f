#!/usr/bin/env bash
# shifts a pattern through every scan chain of a netlist in Icarus
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: scripts/scan_shift.sh NETLIST SCAN_REPORT FOLDER" >&2
  exit 1
fi
netlist=$1
report=$2
folder=$3
limit=${SCAN_SHIFT_SECONDS:-900}
top=${TOP:-bhs_slice}
for file in "$netlist" "$report"; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: FAIL $file is missing" >&2
    exit 1
  fi
done
for tool in iverilog vvp tclsh; do
  if ! command -v $tool > /dev/null; then
    echo "scan_shift: FAIL $tool is not installed" >&2
    exit 1
  fi
done
mkdir -p "$folder"
rm -f "$folder/scan_shift.vvp" "$folder/scan_shift.log"

scripts/sim_models.sh "$netlist" "$folder"
tclsh scripts/scan_order.tcl "$report" "$folder"

# every flop of the netlist is a scan flop in a chain of the report
flops=$(grep -cE '^ *sg13g2_sdf[a-z]*_[0-9]+ ' "$netlist" || true)
plain=$(grep -cE '^ *sg13g2_(dfrbp|dlh|dll)[a-z]*_[0-9]+ ' "$netlist" || true)
listed=$(grep -cE '^  [^ ]' "$report" || true)
if [ "$plain" -ne 0 ]; then
  echo "scan_shift: FAIL the netlist has $plain flops or latches without a scan input" >&2
  exit 1
fi
if [ "$flops" -ne "$listed" ]; then
  echo "scan_shift: FAIL the netlist has $flops scan flops, the chains list $listed" >&2
  exit 1
fi
echo "scan_shift: $flops scan flops in the netlist, all listed in $report"

# build
if ! iverilog -g2012 -o "$folder/scan_shift.vvp" -s scan_shift_tb -D BHS_TOP_NAME="$top" -I "$folder" -f "$folder/models.f" \
    scripts/scan_shift_tb.sv "$netlist" > "$folder/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$folder/compile.log" | tail -20 >&2
  echo "scan_shift: FAIL the testbench does not build" >&2
  exit 1
fi

# run
status=0
timeout "$limit" vvp -n "$folder/scan_shift.vvp" > "$folder/scan_shift.log" 2>&1 || status=$?
grep '^scan_shift:' "$folder/scan_shift.log" || true
if [ $status -eq 124 ]; then
  echo "scan_shift: FAIL no result within $limit s" >&2
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q '^scan_shift: PASS' "$folder/scan_shift.log"; then
  if ! grep -q '^scan_shift: FAIL' "$folder/scan_shift.log"; then
    tail -5 "$folder/scan_shift.log" >&2
  fi
  echo "scan_shift: FAIL, log in $folder/scan_shift.log" >&2
  exit 1
fi
