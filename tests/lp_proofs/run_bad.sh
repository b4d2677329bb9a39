#!/bin/sh
set -u

gold_dir=${1:?golden RTL folder}
new_dir=${2:?new RTL folder}
out=${3:?output folder}

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

test -d "$gold_dir" || { echo "lp_units_bad: no folder $gold_dir" >&2; exit 1; }
test -f "$new_dir/bsc_report.sv" || { echo "lp_units_bad: no bsc_report.sv in $new_dir" >&2; exit 1; }
mkdir -p "$out" || exit 1
out=$(cd "$out" && pwd -P)
table=$out/bad.txt
printf '%-26s %-10s %-16s %7s  %s\n' variant check verdict seconds note > "$table"
missed=0

# A patched copy of the whole source, with the bench and cases beside rtl/ for the lockstep run.
patched_copy() {
  rm -rf "$out/$1"
  mkdir -p "$out/$1/src"
  cp -r "$new_dir" "$out/$1/src/rtl" || return 1
  for folder in tb tests; do
    test ! -d "$new_dir/../$folder" || cp -r "$new_dir/../$folder" "$out/$1/src/" || return 1
  done
  patch -p1 -d "$out/$1/src/rtl" < "$here/$1.patch" > "$out/$1/patch.log" 2>&1
}

# Each variant must end NOT EQUIVALENT, or FAILED for the lockstep run. Anything else, an
# undecided proof included, counts as a miss.
expect() {
  variant=$1 check=$2 expected=$3
  shift 3
  start=$(date +%s)
  "$@" > "$out/$variant.$check.log" 2>&1
  rc=$?
  seconds=$(($(date +%s) - start))
  last=$(tail -n 1 "$out/$variant.$check.log")
  case $last in
    "UNIT NOT EQUIVALENT "*|"SRAM NOT EQUIVALENT "*) verdict="NOT EQUIVALENT" ;;
    "LOCKSTEP FAILED"*) verdict=FAILED ;;
    *) verdict=$(echo "$last" | cut -c1-40) ;;
  esac
  note=$(grep -m 1 -o "failed assertion.*sram_miter.sv:[0-9]*" "$out/$variant.$check.log" | sed 's/^.*sram_miter/sram_miter/')
  [ -n "$note" ] || note=$(sed -n 's/^unit: the designs differ at \(.*\); suspect.*$/differ at \1/p' "$out/$variant.$check.log")
  if [ "$check" = lockstep ]; then
    differ=$(awk 'NR > 1 && $3 ~ /^[0-9]+$/ { n += $4 } END { print n + 0 }' "$out/$variant/lockstep/lockstep.txt" 2>/dev/null)
    clock=$(cat "$out/$variant/lockstep"/*.log 2>/dev/null | grep -c "macro clock rose in a cycle with ce_in 0")
    note="$differ cycles differ, $clock macro clock errors"
  fi
  if [ $rc -ne 1 ] || [ "$verdict" != "$expected" ]; then
    missed=$((missed + 1))
    note="not rejected (exit $rc)${note:+, $note}"
  fi
  printf '%-26s %-10s %-16s %7s  %s\n' "$variant" "$check" "$verdict" "$seconds" "$note" >> "$table"
}

for variant in sram_gate_on_req sram_gate_tied_high report_registered_take report_gated_used; do
  if ! patched_copy $variant; then
    cat "$out/$variant/patch.log" 2>/dev/null
    echo "lp_units_bad: $variant.patch does not apply to $new_dir"
    exit 1
  fi
done

# SRAM WRAPPER
# The macro gate enabled by req clocks the macro one cycle early, which the ports show. A gate
# tied high leaves the ports as they are, and only the rule on the macro's clock sees it.
expect sram_gate_on_req proof "NOT EQUIVALENT" \
  sh "$here/sram_proof.sh" "$gold_dir" "$out/sram_gate_on_req/src/rtl" "$out/sram_gate_on_req/proof"
expect sram_gate_on_req ports "NOT EQUIVALENT" \
  env PORTS_ONLY=1 sh "$here/sram_proof.sh" "$gold_dir" "$out/sram_gate_on_req/src/rtl" \
  "$out/sram_gate_on_req/ports"
expect sram_gate_tied_high proof "NOT EQUIVALENT" \
  sh "$here/sram_proof.sh" "$gold_dir" "$out/sram_gate_tied_high/src/rtl" "$out/sram_gate_tied_high/proof"

# REPORT UNIT
for variant in report_registered_take report_gated_used; do
  expect $variant proof "NOT EQUIVALENT" \
    env REF_GROUPS=SEQ BLACKBOX=bsc_sram_256x64 \
    sh "$root/tools/unit_equiv.sh" "$gold_dir" "$out/$variant/src/rtl" bsc_report "$out/$variant/proof"
done

# LOCKSTEP
# The gate tied high leaves the ports alike here too, and the wrapper's own check of the macro
# clock stops the run.
for variant in sram_gate_on_req sram_gate_tied_high; do
  expect $variant lockstep FAILED \
    env SEEDS=1 CYCLES=20000 BENCH_TESTS=workload \
    sh "$root/tools/lp_lockstep.sh" "$gold_dir" "$out/$variant/src/rtl" "$out/$variant/lockstep"
done

cat "$table"
if [ $missed -ne 0 ]; then
  echo "LP UNITS BAD MISSED $missed"
  exit 1
fi
echo "LP UNITS BAD REJECTED"
