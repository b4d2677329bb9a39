#!/usr/bin/env python3
"""Sequential cell views for timing with the clock gates' test enable held high.

The kit's ICG cells give their CLK to GCLK fall arc the condition "(ENA) + (!ENA * SE)".
With SE (or ENA) held at 1 by case analysis, as in shift mode, the timer then passes no
clock edge through the gate, and every register behind it is left untimed. Sign-off times
them. This script writes copies of the sequential libraries with that one condition taken
off each ICG cell's GCLK arc, so that the project's own timing sessions see the same paths.
Every other line is kept. It fails where a library holds no ICG cell, or where any ICG cell
lacks exactly one such condition on its GCLK arcs.
"""
import argparse
import gzip
import re
import sys
from pathlib import Path

CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')
GROUP = re.compile(r'^\s*([A-Za-z_]+)\s*\(([^)]*)\)\s*\{')


def read(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def edit(text, name):
    """Returns the text without the conditions and the ICG cell names, or raises ValueError."""
    out = []
    stack = []
    removed = {}
    for line in text.splitlines(keepends=True):
        group = GROUP.match(line)
        cell = next((label for kind, label in stack if kind == "cell"), "")
        pin = next((label for kind, label in stack if kind == "pin"), "")
        if (CONDITION.match(line) and cell.startswith("ICG") and pin == "GCLK"
                and stack and stack[-1][0] == "timing"):
            removed[cell] += 1
            continue
        out.append(line)
        opened = line.count("{")
        closed = line.count("}")
        if group and opened:
            kind, label = group.group(1), (group.group(2) or "").strip('" ')
            stack.append((kind, label))
            if kind == "cell" and label.startswith("ICG"):
                removed[label] = 0
            opened -= 1
        for _ in range(opened):
            stack.append(("", ""))
        for _ in range(closed):
            if not stack:
                raise ValueError(f"{name}: braces do not balance")
            stack.pop()
    if stack:
        raise ValueError(f"{name}: braces do not balance")
    if not removed:
        raise ValueError(f"{name}: no ICG cell")
    wrong = [f"{cell} ({count})" for cell, count in sorted(removed.items()) if count != 1]
    if wrong:
        raise ValueError(f"{name}: ICG cells without exactly one condition on a GCLK timing arc: {', '.join(wrong)}")
    return "".join(out), sorted(removed)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib-dir", required=True, type=Path, help="the platform's NLDM folder")
    parser.add_argument("--out", required=True, type=Path, help="folder for the edited copies")
    parser.add_argument("--pattern", default="asap7sc7p5t_SEQ_*VT_*_nldm_*.lib*")
    args = parser.parse_args()

    sources = sorted(args.lib_dir.glob(args.pattern))
    if not sources:
        print(f"icg views: FAIL no library matches {args.pattern} in {args.lib_dir}")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    failures = 0
    for source in sources:
        target = args.out / source.name.removesuffix(".gz")
        try:
            text, cells = edit(read(source), source.name)
        except (OSError, ValueError, UnicodeDecodeError) as error:
            print(f"icg views: FAIL {error}")
            failures += 1
            continue
        target.write_text(text)
        print(f"icg views: {target.name}: GCLK arc condition taken off {len(cells)} cells")
    print(f"icg views: {len(sources) - failures} of {len(sources)} libraries written to {args.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
