#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
import textwrap
import tomllib


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    merged = load_config(config["include"]) if "include" in config else {}
    for key, value in config.items():
        if isinstance(value, dict) and isinstance(merged.get(key), dict):
            merged[key] = {**merged[key], **value}
        else:
            merged[key] = value
    return merged


def count_macros(def_path, master):
    count = 0
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-") and f" {master} " in line:
                count += 1
    return count


# Supply pin shapes of a net on one layer, as (x0, y0, x1, y1) in microns.
def pin_shapes(def_path, net, layer):
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"ir_readme: {def_path} has no UNITS or PINS section")
    scale = int(units.group(1))
    shapes = []
    for statement in section.group(1).split(";"):
        if not re.search(r"\+\s*NET\s+" + re.escape(net) + r"\b", statement):
            continue
        for port in re.split(r"\+\s*PORT\b", statement)[1:] or [statement]:
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not place:
                continue
            if place.group(3) != "N":
                sys.exit(f"ir_readme: {def_path} has a {net} pin in orientation {place.group(3)}")
            x, y = int(place.group(1)), int(place.group(2))
            for name, x0, y0, x1, y1 in re.findall(
                    r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                if name == layer:
                    shapes.append(tuple((x + int(a)) / scale if index % 2 == 0 else (y + int(a)) / scale
                                        for index, a in enumerate((x0, y0, x1, y1))))
    return sorted(shapes)


# One row of the strap table: count, width, pitch (when even), first and last centre, extent in y.
def strap_row(net, shapes):
    centres = [(x0 + x1) / 2 for x0, _, x1, _ in shapes]
    widths = {round(x1 - x0, 3) for x0, _, x1, _ in shapes}
    steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
    pitch = f"{steps.pop():.2f}" if len(steps) == 1 else "uneven"
    low = min(y0 for _, y0, _, _ in shapes)
    high = max(y1 for _, _, _, y1 in shapes)
    return [net, str(len(shapes)), "/".join(f"{width:.3f}" for width in sorted(widths)), pitch,
            f"{centres[0]:.3f}", f"{centres[-1]:.3f}", f"{low:.3f} to {high:.3f}"]


def table(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not os.path.exists(args.report):
        sys.exit(f"ir_readme: no sign-off report {args.report}")
    with open(args.report) as handle:
        report = json.load(handle)
    config = load_config(args.config)

    # SAME LAYOUT
    # The report must have read the very GDS or DEF that is handed off.
    matched = []
    for key in ("gds", "def"):
        path = config.get("files", {}).get(key)
        if path is None or path not in report.get("inputs", {}):
            continue
        copy = os.path.join(args.handoff, os.path.basename(path))
        if report["inputs"][path] != sha256(copy):
            sys.exit(f"ir_readme: the sign-off run read another {path} than the one handed off")
        matched.append(path)
    if not matched:
        sys.exit(f"ir_readme: {args.report} names neither the final GDS nor the final DEF")

    ir_check = report.get("checks", {}).get("ir")
    if ir_check is None:
        sys.exit(f"ir_readme: {args.report} has no ir check")

    power_check = report.get("checks", {}).get("power")
    if power_check is None or "power_mw" not in power_check.get("figures", {}):
        sys.exit(f"ir_readme: {args.report} has no power figures, which the ir check is computed from")

    # SUPPLY STRAPS
    # The figure holds only while the top level feeds the straps that sign-off took as sources.
    def_path = os.path.join(args.handoff, "bsc.def")
    layer = config.get("routing", {}).get("top_supply_layer", "M7")
    rows = [["net", "straps", "width um", "pitch um", "first x um", "last x um", "y um"]]
    for net in ("VDD", "VSS"):
        shapes = pin_shapes(def_path, net, layer)
        if not shapes:
            sys.exit(f"ir_readme: {def_path} has no {net} pin shapes on {layer}")
        rows.append(strap_row(net, shapes))

    # TEXT
    power = config.get("power", {})
    limit = config.get("limits", {}).get("ir_drop_pct")
    figures = power_check["figures"]
    total = figures["power_mw"]["value"]
    macro_total = figures.get("macro_power_mw", {}).get("value", 0.0)
    macros = [(name, milliwatts, count_macros(def_path, name))
              for name, milliwatts in power.get("macro_mw", {}).items()]
    run = os.path.relpath(os.path.dirname(args.report))
    paragraphs = [
        "Static IR drop of bsc",
        f"Written by flow/ir_readme.py. This folder is the IR report of the sign-off run in {run} "
        f"(signoff {report.get('version')}, verdict {report.get('verdict')}, ir check "
        f"{ir_check.get('status')}). That run read the same {' and '.join(matched)} as this hand-off.",
        "Result: " + "; ".join(f"{item['name']} {item['text']}" for item in ir_check.get("items", []))
        + (f". The limit is {limit}% of the supply on each rail." if limit is not None else "."),
        f"Supplies. The analysis is static, and each rail is fed at its own {layer} straps, whose whole "
        "length is taken as an ideal source at the corner's supply (sign-off's note: "
        + "; ".join(ir_check.get("notes", [])) + "). The figure therefore holds only when the top level "
        f"ties every {layer} strap of each rail to its grid, along the strap. A strap left open, or fed at "
        "a few points only, gives a larger drop, and the drop of the top level's own grid adds to this one. "
        "The straps are listed below, with centres in the block's coordinates, and bsc.lef holds the "
        "same shapes.",
        f"Power. {total:.1f} mW at the {power.get('corner', 'TT')} corner on the bench run "
        f"{power.get('workload')}, each cell at its Liberty power on that run's activity. "
        + (f"The macros ({', '.join(f'{count} {name}' for name, _, count in macros)}) take {macro_total:.1f} mW. "
           "This is their Liberty power, which covers only the clock and pin energies and leakage, with "
           + " and ".join(f"{milliwatts} mW added to each {name}" for name, milliwatts, _ in macros)
           + " for the array." if macros else "")
        + f" The cells take the other {total - macro_total:.1f} mW.",
    ]
    text = "\n\n".join(textwrap.fill(paragraph, 90) for paragraph in paragraphs) + "\n\n" + table(rows) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
