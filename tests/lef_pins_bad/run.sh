#!/bin/sh
# Each planted change to a copy of the reference LEF must fail the pin comparison.
set -u
python=$1
reference=$2
out=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
test -s "$reference" || { echo "lef-pins-bad: no reference LEF $reference"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# MOVED PIN
# The first RECT of the first signal pin goes one 0.144 um track up.
awk 'done == 0 && /^ *PIN / && $2 != "VDD" && $2 != "VSS" {inpin = 1}
     done == 0 && inpin && $1 == "RECT" {$3 = sprintf("%.4f", $3 + 0.144); $5 = sprintf("%.4f", $5 + 0.144); done = 1}
     {print}' "$reference" > "$out/moved.lef"

# RENAMED PIN
awk 'done == 0 && /^ *PIN s_valid/ {sub(/s_valid/, "s_valid_x"); done = 1}
     /^ *END s_valid$/ && done == 1 {sub(/s_valid/, "s_valid_x"); done = 2}
     {print}' "$reference" > "$out/renamed.lef"

status=0
for case in moved renamed; do
  if cmp -s "$reference" "$out/$case.lef"; then
    echo "lef-pins-bad: the $case copy equals the reference"; status=1; continue
  fi
  if "$python" "$root/flow/compare_lef_pins.py" --reference "$reference" --candidate "$out/$case.lef" > "$out/$case.log"; then
    echo "lef-pins-bad: the comparison passed the $case copy"; status=1
  else
    echo "lef-pins-bad: $case copy fails as it should: $(tail -1 "$out/$case.log")"
  fi
done
exit $status
