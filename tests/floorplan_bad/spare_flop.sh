#!/bin/sh
set -u

python=${1:?python}
def=${2:?DEF of the low-power implementation with spare cells}
chains=${3:?scan chain file}
out=${4:?output folder}

# SCAN FLOPS THAT ARE NO TIED SPARES
# Two copies of the layout: in the first, spare_0_dff0 is renamed to a function name, so it is
# an SDFH on no chain; in the second, spare_1_dff0 keeps its name but its SE moves onto the
# scan_en net. Both are scan flops that the check must not set aside.
rm -rf "$out"
mkdir -p "$out" || exit 1
"$python" - "$def" "$out" <<'PYTHON' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
if not re.search(r"^\s*- spare_0_dff0 SDFH", text, re.M) or not re.search(r"^\s*- spare_1_dff0 SDFH", text, re.M):
    sys.exit("spare_flop: no spare flops spare_0_dff0 and spare_1_dff0 in the DEF")
renamed = re.sub(r"\bspare_0_dff0\b", r"u_regs.planted_dff", text)
open(sys.argv[2] + "/renamed.def", "w").write(renamed)

pin = "( spare_1_dff0 SE )"
scan = re.search(r"\n\s*- (\S+) \( PIN scan_en \)", text)
if pin not in text or not scan:
    sys.exit("spare_flop: no SE pin of spare_1_dff0 or no scan_en net in the DEF")
moved = text.replace(" " + pin, "", 1)
moved = moved.replace(scan.group(0), scan.group(0) + " " + pin, 1)
open(sys.argv[2] + "/moved.def", "w").write(moved)
PYTHON

for case in renamed:u_regs.planted_dff moved:spare_1_dff0; do
  name=${case%%:*}
  flop=${case#*:}
  if "$python" flow/check_floorplan.py --def "$out/$name.def" --chains "$chains" > "$out/$name.log" 2>&1; then
    tail -3 "$out/$name.log"
    echo "floorplan_bad: the $name spare flop passed"
    exit 1
  fi
  grep -q "scan flops on no chain, such as $flop" "$out/$name.log" || {
    grep "^FAIL" "$out/$name.log"
    echo "floorplan_bad: the $name case failed without naming $flop"
    exit 1
  }
  grep -o "[0-9]* scan flops on no chain, such as $flop" "$out/$name.log"
done
echo "floorplan_bad: a function SDFH off its chain and an untied spare flop rejected"
