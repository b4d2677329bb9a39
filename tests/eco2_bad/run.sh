#!/bin/sh
set -u

python=${1:?python}
def=${2:?final DEF of the fix}
base_chains=${3:?chain file of the base}
nets=${4:?net list of the fix}
out=${5:?output folder}

# ONE FLOP TOO MANY
# The other flop of the stitched spare's group goes in right after it, on the same clock and
# scan enable, in the DEF and in the chain file alike. Every link holds, but the chain is one
# flop longer than the base's with the spares the net list stitches, and the check must say so.
# A net list whose stitch skips a flop of the chain must stop the chain file's writer.
rm -rf "$out"
mkdir -p "$out" || exit 1
"$python" - "$nets" "$base_chains" "$out" <<'PYTHON' || exit 1
import os
import sys

sys.path.insert(0, "flow")
import eco_nets

nets, base_chains, out = sys.argv[1:]
lines = eco_nets.read_nets(nets)
stitched = eco_nets.stitched_flops(lines)
if not stitched:
    sys.exit(f"run: {nets} stitches no spare flop")
name = sorted(stitched)[0]
pins = eco_nets.used_spares(lines)[name]
group = eco_nets.SPARE.match(name).group(1)
used = eco_nets.used_spares(lines)
other = next((f"spare_{group}_dff{index}" for index in range(2) if f"spare_{group}_dff{index}" not in used), None)
after = [line for line in lines if line["pin"] == "SI" and line["net"] == pins["QN"]]
if not other or len(after) != 1 or "CLK" not in pins or "SE" not in pins:
    sys.exit(f"run: no free flop in group {group}, or {name} lacks one load on QN, a CLK or an SE in {nets}")
successor = after[0]["instance"]
extra = [f"{other} CLK {pins['CLK']} clock", f"{other} SE {pins['SE']} scan", f"{other} SI {pins['QN']} scan",
         f"{other} QN bad_extra_n scan", f"{successor} SI bad_extra_n scan"]
with open(os.path.join(out, "extra_nets.txt"), "w") as handle:
    print("\n".join(extra), file=handle)
with open(os.path.join(out, "grown_nets.txt"), "w") as handle:
    for line in lines:
        if line is not after[0]:
            print(line["instance"], line["pin"], line["net"], line["role"], file=handle)
    print("\n".join(extra), file=handle)

chain = [line.split()[4] for line in open(base_chains) if len(line.split()) == 5 and not line.startswith("#")]
names = [eco_nets.plain(word) for word in chain]
if successor not in names or names.index(successor) + 1 >= len(names):
    sys.exit(f"run: {successor} is not followed by another flop in {base_chains}")
skipped = names[names.index(successor) + 1]
with open(os.path.join(out, "skip_nets.txt"), "w") as skip:
    for line in lines:
        instance = skipped if line is after[0] else line["instance"]
        print(instance, line["pin"], line["net"], line["role"], file=skip)
print(f"run: {other} after {name}, and a stitch into {skipped} instead of {successor}")
PYTHON

"$python" tests/eco2_bad/apply_nets.py --def "$def" --nets "$out/extra_nets.txt" --out "$out/grown.def" || exit 1
"$python" flow/eco2_chains.py --chains "$base_chains" --nets "$out/grown_nets.txt" --def "$out/grown.def" \
  --out "$out/grown_chains.txt" > "$out/grown_chains.log" 2>&1 || { cat "$out/grown_chains.log"; exit 1; }
if "$python" flow/check_floorplan.py --def "$out/grown.def" --chains "$out/grown_chains.txt" \
    --base-chains "$base_chains" --eco-nets "$nets" > "$out/grown.log" 2>&1; then
  tail -3 "$out/grown.log"
  echo "eco2_bad: a chain one flop longer than the fix stitched passed"
  exit 1
fi
grep -q "chain [0-9]* holds [0-9]* flops, not [0-9]*" "$out/grown.log" || {
  grep "^FAIL" "$out/grown.log"
  echo "eco2_bad: the grown chain failed without its length"
  exit 1
}
grep -o "chain [0-9]* holds [0-9]* flops, not [^;]*" "$out/grown.log"

if "$python" flow/eco2_chains.py --chains "$base_chains" --nets "$out/skip_nets.txt" --def "$def" \
    --out "$out/skip_chains.txt" > "$out/skip.log" 2>&1; then
  cat "$out/skip.log"
  echo "eco2_bad: a stitch that skips a flop wrote a chain file"
  exit 1
fi
grep "FAIL.*follows" "$out/skip.log" || { cat "$out/skip.log"; exit 1; }
echo "eco2_bad: a chain one flop too long and a stitch past a flop rejected"
