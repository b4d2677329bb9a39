#!/bin/sh
cd "$(dirname "$0")/../.." || exit 2
klayout_python=${1:-${PYTHON_EXE:?python with the klayout module}}
eco_run=${2:-build/eco1/signoff_drc_default}
base_run=${3:-build/signoff_drc_1}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

[ -f "$eco_run/report.json" ] || { echo "eco_drc_windows_bad: $eco_run has not finished"; exit 2; }
[ -f "$base_run/report.json" ] || { echo "eco_drc_windows_bad: $base_run has not finished"; exit 2; }

# Runs the script on the ECO's layout and the given draws. It must fail with a FAIL line that
# matches each pattern given after the label and the draws.
expect_fail() {
  label=$1
  runs=$2
  shift 2
  log="$work/$(echo "$label" | tr ' ' _).log"
  # shellcheck disable=SC2086
  if "$klayout_python" flow/eco_drc_windows.py --start build/bsc/route/bsc.def --eco build/eco1/final/bsc.def \
     --added build/eco1/route/added.txt --removed build/eco1/route/removed.txt --out "$work/report.txt" \
     $runs > "$log" 2>&1; then
    grep -E "^(FAIL|eco drc windows)" "$log"
    echo "eco_drc_windows_bad: $label passed a bad input"
    status=1
    return
  fi
  grep "^FAIL " "$log"
  for pattern in "$@"; do
    if ! grep -q -E "^FAIL .*$pattern" "$log"; then
      echo "eco_drc_windows_bad: $label failed without a FAIL line for '$pattern'"
      status=1
      return
    fi
  done
  echo "eco_drc_windows_bad: $label failed as it should"
}

# Copies a draw, the window files as links, leaving out the window files named after it.
# The report and the markers are plain copies, so that editing them never reaches the draw.
copy_run() {
  from=$1
  to=$2
  shift 2
  mkdir -p "$to/drc" || exit 2
  cp "$from/report.json" "$to/report.json" || exit 2
  cp "$from/drc/violations.txt" "$to/drc/violations.txt" || exit 2
  for file in "$from"/drc/window*; do
    name=$(basename "$file")
    case " $* " in *" $name "*) continue ;; esac
    case $file in
      /*) ln -s "$file" "$to/drc/$name" ;;
      *) ln -s "$(pwd)/$file" "$to/drc/$name" ;;
    esac
  done
}

# THE RELEASED LAYOUT'S DRAW
expect_fail "a draw of release 1.0 beside an ECO draw" "$eco_run $base_run" "did not read build/eco1/final/bsc.def"

# BROKEN DRAWS
copy_run "$eco_run" "$work/no_report"
rm "$work/no_report/report.json"
copy_run "$eco_run" "$work/no_window" window5.gds

# One judged marker over the whole die lies in every drawn window.
copy_run "$eco_run" "$work/marker"
"$klayout_python" - "$work/marker/report.json" <<'PY' || exit 2
import json, sys
with open(sys.argv[1]) as handle:
    report = json.load(handle)
check = report["checks"]["drc"]
check["status"] = "fail"
check["items"].append({"name": "rule/M2.S.1", "status": "fail", "text": "1 marker; stock blocks have none"})
check["figures"]["drc_violations"]["value"] = 1
with open(sys.argv[1], "w") as handle:
    json.dump(report, handle, indent=1)
PY
echo "M2.S.1 0 0 305.1 152.55" >> "$work/marker/drc/violations.txt"

expect_fail "broken draws" "$eco_run $work/no_report $work/no_window $work/marker" \
  "no_report: cannot read report.json" "no_window: 1 of [0-9]+ window GDS files are missing" \
  "marker: drc status is fail" "marker: 1 judged markers in target window"
if grep -q "^FAIL $eco_run:" "$work/broken_draws.log"; then
  echo "eco_drc_windows_bad: the intact draw $eco_run failed too"
  status=1
fi

exit $status
