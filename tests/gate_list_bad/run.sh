#!/bin/sh
set -u

python=${1:?python}
activity=${2:?activity.tcl of the sign-off run}
def=${3:?final DEF}
out=${4:?output folder}

# GATE FORCED OPEN
# The first register gate of the tracker's best-beam table is given its input clock's toggle rate
# on its output, as a gate tied open would show, while its enable keeps its duty.
rm -rf "$out"
mkdir -p "$out" || exit 1
clock=$(grep -F "activity(u_tracker.g_best\\[0\\].u_gate.u_icg.CLK)" "$activity" | sed -n 's/.*" {\(.*\)}$/\1/p')
test -n "$clock" || { echo "gate_list_bad: no clock activity for the tracker's first table gate"; exit 1; }
awk -v clock="$clock" '
  index($0, "activity(u_tracker.g_best\\[0\\].u_gate.u_icg.GCLK)") { sub(/\{[^}]*\}$/, "{" clock "}") }
  { print }' "$activity" > "$out/activity.tcl"
if cmp -s "$activity" "$out/activity.tcl"; then
  echo "gate_list_bad: the forced-open copy equals the original"
  exit 1
fi

if "$python" flow/gate_list.py --def "$def" --activity "$out/activity.tcl" > "$out/gate_list.log" 2>&1; then
  tail -3 "$out/gate_list.log"
  echo "gate_list_bad: the list passed a gate forced open"
  exit 1
fi
grep "g_best\[0\]" "$out/gate_list.log" | tail -1
grep "^gate_list: FAIL" "$out/gate_list.log"
echo "gate_list_bad: forced-open gate rejected"
