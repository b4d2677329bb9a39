#!/usr/bin/env python3
"""Compares an ECO's DEF with its start: only the touched nets may differ."""
import argparse
import sys


def read_def(path):
    nets, other, section, name = {}, [], None, None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"eco2_def_diff: cannot read {path}: {error}")
    for line in lines:
        if line.startswith("#"):
            continue
        if line.startswith("NETS "):
            section = "nets"
            continue
        if line.startswith("END NETS"):
            section = None
            continue
        if section == "nets":
            if line.startswith("    - "):
                name = line.split()[1]
                nets[name] = []
            elif name is None:
                sys.exit(f"eco2_def_diff: {path}: net text before the first net")
            nets[name].append(line)
        else:
            other.append(line)
    if not nets:
        sys.exit(f"eco2_def_diff: {path} has no NETS section")
    return nets, other


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--touched", required=True, help="nets that the ECO changed, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start_nets, start_other = read_def(args.start)
    eco_nets, eco_other = read_def(args.eco)
    touched = set(open(args.touched).read().split())
    differing = {name for name in set(start_nets) | set(eco_nets) if start_nets.get(name) != eco_nets.get(name)}
    removed = sorted(set(start_nets) - set(eco_nets))
    new = sorted(set(eco_nets) - set(start_nets))

    lines = [f"nets in the start {len(start_nets)}, in the ECO {len(eco_nets)}",
             f"touched nets {len(touched)}, differing nets {len(differing)} ({len(new)} new)"]
    problems = []
    if removed:
        problems.append(f"nets removed: {' '.join(removed[:10])}")
    if differing - touched:
        problems.append(f"untouched nets that differ: {' '.join(sorted(differing - touched)[:10])}")
    if touched - differing:
        problems.append(f"touched nets left as they were: {' '.join(sorted(touched - differing)[:10])}")
    if start_other != eco_other:
        count = sum(1 for a, b in zip(start_other, eco_other) if a != b) + abs(len(start_other) - len(eco_other))
        problems.append(f"{count} lines outside NETS differ")
    lines += problems
    lines.append("eco2_def_diff: " + ("FAIL" if problems else "PASS"))
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
