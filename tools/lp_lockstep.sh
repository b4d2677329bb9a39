#!/bin/sh
set -u

gold_dir=${1:?golden RTL folder}
new_dir=${2:?new RTL folder}
out=${3:?output folder}

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
POPPY=${POPPY:-poppy}
THREADS=${THREADS:-4}
SEEDS=${SEEDS:-1 2 3}
CYCLES=${CYCLES:-200000}
BENCH_TESTS=${BENCH_TESTS:-workload combs close rescan fullscale backpressure late sweep core_reset ctrl_reset both_reset windows workload+best}
ICG_MODEL=${ICG_MODEL:-$root/lp/icg_model.v}

# The bench, its macro model and its cases come with the new source, one folder above rtl/.
source_dir=$(cd "$new_dir/.." && pwd)
bench=$source_dir/tb/bsc_tb.sv
macro_model=$source_dir/tb/models/fakeram_256x64.sv
cases=$source_dir/tests/cases
pair=$root/tests/lp_lockstep/bsc_pair.sv
random_bench=$root/tests/lp_lockstep/bsc_random_tb.sv

fail() {
  echo "lp_lockstep: $*" >&2
  echo "LOCKSTEP FAILED"
  exit 1
}

command -v "$POPPY" > /dev/null || fail "no $POPPY on the path"
for file in "$bench" "$macro_model" "$pair" "$random_bench" "$ICG_MODEL"; do
  test -f "$file" || fail "no file $file"
done
test -d "$cases" || fail "no folder $cases"

# RENAMED COPIES
# Every module of release 1.1 gets the prefix gold_ and every one of 1.3 the prefix lp_, so
# that both tops can sit in one simulation. The macro and clock gate cell keep their names.
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd -P)
rm -rf "$out/gold" "$out/lp"

rename_copy() {
  mkdir "$out/$3"
  names=$(sed -n 's/^[[:space:]]*module[[:space:]]\{1,\}\([A-Za-z_][A-Za-z0-9_$]*\).*/\1/p' "$1"/*.sv)
  test -n "$names" || fail "no modules in $1"
  script=
  for name in $names; do
    script="$script -e s/\\b$name\\b/$2$name/g"
  done
  for file in "$1"/*.sv; do
    sed $script "$file" > "$out/$3/$(basename "$file")" || fail "cannot copy $file"
  done
}

rename_copy "$gold_dir" gold_ gold
rename_copy "$new_dir" lp_ lp
grep -q "^module gold_bsc " "$out/gold/bsc.sv" || fail "release 1.1's top was not renamed"
grep -q "^module lp_bsc " "$out/lp/bsc.sv" || fail "release 1.3's top was not renamed"

table=$out/lockstep.txt
printf '%-24s %-8s %10s %10s %8s %7s  %s\n' run verdict compared mismatches words seconds note > "$table"
failed=0

# RUNS
# A run passes only when the simulator ends cleanly, the pair reports its count, the count is
# not zero and no output differed. A bench run must also pass the bench's own checks, which
# judge release 1.3's outputs.
run() {
  name=$1
  shift
  start=$(date +%s)
  (cd "$source_dir" && $POPPY sim "$out"/gold/*.sv "$out"/lp/*.sv "$ICG_MODEL" "$macro_model" "$pair" \
     "$@" --threads "$THREADS") > "$out/$name.log" 2>&1
  rc=$?
  seconds=$(($(date +%s) - start))
  counts=$(sed -n 's/^.*LOCKSTEP compared \([0-9]*\) mismatches \([0-9]*\) words \([0-9]*\)$/\1 \2 \3/p' \
    "$out/$name.log" | tail -n 1)
  set -- $counts
  compared=${1:-}
  mismatches=${2:-}
  words=${3:-}
  note=
  if [ -z "$counts" ]; then
    verdict=FAILED compared=- mismatches=- words=- note="no count in $name.log (exit $rc)"
  elif [ $rc -ne 0 ]; then
    verdict=FAILED note="simulator exit $rc"
  elif [ "$compared" -eq 0 ] || [ "$mismatches" -ne 0 ]; then
    verdict=FAILED
  elif [ "$name" != "${name#bench_}" ] && ! grep -q "^BENCH PASS" "$out/$name.log"; then
    verdict=FAILED note="no BENCH PASS"
  else
    verdict=SAME
  fi
  [ $verdict = SAME ] || failed=$((failed + 1))
  printf '%-24s %-8s %10s %10s %8s %7s  %s\n' "$name" "$verdict" "$compared" "$mismatches" "$words" "$seconds" \
    "$note" >> "$table"
}

for seed in $SEEDS; do
  run "random_seed$seed" "$random_bench" --top bsc_random_tb --seed "$seed" +seed="$seed" +cycles="$CYCLES"
done
# A test written as first+then runs the bench's follow-up test after the first, as +then does.
for test in $BENCH_TESTS; do
  then=
  case $test in
    *+*) then=${test#*+} test=${test%%+*} ;;
  esac
  run "bench_$test${then:+_$then}" "$bench" --top bsc_tb --seed 1 +test="$test" ${then:++then=$then} \
    +cases="$cases" +period_ns=1.16257
done

cat "$table"
if [ $failed -ne 0 ]; then
  echo "LOCKSTEP FAILED $failed"
  exit 1
fi
echo "LOCKSTEP PASS"
