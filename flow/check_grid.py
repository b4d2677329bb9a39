#!/usr/bin/env python3

import argparse
import re
import sys

LIMITS = {"M6": 15.0, "M7": 25.0}     # percent of the layer's tracks that the grid may take
SUPPLY_USES = ("POWER", "GROUND")


class InputError(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


def read_layers(path):
    layers = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", read_text(path), re.M | re.S):
        body = match.group(2)
        if not re.search(r"\bTYPE\s+ROUTING\b", body):
            continue
        direction = re.search(r"\bDIRECTION\s+(HORIZONTAL|VERTICAL)\b", body)
        pitch = re.search(r"\bPITCH\s+([\d.]+)", body)
        if not direction or not pitch:
            raise InputError(f"{path}: routing layer {match.group(1)} has no DIRECTION or PITCH")
        layers[match.group(1)] = (direction.group(1), float(pitch.group(1)))
    if not layers:
        raise InputError(f"{path}: no routing layers, so no technology LEF was given")
    return layers


# Wires of the supply nets on one layer: (x0, y0, x1, y1, width) in DEF units.
def supply_wires(text, path):
    section = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS\b", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no SPECIALNETS section")
    wires = {}
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        if not use or use.group(1) not in SUPPLY_USES:
            continue
        for part in re.split(r"\b(?=ROUTED\b|NEW\b|FIXED\b|COVER\b|SHIELD\b)", statement):
            head = re.match(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s+(\d+)", part)
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part)
            if not head or len(points) != 2:
                continue
            (x0, y0), (x1, y1) = points
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
            wires.setdefault(head.group(1), []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1),
                                                        int(head.group(2))))
    return wires


def tracks(text, layer, axis):
    positions = set()
    for start, count, step in re.findall(r"^\s*TRACKS\s+" + axis + r"\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+"
                                         + re.escape(layer) + r"\s*;", text, re.M):
        positions.update(int(start) + index * int(step) for index in range(int(count)))
    return sorted(positions)


def merged_length(spans):
    total, end = 0, None
    for low, high in sorted(spans):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


# A strap of width w blocks every track whose centre lies less than (w + p) / 2 from its own,
# over the strap's length.
def share(layer, direction, pitch_um, text, wires, scale, die):
    vertical = direction == "VERTICAL"
    positions = tracks(text, layer, "X" if vertical else "Y")
    if not positions:
        raise InputError(f"the DEF has no {'X' if vertical else 'Y'} tracks on {layer}")
    low, high = (die[1], die[3]) if vertical else (die[0], die[2])
    pitch = pitch_um * scale

    straps = [wire for wire in wires.get(layer, [])
              if (wire[0] == wire[2]) == vertical and wire[0:2] != wire[2:4]]
    blocked = {}
    for x0, y0, x1, y1, width in straps:
        centre, start, end = (x0, y0, y1) if vertical else (y0, x0, x1)
        reach = (width + pitch) / 2
        for position in positions:
            if abs(position - centre) < reach:
                blocked.setdefault(position, []).append((max(start, low), min(end, high)))
    used = sum(merged_length(spans) for spans in blocked.values())
    figure = 100.0 * used / (len(positions) * (high - low))
    widths = sorted({wire[4] / scale for wire in straps})
    return figure, len(straps), widths, len(positions)


def main():
    parser = argparse.ArgumentParser(description="Share of M6 and M7 tracks taken by the supply straps of a DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    args = parser.parse_args()

    failed = False
    try:
        layers = read_layers(args.lef)
        text = read_text(args.def_path)
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not units or not die:
            raise InputError(f"{args.def_path}: no UNITS or DIEAREA")
        scale = int(units.group(1))
        die = tuple(int(value) for value in die.groups())
        wires = supply_wires(text, args.def_path)

        for layer, limit in LIMITS.items():
            if layer not in layers:
                raise InputError(f"{args.lef}: no routing layer {layer}")
            direction, pitch = layers[layer]
            figure, count, widths, track_count = share(layer, direction, pitch, text, wires, scale, die)
            width_text = "/".join(f"{width:.3f}" for width in widths) or "no"
            good = count > 0 and figure <= limit
            failed |= not good
            note = "" if count else ", so the grid is missing"
            print(f"{'PASS' if good else 'FAIL'} {layer:4s} {figure:5.1f}% of {track_count} {direction.lower()} tracks"
                  f" (at most {limit:.0f}%): {count} straps {width_text} um wide, pitch {pitch:.3f} um{note}")
    except InputError as error:
        print(f"FAIL input {error}")
        failed = True

    print(f"grid check: {'FAIL' if failed else 'PASS'} ({args.def_path})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
