#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}

# The scan swap replaces each flop by the scan flop of the same drive.
SCAN_TWIN = [(re.compile(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$"), r"SDFHx\1_\2"),
             (re.compile(r"^DFFLQNx(\d)_(ASAP7_75t_\w+)$"), r"SDFLx\1_\2")]


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif master and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "CLASS":
                    classes[master] = words[1]
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes, classes


def read_instances(path):
    instances = []
    depth = 0
    with open(path) as handle:
        for line in handle:
            if depth == 0:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    name = match.group(2).lstrip("\\")
                    instances.append((match.group(1), name))
                    depth = 1
                    depth += line.count("(") - 1 - line.count(")")
                    if ";" in line and depth <= 0:
                        depth = 0
                    continue
            else:
                depth += line.count("(") - line.count(")")
                if ";" in line and depth <= 0:
                    depth = 0
    return instances


def unit_of(name):
    head = re.split(r"[./]", name, maxsplit=1)[0]
    return head if head.startswith("u_") else "top"


def scan_master(master, sizes):
    for pattern, twin in SCAN_TWIN:
        if pattern.match(master):
            candidate = pattern.sub(twin, master)
            if candidate in sizes:
                return candidate
    return master


def summarize(netlist, lefs):
    sizes, classes = read_lef_sizes(lefs)
    units = defaultdict(lambda: {"cells": 0, "flops": 0, "area": 0.0, "scan_area": 0.0})
    macros = []
    missing = set()
    for master, name in read_instances(netlist):
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            macros.append((master, name, width, height))
            continue
        twin = scan_master(master, sizes)
        unit = units[unit_of(name)]
        unit["cells"] += 1
        unit["area"] += width * height
        unit["scan_area"] += sizes[twin][0] * sizes[twin][1]
        if twin != master or master.startswith(("DFF", "ASYNC_DFF", "SDF")):
            unit["flops"] += 1
    if missing:
        sys.exit("netlist_cells: no LEF for " + ", ".join(sorted(missing)))
    return dict(units), macros


def write_table(units, macros, out):
    total = {"cells": 0, "flops": 0, "area": 0.0, "scan_area": 0.0}
    lines = [f"{'unit':<16}{'cells':>9}{'flops':>9}{'area_um2':>12}{'scan_area_um2':>15}"]
    for name in sorted(units, key=lambda key: -units[key]["cells"]):
        unit = units[name]
        lines.append(f"{name:<16}{unit['cells']:>9}{unit['flops']:>9}{unit['area']:>12.1f}{unit['scan_area']:>15.1f}")
        for key in total:
            total[key] += unit[key]
    lines.append(f"{'total':<16}{total['cells']:>9}{total['flops']:>9}{total['area']:>12.1f}{total['scan_area']:>15.1f}")
    macro_area = sum(width * height for _, _, width, height in macros)
    lines.append(f"{'macros':<16}{len(macros):>9}{'':>9}{macro_area:>12.1f}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    units, macros = summarize(args.netlist, args.lef)
    write_table(units, macros, args.out)


if __name__ == "__main__":
    main()
