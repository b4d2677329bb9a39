#!/bin/sh
set -u

python=${1:?python}
def=${2:?final DEF of the fix}
list=${3:?spare list of the fix}
fences=${4:?macro and fence script of the floorplan}
nets=${5:?net list of the fix}
out=${6:?output folder}

# USED SPARE ON ANOTHER NET
# The first function pin of a used spare in the net list moves onto the next net the list names,
# in a copy of the DEF. The spare check must fail and name the spare. So must a run whose net
# list cannot be read.
rm -rf "$out"
mkdir -p "$out" || exit 1
"$python" - "$nets" "$out/moved_nets.txt" <<'PYTHON' || exit 1
import sys

sys.path.insert(0, "flow")
import eco_nets

lines = eco_nets.read_nets(sys.argv[1])
pin = next((line for line in lines if eco_nets.SPARE.match(line["instance"]) and line["role"] == "function"), None)
other = pin and next((line["net"] for line in lines[lines.index(pin):] if line["net"] != pin["net"]), None)
if not other:
    sys.exit(f"spares: no function pin of a used spare, or no other net, in {sys.argv[1]}")
with open(sys.argv[2], "w") as out:
    print(pin["instance"], pin["pin"], other, pin["role"], file=out)
print(f"spares: {pin['instance']}/{pin['pin']} moved from {pin['net']} to {other}")
PYTHON
spare=$(cut -d" " -f1 "$out/moved_nets.txt")

"$python" tests/eco2_bad/apply_nets.py --def "$def" --nets "$out/moved_nets.txt" --out "$out/moved.def" || exit 1
if "$python" flow/check_spares.py --list "$list" --fences "$fences" --out "$out/moved.txt" --eco-nets "$nets" \
    --def "$out/moved.def" > "$out/moved.check" 2>&1; then
  cat "$out/moved.check"
  echo "eco2_bad: the spare check passed a used spare on another net"
  exit 1
fi
if ! grep "^FAIL used" "$out/moved.check" | grep -q "$spare/"; then
  cat "$out/moved.check"
  echo "eco2_bad: the used spare on another net failed without naming $spare"
  exit 1
fi
grep "^FAIL" "$out/moved.check" | cut -c1-300

if "$python" flow/check_spares.py --list "$list" --fences "$fences" --out "$out/unread.txt" \
    --eco-nets "$out/no_such_nets.txt" --def "$def" > "$out/unread.check" 2>&1; then
  cat "$out/unread.check"
  echo "eco2_bad: the spare check passed without its net list"
  exit 1
fi
grep "^FAIL input" "$out/unread.check" || { cat "$out/unread.check"; exit 1; }
echo "eco2_bad: a used spare on another net and a missing net list rejected"
