#!/bin/sh
set -eu

mutant=${1:?mutant}
out=${2:?output folder}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
PYTHON=${PYTHON:-python3}
YOSYS=${YOSYS:-yosys}
ABC=${ABC:-yosys-abc}

test -f "${MACRO_LIB:-}" || { echo "prove: no macro Liberty in MACRO_LIB" >&2; exit 1; }
export MACRO_LIB

rm -rf "$out"
mkdir -p "$out"
verdict=$out/verdict.txt

# MUTATED COPY
$PYTHON "$here/make_mutant.py" --root "$root" --mutant "$mutant" --out "$out/rtl"
. "$out/rtl/settings.sh"

GOLD_FILES="$(grep -v '^#' "$out/rtl/original.txt" | tr '\n' ' ') $here/bsc_env.sv"
GATE_FILES="$(grep -v '^#' "$out/rtl/files.txt" | tr '\n' ' ') $here/bsc_env.sv"
UNPAIRED=$out/rtl/unpaired.txt
ASSUME=$assume
DEPTH=$depth
export GOLD_FILES GATE_FILES UNPAIRED ASSUME DEPTH

# INVARIANT
# The assertions that the induction assumes are proved first, on each copy alone, by
# property-directed reachability from power-up.
if [ -n "$assume" ]; then
  for side in gold gate; do
    if [ $side = gold ]; then FILES=$GOLD_FILES; else FILES=$GATE_FILES; fi
    FILES=$FILES AIG=$out/invariant_$side.aig \
      $YOSYS -q -l "$out/invariant_$side.yosys.log" -c "$here/invariant.tcl" > /dev/null 2>&1 \
      || { tail -5 "$out/invariant_$side.yosys.log"; exit 1; }
    $ABC -c "read_aiger $out/invariant_$side.aig; print_stats; pdr -T 3600" > "$out/invariant_$side.abc.log" 2>&1
    if ! grep -q "^Property proved" "$out/invariant_$side.abc.log"; then
      echo "mutant $mutant: $assume not proved on the $side copy" | tee "$verdict"
      grep -E "asserted|Property|time" "$out/invariant_$side.abc.log" || true
      exit 1
    fi
    echo "mutant $mutant: $assume holds on the $side copy: $(grep '^Property proved' "$out/invariant_$side.abc.log")"
  done
fi

# FIRST CYCLES
# Bounded search from power-up. It covers the first cycles that the induction takes as given
# and finds a mutant that differs early.
AIG=$out/bmc.aig $YOSYS -q -l "$out/bmc.yosys.log" -c "$here/bmc.tcl" > /dev/null 2>&1 \
  || { tail -5 "$out/bmc.yosys.log"; exit 1; }
$ABC -c "read_aiger $out/bmc.aig; print_stats; bmc3 -F 24" > "$out/bmc.abc.log" 2>&1
if grep -q "was asserted in frame" "$out/bmc.abc.log"; then
  echo "mutant $mutant: NOT EQUIVALENT: $(grep 'was asserted in frame' "$out/bmc.abc.log")" | tee "$verdict"
  exit 1
fi
if ! grep -q "^No output asserted in 24 frames" "$out/bmc.abc.log"; then
  echo "mutant $mutant: the bounded search did not finish" | tee "$verdict"
  exit 1
fi

# INDUCTION
if ! $YOSYS -q -l "$out/equiv.yosys.log" -c "$here/equiv.tcl" > /dev/null 2>&1; then
  if grep -q "^  Unproven" "$out/equiv.yosys.log"; then
    echo "mutant $mutant: NOT PROVED: $(grep -c '^  Unproven' "$out/equiv.yosys.log") signal bits unproven," \
      "first $(grep -m1 '^  Unproven' "$out/equiv.yosys.log" | awk '{print $4 $5}' | sed -e 's/^\\//' -e 's/_gold//')" \
      | tee "$verdict"
  else
    echo "mutant $mutant: the induction did not run" | tee "$verdict"
    tail -5 "$out/equiv.yosys.log"
  fi
  exit 1
fi
proven=$(grep "Of those cells" "$out/equiv.yosys.log" | tail -1 | sed -e 's/^ *//' -e 's/\.$//')
echo "mutant $mutant: EQUIVALENT: $proven; induction over $depth cycles, no difference in 24 frames" | tee "$verdict"
