#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
jobs=${JOBS:-6}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# SOURCE
cp -a "$root/build/eco1/src/." "$work/"
(cd "$work" && patch -p1 -s < "$root/g983/even_distance.patch")

# BUILD
files=$(cd "$work" && python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")
# Split output and -O1 keep the C++ build to about a minute, as in sign-off's bench build.
(cd "$work" && verilator --binary --timing --top bsc_tb --Mdir obj --build-jobs "$jobs" -Wno-fatal \
  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  $files tb/models/fakeram_256x64.sv tb/bsc_tb.sv > build.log 2>&1) || {
  tail -20 "$work/build.log"
  echo "FAIL: the testbench did not build"
  exit 1
}

# RUN
status=0
(cd "$work" && ./obj/Vbsc_tb +test=workload +cases=tests/cases +period_ns=1.01725 > run.log 2>&1) || status=$?
grep -m 1 'transform read and write' "$work/run.log" || true
if grep -q 'Error.*transform read and write in the same cycle' "$work/run.log" && ! grep -q '^BENCH PASS' "$work/run.log" && [ "$status" -ne 0 ]; then
  echo "PASS: the check stopped the run (exit $status)"
else
  tail -5 "$work/run.log"
  echo "FAIL: the check did not fire on the even distance (exit $status)"
  exit 1
fi
