#!/bin/sh
set -u

python=${1:?python}
db=${2:?placed database of the low-power implementation}
fences=${3:?macro and fence script of the floorplan}
out=${4:?output folder}
session=${5:?layout session command}

# THREE BAD LAYOUTS
# Channel S3 without its group, the middle top-row XOR moved 10 um north, and a spare NAND
# driving a function inverter. Each must fail the spare check, naming cells of that area.
rm -rf "$out"
mkdir -p "$out" || exit 1
fence=$(sed -n 's/^ *{channel_S3 \([0-9.]*\) \([0-9.]*\) \([0-9.]*\) \([0-9.]*\) .*/\1 \2 \3 \4/p' "$fences")
[ -n "$fence" ] || { echo "spares_bad: no channel_S3 in $fences"; exit 1; }

for case in "channel:in channel_S3 at" "edge:in north band at" "load:spare_[0-9]*_nand0/Y drives 1 pins"; do
  fault=${case%%:*}
  expected=${case#*:}
  if ! FAULT=$fault FENCE="$fence" DB="$db" LIST="$out/$fault.list" $session tests/spares_bad/fault.tcl \
      > "$out/$fault.log" 2>&1; then
    tail -5 "$out/$fault.log"
    echo "spares_bad: the $fault fault could not be planted"
    exit 1
  fi
  grep "^fault:" "$out/$fault.log"
  if "$python" flow/check_spares.py --list "$out/$fault.list" --fences "$fences" --out "$out/$fault.txt" \
      > "$out/$fault.check" 2>&1; then
    cat "$out/$fault.check"
    echo "spares_bad: the spare check passed the $fault fault"
    exit 1
  fi
  if ! grep "^FAIL" "$out/$fault.check" | grep -q "$expected"; then
    cat "$out/$fault.check"
    echo "spares_bad: the $fault fault failed without naming '$expected'"
    exit 1
  fi
  grep "^FAIL" "$out/$fault.check" | cut -c1-220
done
echo "spares_bad: PASS, the three bad layouts failed the spare check"
