#!/bin/sh
set -u

gold_dir=${1:?golden RTL folder}
new_dir=${2:?new RTL folder}
out=${3:?output folder}

here=$(cd "$(dirname "$0")" && pwd)

# UNITS
# Units of the 983.04 MHz grade whose ports keep the behaviour of release 1.1, and units whose
# latency changes on purpose. A changed file in neither list is proved as well and marked.
keep_units="bsc_report bsc_est_mem"
latency_units="bsc_butterfly bsc_xform bsc_detect bsc"

listed() {
  case " $2 " in
    *" $1 "*) return 0 ;;
  esac
  return 1
}

test -d "$gold_dir" || { echo "unit_equiv_all: no folder $gold_dir" >&2; exit 2; }
test -d "$new_dir" || { echo "unit_equiv_all: no folder $new_dir" >&2; exit 2; }
mkdir -p "$out" || exit 2
table=$out/units.txt
printf '%-18s %-8s %-15s %7s  %s\n' unit changed verdict seconds note > "$table"
failed=0

files=$( (cd "$gold_dir" && ls *.sv; cd "$new_dir" && ls *.sv) 2>/dev/null | sort -u)
test -n "$files" || { echo "unit_equiv_all: no sources" >&2; exit 2; }

for file in $files; do
  unit=${file%.sv}
  note=
  seconds=-

  if [ ! -f "$gold_dir/$file" ]; then
    changed=added
  elif [ ! -f "$new_dir/$file" ]; then
    changed=removed
  elif cmp -s "$gold_dir/$file" "$new_dir/$file"; then
    changed=no
  else
    changed=yes
  fi

  # CLASSIFY
  # Kept units are proved even when their own file is unchanged, because a file that they
  # instantiate may have changed.
  if [ "$changed" = added ] || [ "$changed" = removed ]; then
    verdict=UNDECIDED
    note="no file to compare with"
    failed=$((failed + 1))
  elif listed "$unit" "$keep_units"; then
    verdict=prove
  elif [ "$changed" = no ]; then
    verdict=identical
  elif listed "$unit" "$latency_units"; then
    verdict="not proved"
    note="latency changes on purpose"
  else
    verdict=prove
    note="changed, not in either list"
  fi

  # PROOF
  if [ "$verdict" = prove ]; then
    start=$(date +%s)
    sh "$here/unit_equiv.sh" "$gold_dir" "$new_dir" "$unit" "$out/$unit" > "$out/$unit.log" 2>&1
    rc=$?
    seconds=$(($(date +%s) - start))
    verdict=$(tail -n 1 "$out/$unit.log" | sed -n "s/^UNIT \(.*\) $unit\$/\1/p")
    if [ $rc -ne 0 ] || [ "$verdict" != EQUIVALENT ]; then
      [ -n "$verdict" ] && [ "$verdict" != EQUIVALENT ] || verdict=UNDECIDED
      failed=$((failed + 1))
    fi
  fi

  printf '%-18s %-8s %-15s %7s  %s\n' "$unit" "$changed" "$verdict" "$seconds" "$note" >> "$table"
done

cat "$table"
if [ $failed -ne 0 ]; then
  echo "UNITS FAILED $failed"
  exit 1
fi
echo "UNITS PASS"
