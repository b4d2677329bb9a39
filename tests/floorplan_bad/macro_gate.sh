#!/bin/sh
set -u

python=${1:?python}
def=${2:?final DEF of the low-power implementation}
chains=${3:?scan chain file}
out=${4:?output folder}

# MACRO GATE ON SCAN_EN
# The first macro gate's test enable is moved from its tie cell onto the scan_en net, as a scan
# step that took every gate would leave it, and the floorplan check must fail.
rm -rf "$out"
mkdir -p "$out" || exit 1
"$python" - "$def" "$out/bsc.def" <<'PYTHON' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
gate = re.search(r"\( (u_est_mem\.g_bank\\\[0\\\]\.u_sram\.u_macro_gate\.u_icg) SE \)", text)
scan = re.search(r"\n\s*- (\S+) \( PIN scan_en \)", text)
if not gate or not scan:
    sys.exit("macro_gate: no macro gate SE pin or no scan_en net in the DEF")
pin = gate.group(0)
text = text.replace(" " + pin, "", 1)
text = text.replace(scan.group(0), scan.group(0) + " " + pin, 1)
open(sys.argv[2], "w").write(text)
PYTHON

if "$python" flow/check_floorplan.py --def "$out/bsc.def" --chains "$chains" > "$out/check.log" 2>&1; then
  tail -3 "$out/check.log"
  echo "floorplan_bad: a macro gate on scan_en passed"
  exit 1
fi
grep "macro clock gates without a test enable tied low" "$out/check.log"
echo "floorplan_bad: macro gate on scan_en rejected"
