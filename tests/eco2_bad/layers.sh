#!/bin/sh
set -u

python=${1:?python}
start=${2:?DEF the fix starts from}
def=${3:?DEF of the fix or of its start}
out=${4:?output folder}

# THREE BAD COPIES
# One M6 wire of a signal net moved by one M6 track, one VIA56 of a signal net removed, and one
# M6 point with a stray value. The first two must fail the compare on their layer, naming the
# net; the third must stop it. The copies are 120 MB each and are removed once they failed.
rm -rf "$out"
mkdir -p "$out" || exit 1
"$python" - "$def" "$out" <<'PYTHON' || exit 1
import re
import sys

path, out = sys.argv[1:]
lines = open(path).read().split("\n")
start = lines.index(next(line for line in lines if line.startswith("NETS ")))
wire = re.compile(r"^(\s+NEW M6 \( )(\d+) (\d+)( \) \( )(\d+|\*) (\d+|\*)( \).*)$")
via = re.compile(r"^\s+NEW M5 \( \d+ \d+ \) VIA56\s*$")


def owner(index):
    while not lines[index].lstrip().startswith("- "):
        index -= 1
    return lines[index].split()[1]


def write(name, index, line):
    with open(f"{out}/{name}.def", "w") as handle:
        handle.write("\n".join(lines[:index] + ([line] if line is not None else []) + lines[index + 1:]))


tracks = dict(re.findall(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER M6 ;", "\n".join(lines[:start]), re.M))
moved = next((index for index in range(start, len(lines)) if wire.match(lines[index])
              and "*" in wire.match(lines[index]).group(5, 6)), None)
removed = next((index for index in range(start, len(lines)) if via.match(lines[index])), None)
if moved is None or removed is None or set(tracks) != {"X", "Y"}:
    sys.exit(f"layers: no M6 wire, no VIA56 on a NEW line or no M6 tracks in {path}")

parts = list(wire.match(lines[moved]).groups())
if parts[5] == "*":
    parts[2] = str(int(parts[2]) + int(tracks["Y"]))
    shift = f"{tracks['Y']} north"
else:
    parts[1] = str(int(parts[1]) + int(tracks["X"]))
    parts[4] = str(int(parts[4]) + int(tracks["X"]))
    shift = f"{tracks['X']} east"
write("moved", moved, f"{parts[0]}{parts[1]} {parts[2]}{parts[3]}{parts[4]} {parts[5]}{parts[6]}")
write("removed", removed, None)
parts = wire.match(lines[moved]).groups()
write("unread", moved, f"{parts[0]}{parts[1]} {parts[2]} 7 7{parts[3]}{parts[4]} {parts[5]}{parts[6]}")
open(f"{out}/nets.txt", "w").write(f"moved M6 {owner(moved)}\nremoved V5 {owner(removed)}\n")
print(f"layers: an M6 wire of {owner(moved)} moved {shift}, a VIA56 of {owner(removed)} removed, "
      f"an M6 point of {owner(moved)} unreadable")
PYTHON

while read -r name layer net; do
  if "$python" flow/compare_layers.py --start "$start" --eco "$out/$name.def" --layers V5 M6 V6 M7 \
      > "$out/$name.log" 2>&1; then
    cat "$out/$name.log"
    echo "eco2_bad: the layer compare passed the $name copy"
    exit 1
  fi
  if ! grep "^FAIL $layer " "$out/$name.log" | grep -qF "$net ("; then
    cat "$out/$name.log"
    echo "eco2_bad: the $name copy failed without naming $net on $layer"
    exit 1
  fi
  grep "^FAIL" "$out/$name.log" | cut -c1-300
  rm "$out/$name.def"
done < "$out/nets.txt"

if "$python" flow/compare_layers.py --start "$start" --eco "$out/unread.def" --layers V5 M6 V6 M7 \
    > "$out/unread.log" 2>&1; then
  cat "$out/unread.log"
  echo "eco2_bad: the layer compare passed a copy it cannot read"
  exit 1
fi
grep "^FAIL input" "$out/unread.log" | cut -c1-300 || { cat "$out/unread.log"; exit 1; }
rm "$out/unread.def"
echo "eco2_bad: a moved M6 wire, a missing VIA56 and an unreadable point rejected"
