#!/bin/sh
cd "$(dirname "$0")/../.." || exit 2

output=$(python3 flow/check_floorplan.py --def tests/floorplan_bad/bsc.def --lef tests/floorplan_bad/bad.lef \
  --pin-order tests/floorplan_bad/pin_order.txt --chains tests/floorplan_bad/none.txt)
status=$?
echo "$output"

if [ "$status" -eq 0 ]; then
  echo "floorplan_bad: the check passed a bad layout"
  exit 1
fi
for check in utilization aspect pins macros channels layers slvt; do
  if ! echo "$output" | grep -q "^FAIL $check "; then
    echo "floorplan_bad: no FAIL for $check"
    exit 1
  fi
done
echo "floorplan_bad: PASS, every planted fault was caught"
