#!/bin/sh
cd "$(dirname "$0")/../.." || exit 2
platform=${1:?platform folder}
handoff=${2:?hand-off folder}
run=${3:?sign-off run folder}
work=${4:?work folder}
threads=${5:-4}
rm -rf "$work"
mkdir -p "$work/run" || exit 2
status=0

# Runs the check on the functional mode at SS, which must fail with a FAIL line that matches
# each pattern given after the SDC and the run folder.
expect_fail() {
  label=$1
  sdc=$2
  signoff_run=$3
  shift 3
  log="$work/$label.log"
  if PLATFORM_DIR="$platform" MODE=func CORNER=SS NETLIST="$handoff/bsc.v" SPEF="$handoff/bsc.spef" \
     SDC="$sdc" SIGNOFF_RUN="$signoff_run" WORK="$work" \
     sta -no_splash -threads "$threads" -exit flow/check_handoff_sdc.tcl > "$log" 2>&1; then
    grep -E "^(PASS|FAIL)" "$log"
    echo "handoff_sdc_bad: $label passed a bad input"
    status=1
    return
  fi
  grep "^FAIL " "$log"
  for pattern in "$@"; do
    if ! grep -q -E "^FAIL $pattern" "$log"; then
      echo "handoff_sdc_bad: $label failed without a FAIL line for '$pattern'"
      status=1
      return
    fi
  done
  echo "handoff_sdc_bad: $label failed as it should"
}

# PORT NAMES
# The sample data bus and then the sample ready output lose letters, so that their budgets match
# no port. The timer stops the read at a bus pattern and only warns at a plain name.
sed 's/s_data/s_dat/g' "$handoff/bsc_func.sdc" > "$work/renamed_bus.sdc"
grep -q 's_dat\[' "$work/renamed_bus.sdc" || { echo "handoff_sdc_bad: no s_data in $handoff/bsc_func.sdc"; exit 2; }
expect_fail "renamed s_data" "$work/renamed_bus.sdc" "$run" "sdc .*stopped at: .*s_dat\\[\\*\\]"

sed 's/s_ready/s_rdy/g' "$handoff/bsc_func.sdc" > "$work/renamed_port.sdc"
grep -q 's_rdy' "$work/renamed_port.sdc" || { echo "handoff_sdc_bad: no s_ready in $handoff/bsc_func.sdc"; exit 2; }
expect_fail "renamed s_ready" "$work/renamed_port.sdc" "$run" "sdc .*s_rdy' not found"

# REFERENCE PINS
# Budgets against the clock pin alone move every port path by the insertion delay.
sed 's/ -reference_pin \[get_pins {[^}]*}\]//' "$handoff/bsc_func.sdc" > "$work/unreferenced.sdc"
grep -q -- '-reference_pin' "$work/unreferenced.sdc" && { echo "handoff_sdc_bad: reference pins left in"; exit 2; }
expect_fail "no reference pins" "$work/unreferenced.sdc" "$run" "hold .*off by" "constraints .*differ"

# FIGURES
# A sign-off report without the hold figure leaves nothing to compare with.
python3 - "$run/report.json" "$work/run/report.json" <<'EOF' || exit 2
import json
import sys

with open(sys.argv[1]) as handle:
    report = json.load(handle)
del report["checks"]["slack"]["figures"]["hold_slack_func_SS_ns"]
with open(sys.argv[2], "w") as handle:
    json.dump(report, handle)
EOF
ln -s "$(cd "$run" && pwd)/timing" "$work/run/timing"
expect_fail "missing figure" "$handoff/bsc_func.sdc" "$work/run" "hold .*no figure"

exit $status
