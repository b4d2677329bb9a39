#!/usr/bin/env python3
"""Clock arrival and hold at every sink of one leaf, before and after a change."""
import argparse
import sys


def read(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"leaf_table: cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if words and words[0] == "leaf":
            if len(words) != 7:
                sys.exit(f"leaf_table: {path}: cannot read '{line}'")
            rows[words[1].replace("\\", "")] = words[3:]
    if not rows:
        sys.exit(f"leaf_table: {path} lists no sink")
    return rows


def number(text):
    return None if text == "-" else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--eco", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = [read(path) for path in args.base]
    eco = [read(path) for path in args.eco]
    lines = [f"{'sink':44} {'arrival SS':>17} {'arrival FF':>17} {'hold D FF':>15} {'hold SI FF':>15}",
             f"{'':44} {'base':>8} {'ECO':>8} {'base':>8} {'ECO':>8} {'base':>7} {'ECO':>7} {'base':>7} {'ECO':>7}"]
    problems = []
    shift = []
    for sink in sorted(eco[0]):
        old_ss, old_ff = base[0].get(sink), base[1].get(sink)
        new_ss, new_ff = eco[0][sink], eco[1].get(sink)
        if new_ff is None:
            problems.append(f"{sink} has no FF figures")
            continue
        missing = ["-"] * 4
        old_ss, old_ff = old_ss or missing, old_ff or missing
        lines.append(f"{sink:44} {old_ss[0]:>8} {new_ss[0]:>8} {old_ff[0]:>8} {new_ff[0]:>8} "
                     f"{old_ff[1]:>7} {new_ff[1]:>7} {old_ff[2]:>7} {new_ff[2]:>7}")
        for old, new in ((old_ss[0], new_ss[0]), (old_ff[0], new_ff[0])):
            if number(old) is not None and number(new) is not None:
                shift.append(number(new) - number(old))
        for value in (new_ff[1], new_ff[2]):
            if number(value) is not None and number(value) < 0:
                problems.append(f"{sink} misses hold at FF ({value} ps)")
    lost = sorted(set(base[0]) - set(eco[0]))
    if lost:
        problems.append(f"sinks of the base leaf missing after the change: {' '.join(lost)}")
    lines.append(f"sinks {len(eco[0])} (base {len(base[0])}), arrival change {min(shift):+.1f} to {max(shift):+.1f} ps")
    lines += problems
    lines.append("leaf_table: " + ("FAIL" if problems else "PASS"))
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
