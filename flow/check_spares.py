#!/usr/bin/env python3

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_nets  # noqa: E402

LIMIT_UM = 25.0
SPARE = re.compile(r"^spare_(\d+)_([a-z]+?)(\d*)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = "_ASAP7_75t_L"

# Kind, master and count of one group
GROUP = {
    "inv": ("INVx1", 2), "buf": ("BUFx2", 2), "nand": ("NAND2x1", 2), "nor": ("NOR2x1", 2),
    "aoi": ("AOI22x1", 1), "oai": ("OAI22x1", 1), "xor": ("XOR2x1", 1), "dff": ("SDFHx1", 2),
    "tiehi": ("TIEHIx1", 1), "tielo": ("TIELOx1", 1),
}
UNMARKED = {"dff"}                  # a marked flop stops the tree builder
TIE_OUTPUT = ("tielo", "L")


class InputError(Exception):
    pass


def read_list(path):
    cells, pins, core = {}, {}, None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "core" and len(words) == 5:
            core = tuple(float(word) for word in words[1:])
        elif words[0] == "inst" and len(words) == 10:
            name, master, kind, status = words[1:5]
            x0, y0, x1, y1 = (float(word) for word in words[5:9])
            cells[name] = {"master": master, "type": kind, "status": status, "box": (x0, y0, x1, y1),
                           "x": (x0 + x1) / 2, "y": (y0 + y1) / 2, "dont_touch": words[9] == "1"}
        elif words[0] == "pin" and len(words) == 7:
            instance, pin, direction, net, others, driver = words[1:]
            pins.setdefault(instance, []).append({"pin": pin, "direction": direction, "net": net,
                                                  "others": int(others), "driver": driver})
        else:
            raise InputError(f"{path}:{number}: cannot read '{line[:80]}'")
    if core is None or not cells:
        raise InputError(f"{path}: no core or no cells")
    return core, cells, pins


def read_fences(path):
    fences = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    for match in re.finditer(r"^\s*\{(channel_\w+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s", text, re.M):
        fences[match.group(1)] = tuple(float(value) for value in match.groups()[1:])
    if not fences:
        raise InputError(f"{path}: no channel fences")
    return fences


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def named(items, limit=10):
    text = "; ".join(items[:limit])
    return text + (f"; and {len(items) - limit} more" if len(items) > limit else "")


# GROUPS

def find_groups(cells):
    groups, strays = {}, []
    for name, cell in cells.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match or match.group(2) not in GROUP:
            strays.append(name)
            continue
        groups.setdefault(int(match.group(1)), {})[name] = match.group(2)
    return groups, strays


def check_mix(groups, strays, cells):
    problems = [f"{name} is no spare kind" for name in sorted(strays)]
    for number, members in sorted(groups.items()):
        for kind, (base, count) in GROUP.items():
            found = [name for name, member_kind in members.items() if member_kind == kind]
            if len(found) != count:
                problems.append(f"group {number} has {len(found)} {kind}, not {count}")
            for name in found:
                if cells[name]["master"] != base + FLAVOUR:
                    problems.append(f"{name} is {cells[name]['master']}, not {base + FLAVOUR}")
    total = sum(len(members) for members in groups.values())
    return problems, f"{len(groups)} groups, {total} spares"


# Pins that a fix connects (taken) are left to the comparison with its net list.
def check_ties(groups, pins, taken=frozenset()):
    problems = []
    for number, members in sorted(groups.items()):
        tie = f"spare_{number}_tielo/{TIE_OUTPUT[1]}"
        for name in sorted(members):
            for pin in pins.get(name, []):
                if pin["direction"] == "INPUT" and pin["driver"] != tie and (name, pin["pin"]) not in taken:
                    problems.append(f"{name}/{pin['pin']} on {pin['net']} driven by {pin['driver']}, not by {tie}")
        tie_pins = [pin for pin in pins.get(f"spare_{number}_tielo", []) if pin["pin"] == TIE_OUTPUT[1]]
        inputs = sum(1 for name in members for pin in pins.get(name, [])
                     if pin["direction"] == "INPUT" and ((name, pin["pin"]) not in taken or pin["driver"] == tie))
        if not tie_pins or tie_pins[0]["others"] != inputs:
            found = tie_pins[0]["others"] if tie_pins else 0
            problems.append(f"group {number}'s tie-low net holds {found} pins, not the group's {inputs} inputs")
    return problems


def check_outputs(groups, pins, taken=frozenset()):
    problems = []
    for number, members in sorted(groups.items()):
        for name, kind in sorted(members.items()):
            for pin in pins.get(name, []):
                if pin["direction"] != "OUTPUT" or (kind, pin["pin"]) == TIE_OUTPUT or (name, pin["pin"]) in taken:
                    continue
                if pin["net"] != "-" and pin["others"] > 0:
                    problems.append(f"{name}/{pin['pin']} drives {pin['others']} pins on {pin['net']}")
    return problems


def check_marks(groups, cells, used=frozenset()):
    problems = []
    for members in groups.values():
        for name, kind in sorted(members.items()):
            if name in used:
                continue
            wanted = kind not in UNMARKED
            if cells[name]["dont_touch"] != wanted:
                problems.append(f"{name} is {'not ' if wanted else ''}marked don't-touch")
    return problems


# REGIONS
# Bands and channels come from the macros' rows and the floorplan's fences.

def regions(cells, fences):
    macros = [cell for cell in cells.values() if cell["type"] == "BLOCK"]
    if not macros:
        raise InputError("no macros in the list")
    bases = sorted({round(cell["box"][1], 3) for cell in macros})
    if len(bases) != 2:
        raise InputError(f"expected two macro rows, found bases {bases}")
    row_s_top = max(cell["box"][3] for cell in macros if round(cell["box"][1], 3) == bases[0])
    row_m_top = max(cell["box"][3] for cell in macros)

    def region(x, y):
        for fence, box in fences.items():
            if inside(box, x, y):
                return fence
        if y >= row_m_top:
            return "north band"
        if row_s_top <= y <= bases[1]:
            return "middle band"
        return "beside macros"
    return region


def check_channels(groups, cells, fences):
    problems, found = [], {}
    for fence, box in sorted(fences.items()):
        members = [number for number, names in groups.items()
                   if all(inside(box, cells[name]["x"], cells[name]["y"]) for name in names)]
        found[fence] = members
        if len(members) != 1:
            problems.append(f"{fence} holds {len(members)} spare groups")
    return problems, found


def check_distance(groups, cells, region, report, used=frozenset()):
    function = [name for name, cell in cells.items()
                if not name.startswith("spare_") and cell["type"] != "BLOCK" and not PHYSICAL.match(cell["master"])]
    if not function:
        raise InputError("no function cells in the list")
    xs = numpy.array([cells[name]["x"] for name in function])
    ys = numpy.array([cells[name]["y"] for name in function])
    nearest = numpy.zeros(len(function))
    kind_of = numpy.empty(len(function), dtype=object)
    for kind in GROUP:
        spares = [name for members in groups.values() for name, member_kind in members.items()
                  if member_kind == kind and name not in used]
        if not spares:
            raise InputError(f"no {'unused ' if used else ''}spare {kind} in the layout")
        sx = numpy.array([cells[name]["x"] for name in spares])
        sy = numpy.array([cells[name]["y"] for name in spares])
        distance = numpy.full(len(function), numpy.inf)
        for start in range(0, len(function), 4096):
            block = slice(start, start + 4096)
            distance[block] = (numpy.abs(xs[block, None] - sx[None, :]) + numpy.abs(ys[block, None] - sy[None, :])).min(axis=1)
        worse = distance > nearest
        kind_of[worse] = kind
        nearest = numpy.maximum(nearest, distance)

    worst = {}
    far = []
    for index, name in enumerate(function):
        area = region(xs[index], ys[index])
        if area not in worst or nearest[index] > worst[area][0]:
            worst[area] = (nearest[index], name, kind_of[index])
        if nearest[index] > LIMIT_UM:
            far.append((nearest[index], name, area, kind_of[index]))
    if used:
        print(f"Distance to the nearest unused spare of each kind. The {len(used)} used spares leave gaps, so the "
              f"figure is reported and not held to {LIMIT_UM:.0f} um.", file=report)
    print(f"{'region':16s} {'worst um':>8s}  cell (farthest kind)", file=report)
    for area in sorted(worst, key=lambda key: (not key.endswith("band"), key)):
        figure, name, kind = worst[area]
        print(f"{area:16s} {figure:8.2f}  {name} ({kind})", file=report)
    far.sort(reverse=True)
    problems = [f"{name} in {area} at ({xs[function.index(name)]:.2f}, {ys[function.index(name)]:.2f}) is "
                f"{figure:.2f} um from the nearest spare {kind}" for figure, name, area, kind in far]
    bands = max((value[0] for key, value in worst.items() if key.endswith("band")), default=0.0)
    channels = max((value[0] for key, value in worst.items() if key.startswith("channel_")), default=0.0)
    if used:
        return [], (f"{len(function)} function cells, worst {max(nearest):.2f} um to an unused spare (bands "
                    f"{bands:.2f}, channels {channels:.2f}; {len(far)} beyond {LIMIT_UM:.0f}); reported, not held, "
                    f"since the {len(used)} used spares leave gaps")
    return problems, (f"{len(function)} function cells, worst {max(nearest):.2f} um (bands {bands:.2f}, "
                      f"channels {channels:.2f}; at most {LIMIT_UM:.0f})")


# USED SPARES
# Every connection of the net list must be in the DEF, and the spare list must agree with the DEF
# on every pin of a used spare.
def check_used(lines, connections, groups, cells, pins, report):
    problems = []
    members = {name for names in groups.values() for name in names}
    listed = {(name, pin["pin"]): eco_nets.plain(pin["net"]) for name in members for pin in pins.get(name, [])}
    used = eco_nets.used_spares(lines)
    for name in sorted(set(used) - members):
        problems.append(f"{name} of the net list is no spare of the layout")

    print(f"{'instance':40s} {'pin':4s} {'net':32s} {'role':9s} mark", file=report)
    for line in lines:
        key = (line["instance"], line["pin"])
        found = connections.get(key)
        if found != line["net"]:
            problems.append(f"{'/'.join(key)} is on {found or 'no net'} in the DEF, not on {line['net']}")
        if key[0] in members and listed.get(key) != found:
            problems.append(f"{'/'.join(key)} is on {listed.get(key, 'no net')} in the spare list, "
                            f"on {found or 'no net'} in the DEF")
        mark = ("don't-touch" if cells[key[0]]["dont_touch"] else "-") if key[0] in cells else "-"
        print(f"{key[0]:40s} {key[1]:4s} {found or '(none)':32s} {line['role']:9s} {mark}", file=report)
    print(file=report)
    groups_used = sorted({eco_nets.SPARE.match(name).group(1) for name in used}, key=int)
    return problems, (f"{len(used)} spares of groups {', '.join(groups_used)}, {len(lines)} connections of the net "
                      f"list, each in the DEF and the spare list")


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell groups of a layout.")
    parser.add_argument("--list", required=True, help="cell list written by flow/spare_list.tcl")
    parser.add_argument("--fences", required=True, help="the floorplan's macros.tcl")
    parser.add_argument("--out", required=True, help="report with every group and spare")
    parser.add_argument("--eco-nets", help="net list of a metal-only fix on the layout")
    parser.add_argument("--def", dest="def_path", help="the fix's DEF, with --eco-nets")
    args = parser.parse_args()
    if (args.eco_nets is None) != (args.def_path is None):
        parser.error("--eco-nets and --def go together")

    results = []
    try:
        core, cells, pins = read_list(args.list)
        fences = read_fences(args.fences)
        groups, strays = find_groups(cells)
        if not groups:
            raise InputError("no spare groups in the layout")
        lines, used, taken, unused = [], set(), set(), ""
        if args.eco_nets:
            lines = eco_nets.read_nets(args.eco_nets)
            used = set(eco_nets.used_spares(lines))
            taken = {(line["instance"], line["pin"]) for line in lines}
            unused = "unused "
        with open(args.out, "w") as report:
            if lines:
                connections = eco_nets.read_connections(args.def_path)
                problems, text = check_used(lines, connections, groups, cells, pins, report)
                results.append(("used", problems, text))
            problems, text = check_mix(groups, strays, cells)
            results.append(("mix", problems, f"{text}, each {sum(count for _, count in GROUP.values())} cells"))
            results.append(("ties", check_ties(groups, pins, taken),
                            "every input outside the net list on its own group's tie-low net" if used else
                            "every input on its own group's tie-low net"))
            results.append(("outputs", check_outputs(groups, pins, taken),
                            "every output outside the net list open" if used else "every output open"))
            results.append(("marks", check_marks(groups, cells, used),
                            f"don't-touch on every {unused}spare but the flops"))
            problems, found = check_channels(groups, cells, fences)
            results.append(("channels", problems, f"{len(fences)} channel fences, one group in each"))
            problems, text = check_distance(groups, cells, regions(cells, fences), report, used)
            results.append(("distance", problems, text))

            print("\ngroup  region           spare                 master               x        y", file=report)
            owner = {number: fence for fence, numbers in found.items() for number in numbers}
            region = regions(cells, fences)
            for number, members in sorted(groups.items()):
                tie = cells.get(f"spare_{number}_tielo") or cells[next(iter(members))]
                area = owner.get(number) or region(tie["x"], tie["y"])
                for name in sorted(members):
                    cell = cells[name]
                    print(f"{number:5d}  {area:16s} {name:21s} {cell['master']:20s} {cell['x']:8.3f} {cell['y']:8.3f}",
                          file=report)
    except (InputError, eco_nets.NetListError) as error:
        results.append(("input", [str(error)], ""))

    for name, problems, text in results:
        if problems:
            print(f"FAIL {name:9s} {len(problems)} problems: {named(problems)}")
        else:
            print(f"PASS {name:9s} {text}")
    failed = [name for name, problems, _ in results if problems]
    print(f"spare check: {'FAIL' if failed else 'PASS'} ({args.list})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
