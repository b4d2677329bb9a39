#!/bin/sh
set -u

python=${1:?python}
run=${2:?sign-off run folder}
def=${3:?final DEF}
limits=${4:?limits file}
out=${5:?output folder}

# LOST INSTANCE
# A copy of the run with one SRAM's row taken out of the instance powers no longer adds up to
# the run's power_mw, so the split must fail.
rm -rf "$out"
mkdir -p "$out/run/power" "$out/run/activity" || exit 1
cp "$run/report.json" "$out/run/" || exit 1
cp "$run/power/macro0.lib" "$out/run/power/" || exit 1
cp "$run/activity/activity.tcl" "$out/run/activity/" || exit 1
awk '$2 == "fakeram_256x64" && !dropped { dropped = 1; next } { print }' "$run/power/instances.tsv" \
  > "$out/run/power/instances.tsv" || exit 1

if "$python" flow/power_split.py --run "$out/run" --def "$def" --limits "$limits" > "$out/split.log" 2>&1; then
  cat "$out/split.log"
  echo "power_split_bad: the split passed with an SRAM missing"
  exit 1
fi
grep "^power_split: FAIL" "$out/split.log"

# NO CLOCK ACTIVITY
# Without the activity of the SRAM clock pins the clock-pin part can't be split off.
cp "$run/power/instances.tsv" "$out/run/power/instances.tsv" || exit 1
grep -v 'u_macro\.clk)' "$run/activity/activity.tcl" > "$out/run/activity/activity.tcl"
if "$python" flow/power_split.py --run "$out/run" --def "$def" --limits "$limits" > "$out/split2.log" 2>&1; then
  cat "$out/split2.log"
  echo "power_split_bad: the split passed without SRAM clock activity"
  exit 1
fi
grep "^power_split: FAIL" "$out/split2.log"
echo "power_split_bad: both faults rejected"
