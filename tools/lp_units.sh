#!/bin/sh
set -u

gold_dir=${1:?golden RTL folder}
new_dir=${2:?new RTL folder}
out=${3:?output folder}

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
THREADS=${THREADS:-4}
export THREADS

test -d "$gold_dir" || { echo "lp_units: no folder $gold_dir" >&2; exit 2; }
test -d "$new_dir" || { echo "lp_units: no folder $new_dir" >&2; exit 2; }
gold_dir=$(cd "$gold_dir" && pwd)
new_dir=$(cd "$new_dir" && pwd)
mkdir -p "$out" || exit 2
out=$(cd "$out" && pwd -P)
table=$out/units.txt
printf '%-18s %-8s %-15s %7s  %s\n' unit changed verdict seconds note > "$table"
failed=0

# Every unit is proved with the kit's clock gate cell read from its Liberty, so the gated
# clocks stay clocks in the proof, and with the SRAM wrapper as a box on both sides.
export REF_GROUPS=SEQ
export BLACKBOX=bsc_sram_256x64

row() {
  printf '%-18s %-8s %-15s %7s  %s\n' "$1" "$2" "$3" "$4" "$5" >> "$table"
  case $3 in
    EQUIVALENT|COMPARED|"in units") ;;
    *) failed=$((failed + 1)) ;;
  esac
}

changed_state() {
  if [ ! -f "$gold_dir/$1.sv" ]; then
    echo added
  elif [ ! -f "$new_dir/$1.sv" ]; then
    echo removed
  elif cmp -s "$gold_dir/$1.sv" "$new_dir/$1.sv"; then
    echo no
  else
    echo yes
  fi
}

# SRAM WRAPPER
# The equivalence checker left this proof undecided, because 1.1 loads the address register
# in every cycle and 1.3 only with a request. A miter with a macro model decides it instead.
start=$(date +%s)
sh "$root/tests/lp_proofs/sram_proof.sh" "$gold_dir" "$new_dir" "$out/bsc_sram_256x64" \
  > "$out/bsc_sram_256x64.log" 2>&1
rc=$?
seconds=$(($(date +%s) - start))
verdict=$(tail -n 1 "$out/bsc_sram_256x64.log" | sed -n 's/^SRAM \(.*\) bsc_sram_256x64$/\1/p')
if [ $rc -ne 0 ] || [ "$verdict" != EQUIVALENT ]; then
  [ -n "$verdict" ] && [ "$verdict" != EQUIVALENT ] || verdict=UNDECIDED
fi
sram_verdict=$verdict
row bsc_sram_256x64 "$(changed_state bsc_sram_256x64)" "$verdict" "$seconds" "miter with macro model, abc pdr"

# UNITS
files=$( (cd "$gold_dir" && ls *.sv; cd "$new_dir" && ls *.sv) 2>/dev/null | sort -u)
test -n "$files" || { echo "lp_units: no sources" >&2; exit 2; }

for file in $files; do
  unit=${file%.sv}
  changed=$(changed_state "$unit")
  note=
  clock=clk
  reset=rst=1
  reset_cycles=1
  mode=reset

  case $unit in
    bsc_sram_256x64) continue ;;
    bsc_clock_gate)
      row "$unit" "$changed" "in units" - "the kit cell, proved inside every unit that uses it"
      continue ;;
    bsc)
      start=$(date +%s)
      sh "$here/lp_lockstep.sh" "$gold_dir" "$new_dir" "$out/bsc" > "$out/bsc.log" 2>&1
      rc=$?
      seconds=$(($(date +%s) - start))
      runs=$(grep -c " SAME " "$out/bsc/lockstep.txt" 2>/dev/null)
      if [ $rc -eq 0 ] && [ "$(tail -n 1 "$out/bsc.log")" = "LOCKSTEP PASS" ]; then
        row "$unit" "$changed" COMPARED "$seconds" "lockstep, ${runs:-0} runs the same, see bsc/lockstep.txt"
      else
        row "$unit" "$changed" FAILED "$seconds" "lockstep, see bsc.log"
      fi
      continue ;;
    bsc_sync|bsc_butterfly)
      reset=none mode=settled note="no reset, alike from power-up" ;;
    bsc_reset_sync)
      reset=rst_n_pin=0 reset_cycles=2 ;;
  esac

  if [ "$changed" = added ] || [ "$changed" = removed ]; then
    row "$unit" "$changed" UNDECIDED - "no file to compare with"
    continue
  fi
  if grep -q "bsc_sram_256x64" "$new_dir/$file" "$gold_dir/$file" && [ "$sram_verdict" != EQUIVALENT ]; then
    note="${note:+$note, }rests on the SRAM proof"
  fi

  start=$(date +%s)
  CLOCK=$clock RESET=$reset RESET_CYCLES=$reset_cycles MODE=$mode \
    sh "$here/unit_equiv.sh" "$gold_dir" "$new_dir" "$unit" "$out/$unit" > "$out/$unit.log" 2>&1
  rc=$?
  seconds=$(($(date +%s) - start))
  verdict=$(tail -n 1 "$out/$unit.log" | sed -n "s/^UNIT \(.*\) $unit\$/\1/p")
  if [ $rc -ne 0 ] || [ "$verdict" != EQUIVALENT ]; then
    [ -n "$verdict" ] && [ "$verdict" != EQUIVALENT ] || verdict=UNDECIDED
  fi
  row "$unit" "$changed" "$verdict" "$seconds" "$note"
done

cat "$table"
if [ $failed -ne 0 ]; then
  echo "LP UNITS FAIL $failed"
  exit 1
fi
echo "LP UNITS PASS"
