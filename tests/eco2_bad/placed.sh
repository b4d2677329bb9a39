#!/bin/sh
set -u

python=${1:?python}
def=${2:?final DEF of the fix}
nets=${3:?net list of the fix}
sdc=${4:?function constraints}
platform=${5:?platform folder}
out=${6:?output folder}
session=${7:?layout session command}

# USED SPARE FLOP WITHOUT ITS CLOCK
# The first spare flop that the net list uses gets its clock pin back on its group's tie-low
# net, and keeps its other inputs. It is no tied spare then, so the placed-design check must not
# set it aside and must fail its endpoints, naming it.
rm -rf "$out"
mkdir -p "$out" || exit 1
"$python" - "$nets" "$out/clock_nets.txt" <<'PYTHON' || exit 1
import sys

sys.path.insert(0, "flow")
import eco_nets

used = eco_nets.used_spares(eco_nets.read_nets(sys.argv[1]))
flop = next((name for name in sorted(used) if eco_nets.SPARE.match(name).group(2) == eco_nets.SPARE_FLOP
             and "CLK" in used[name]), None)
if not flop:
    sys.exit(f"placed: no clocked spare flop in {sys.argv[1]}")
with open(sys.argv[2], "w") as out:
    print(f"{flop} CLK spare_{eco_nets.SPARE.match(flop).group(1)}_lo tie", file=out)
print(f"placed: {flop}/CLK back on spare_{eco_nets.SPARE.match(flop).group(1)}_lo")
PYTHON
flop=$(cut -d" " -f1 "$out/clock_nets.txt")

"$python" tests/eco2_bad/apply_nets.py --def "$def" --nets "$out/clock_nets.txt" --out "$out/bsc.def" || exit 1
if PLATFORM_DIR="$platform" DEF="$out/bsc.def" SDC="$sdc" $session flow/check_placed.tcl > "$out/check.log" 2>&1; then
  grep -E "^(PASS|FAIL)" "$out/check.log"
  echo "eco2_bad: a used spare flop without its clock passed the placed-design check"
  exit 1
fi
if ! grep "^FAIL endpoints" "$out/check.log" | grep -qF "$flop/"; then
  grep -E "^(PASS|FAIL|placed check)" "$out/check.log"
  echo "eco2_bad: the endpoint check failed without naming $flop"
  exit 1
fi
grep "^FAIL" "$out/check.log" | cut -c1-300
rm "$out/bsc.def"
echo "eco2_bad: a used spare flop without its clock rejected"
