#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_nets  # noqa: E402

UTILIZATION = (50.0, 56.0)          # percent, cells and macros over the core
ASPECT = 2.0                        # width over height
ASPECT_TOLERANCE = 0.02
PIN_LAYER = "M5"
TOP_LAYER = "M7"
MIN_CHANNEL_UM = 10.0
MAX_SLVT = 28.0                     # percent of standard cells
CHAINS = 8
CTRL_CHAIN = 7
MAX_SCAN_EN_FANOUT = 64
SYNCHRONIZER = re.compile(r"^u_(core|ctrl)_rst_sync[./]")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
SPARE = re.compile(r"^spare_(\d+)_")
UPRIGHT = ("N", "FN")               # R0 and MY


class InputError(Exception):
    pass


# LEF

def read_lefs(paths):
    lef = {"sites": {}, "macros": {}, "layers": [], "layer_files": set()}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                lef["sites"][match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"\bTYPE\s+(\w+)", match.group(2))
            lef["layers"].append((match.group(1), kind.group(1) if kind else "", path))
            lef["layer_files"].add(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            lef["macros"][match.group(1)] = read_macro(match.group(1), match.group(2), path)
    if not lef["macros"]:
        raise InputError("no MACRO in the LEF files")
    if not lef["layers"]:
        raise InputError("no LAYER in the LEF files, so no technology LEF was given")
    return lef


def read_macro(name, body, path):
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise InputError(f"{path}: MACRO {name} has no SIZE")
    kind = re.search(r"\bCLASS\s+(\w+)", body)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.M | re.S):
        pin_body = match.group(2)
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
        use = re.search(r"\bUSE\s+(\w+)", pin_body)
        xs = [(float(a) + float(b)) / 2 for a, b in
              re.findall(r"RECT\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+", pin_body)]
        pins[match.group(1)] = {
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "x": sum(xs) / len(xs) if xs else None,
        }
    return {"class": kind.group(1) if kind else "CORE", "width": float(size.group(1)),
            "height": float(size.group(2)), "pins": pins, "layers": set(re.findall(r"\bLAYER\s+(\S+)\s*;", body))}


# DEF

def statements(text, section):
    match = re.search(r"^\s*" + section + r"\s+\d+\s*;(.*?)^\s*END\s+" + section + r"\b", text, re.M | re.S)
    if not match:
        return None
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    design = {
        "path": path,
        "text": text,
        "die": (min(p[0] for p in points), min(p[1] for p in points),
                max(p[0] for p in points), max(p[1] for p in points)),
        "rows": [],
        "components": {},
        "pins": {},
        "nets": {},
        "blockages": len(re.findall(r"^\s*-\s*PLACEMENT\b", text, re.M)),
    }

    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                               int(step_x or 0) / scale, int(step_y or 0) / scale))

    components = statements(text, "COMPONENTS")
    if components is None:
        raise InputError(f"{path}: no COMPONENTS section")
    for statement in components:
        words = statement.split()
        if len(words) < 3:
            raise InputError(f"{path}: cannot read component '{statement[:60]}'")
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
            "orient": placed.group(4) if placed else None,
            "halo": tuple(int(value) / scale for value in halo.groups()) if halo else None,
        }

    for statement in statements(text, "PINS") or []:
        name = statement.split()[1]
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        if (use and use.group(1) in ("POWER", "GROUND")) or re.search(r"\+\s*SPECIAL\b", statement):
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        layer = re.search(r"\+\s*LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
        }

    nets = statements(text, "NETS")
    if nets is None:
        raise InputError(f"{path}: no NETS section")
    for statement in nets:
        head = statement.split("+", 1)[0]
        name = head.split()[1]
        design["nets"][name] = [tuple(pair) for pair in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return design


# CONNECTIVITY

class Netlist:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.net_of = {}
        for net, pins in design["nets"].items():
            for pin in pins:
                self.net_of[pin] = net

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def is_output(self, instance, pin):
        if instance == "PIN":
            return self.design["pins"].get(pin, {}).get("direction") == "INPUT"
        master = self.lef["macros"].get(self.master(instance))
        return master is not None and master["pins"].get(pin, {}).get("direction") == "OUTPUT"

    def driver(self, net):
        for instance, pin in self.design["nets"].get(net, []):
            if self.is_output(instance, pin):
                return instance, pin
        return None

    def inputs(self, instance):
        master = self.lef["macros"][self.master(instance)]
        return [pin for pin, info in master["pins"].items()
                if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]

    # Walk back from a pin through buffers and inverters; the source and the inverters passed.
    def trace(self, instance, pin):
        inverters = 0
        for _ in range(256):
            net = self.net_of.get((instance, pin))
            source = net and self.driver(net)
            if not source:
                return None, inverters
            if source[0] == "PIN" or not THROUGH.match(self.master(source[0])):
                return source, inverters
            if INVERTER.match(self.master(source[0])):
                inverters += 1
            instance, pin = source[0], self.inputs(source[0])[0]
        return None, inverters

    # Clock port that reaches a pin, through buffers, inverters and clock gates.
    def clock_root(self, instance, pin):
        for _ in range(256):
            net = self.net_of.get((instance, pin))
            source = net and self.driver(net)
            if not source:
                return None
            if source[0] == "PIN":
                return source[1]
            master = self.master(source[0])
            if master.startswith("ICG"):
                instance, pin = source[0], "CLK"
            elif THROUGH.match(master):
                instance, pin = source[0], self.inputs(source[0])[0]
            else:
                return None
        return None

    # Nets fed from the net through buffers and inverters, with the net itself.
    def tree(self, net):
        nets = [net]
        for current in nets:
            for instance, pin in self.design["nets"].get(current, []):
                if instance != "PIN" and THROUGH.match(self.master(instance)) and not self.is_output(instance, pin):
                    for output, info in self.lef["macros"][self.master(instance)]["pins"].items():
                        if info["direction"] == "OUTPUT" and (instance, output) in self.net_of:
                            nets.append(self.net_of[(instance, output)])
        return nets


# CHECKS

def area_of(design, lef, instance):
    master = lef["macros"].get(design["components"][instance]["master"])
    return master["width"] * master["height"]


def check_masters(design, lef):
    missing = sorted({c["master"] for c in design["components"].values() if c["master"] not in lef["macros"]})
    if missing:
        raise InputError(f"{len(missing)} masters have no LEF, such as {missing[0]}")


def core_box(design, lef):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in lef["sites"]:
            raise InputError(f"row site {site} has no LEF SITE")
        width, height = lef["sites"][site]
        boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height))
    if not boxes:
        raise InputError("the DEF has no ROW")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def check_utilization(design, lef):
    core = core_box(design, lef)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for instance, component in design["components"].items():
        master = lef["macros"][component["master"]]
        if master["class"] == "BLOCK":
            macros += area_of(design, lef, instance)
        elif not FILL.match(component["master"]):
            cells += area_of(design, lef, instance)
    figure = 100.0 * (cells + macros) / core_area
    good = UTILIZATION[0] <= figure <= UTILIZATION[1]
    return good, (f"{figure:.1f}% (cells {cells:.0f} um2 + macros {macros:.0f} um2 over core {core_area:.0f} um2;"
                  f" {UTILIZATION[0]:.0f} to {UTILIZATION[1]:.0f}%)")


def check_aspect(design):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    good = abs(ratio - ASPECT) <= ASPECT * ASPECT_TOLERANCE
    return good, f"{ratio:.3f} ({width:.2f} x {height:.2f} um, long edge north and south; {ASPECT:.0f}:1 wanted)"


def read_pin_order(path):
    order = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    for line in lines:
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if not re.fullmatch(r"[A-Za-z_]\w*(\[\d+(:\d+)?\])?", line):
            raise InputError(f"{path}: cannot read '{line}'")
        order.append(re.sub(r"\[.*\]$", "", line))
    if not order:
        raise InputError(f"{path}: no ports")
    return order


def check_pins(design, order):
    x0, y0, x1, y1 = design["die"]
    pins = design["pins"]
    problems = []
    off_edge = [name for name, pin in pins.items() if pin["y"] is None
                or min(pin["y"] - y0, y1 - pin["y"], pin["x"] - x0, x1 - pin["x"]) != y1 - pin["y"]]
    if off_edge:
        problems.append(f"{len(off_edge)} off the north edge, such as {sorted(off_edge)[0]}")
    wrong_layer = sorted(name for name, pin in pins.items() if pin["layer"] != PIN_LAYER)
    if wrong_layer:
        problems.append(f"{len(wrong_layer)} not on {PIN_LAYER}, such as {wrong_layer[0]} on {pins[wrong_layer[0]]['layer']}")

    base = {name: re.sub(r"\[\d+\]$", "", name) for name in pins}
    unknown = sorted(set(order) - set(base.values()))
    unlisted = sorted(set(base.values()) - set(order))
    if unknown:
        raise InputError(f"the pin order names {len(unknown)} ports that the DEF lacks, such as {unknown[0]}")
    if unlisted:
        problems.append(f"{len(unlisted)} ports missing from the pin order, such as {unlisted[0]}")
    if len(set(order)) != len(order):
        problems.append("the pin order lists a port twice")

    placed = sorted((pin["x"], name) for name, pin in pins.items() if pin["x"] is not None)
    runs = []
    for _, name in placed:
        if not runs or runs[-1] != base[name]:
            runs.append(base[name])
    split = sorted({run for run in runs if runs.count(run) > 1})
    if split:
        problems.append(f"{len(split)} buses split apart, such as {split[0]}")
    elif [run for run in runs if run in order] != [name for name in order if name in runs]:
        for expected, found in zip([name for name in order if name in runs], runs):
            if expected != found:
                problems.append(f"out of order from {found} on, where {expected} was due")
                break
    return not problems, f"{len(pins)} pins in {len(runs)} groups" + (": " + "; ".join(problems) if problems else
                                                                       f", west to east as listed, on {PIN_LAYER}")


def macro_boxes(design, lef):
    boxes = {}
    for instance, component in design["components"].items():
        master = lef["macros"][component["master"]]
        if master["class"] != "BLOCK":
            continue
        if component["x"] is None:
            raise InputError(f"macro {instance} is not placed")
        width, height = master["width"], master["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[instance] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    return boxes


def pin_side(design, lef, instance):
    component = design["components"][instance]
    master = lef["macros"][component["master"]]
    xs = [pin["x"] for pin in master["pins"].values() if pin["x"] is not None and pin["use"] == "SIGNAL"]
    west = sum(xs) / len(xs) < master["width"] / 2
    if component["orient"] in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def pair_macros(design, lef, boxes):
    pairs, single = [], []
    left = sorted(boxes, key=lambda name: (boxes[name][1], boxes[name][0]))
    while left:
        first = left.pop(0)
        partner = None
        for other in left:
            gap = boxes[other][0] - boxes[first][2]
            if abs(boxes[other][1] - boxes[first][1]) < 1e-3 and -1e-3 <= gap < MIN_CHANNEL_UM:
                partner = other
                break
        if partner and pin_side(design, lef, first) == "west" and pin_side(design, lef, partner) == "east":
            left.remove(partner)
            pairs.append((first, partner))
        else:
            single.append(first)
    return pairs, single


def check_macros(design, lef, boxes):
    if not boxes:
        return False, "no macros in the DEF"
    wrong = sorted(name for name in boxes if design["components"][name]["orient"] not in UPRIGHT)
    pairs, single = pair_macros(design, lef, boxes)
    problems = []
    if wrong:
        problems.append(f"{len(wrong)} not upright R0 or MY, such as {wrong[0]} "
                        f"({design['components'][wrong[0]]['orient']})")
    if single:
        problems.append(f"{len(single)} not in a back-to-back pair with pins facing out, such as {single[0]}")
    text = f"{len(boxes)} macros in {len(pairs)} back-to-back pairs"
    return not problems, text + (": " + "; ".join(problems) if problems else ", R0 west and MY east")


def check_channels(design, lef, boxes):
    pairs, _ = pair_macros(design, lef, boxes)
    group = {name: index for index, pair in enumerate(pairs) for name in pair}
    narrowest = None
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if first in group and group.get(second) == group[first]:
                continue
            a, b = boxes[first], boxes[second]
            if min(a[3], b[3]) > max(a[1], b[1]):
                gap = max(a[0], b[0]) - min(a[2], b[2])
            elif min(a[2], b[2]) > max(a[0], b[0]):
                gap = max(a[1], b[1]) - min(a[3], b[3])
            else:
                continue
            if narrowest is None or gap < narrowest[0]:
                narrowest = (gap, first, second)

    halos = [design["components"][name]["halo"] for name in boxes if design["components"][name]["halo"]]
    halo_text = (f"halos {min(min(h) for h in halos):.2f} to {max(max(h) for h in halos):.2f} um on {len(halos)} macros"
                 if halos else "no halos")
    keepout = row_keepout(design, lef, boxes)
    text = f"{halo_text}, {design['blockages']} placement blockages, rows kept {keepout}"
    if narrowest is None:
        return True, f"no channel between pairs; {text}"
    good = narrowest[0] >= MIN_CHANNEL_UM
    return good, (f"narrowest channel {narrowest[0]:.2f} um between {narrowest[1]} and {narrowest[2]}"
                  f" (at least {MIN_CHANNEL_UM:.0f}); {text}")


# Distance from each macro to the nearest row beside it, the smallest over all macros.
def row_keepout(design, lef, boxes):
    rows = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        width, height = lef["sites"][site]
        rows.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height))
    sides = {"west": [], "east": [], "south": [], "north": []}
    for box in boxes.values():
        for row in rows:
            if row[1] < box[3] and row[3] > box[1]:
                if row[2] <= box[0] + 1e-3:
                    sides["west"].append(box[0] - row[2])
                elif row[0] >= box[2] - 1e-3:
                    sides["east"].append(row[0] - box[2])
            if row[0] < box[2] and row[2] > box[0]:
                if row[3] <= box[1] + 1e-3:
                    sides["south"].append(box[1] - row[3])
                elif row[1] >= box[3] - 1e-3:
                    sides["north"].append(row[1] - box[3])
    return ", ".join(f"{min(values):.2f} um {side}" if values else f"none {side}" for side, values in sides.items())


def check_layers(design, lef):
    order = [name for name, _, _ in lef["layers"]]
    routing = [name for name, kind, _ in lef["layers"] if kind == "ROUTING"]
    if TOP_LAYER not in routing:
        raise InputError(f"the technology LEF has no routing layer {TOP_LAYER}")
    above = order[order.index(TOP_LAYER) + 1:]
    routing_above = [name for name in above if name in routing]
    names = set(order)

    text = design["text"]
    used = set(re.findall(r"\bLAYER\s+(\w+)", text))
    used |= set(re.findall(r"\b(?:ROUTED|NEW|COVER|SHIELD|RECT|POLYGON)\s+(\w+)", text))
    for group in re.findall(r"\bLAYERS\s+(\w+)\s+(\w+)\s+(\w+)", text):
        used |= set(group)
    used = {word for word in used if word in names or re.fullmatch(r"(M|V)\d+|Pad", word)}
    high = sorted(word for word in used if word in above or word not in names)

    masters = {component["master"] for component in design["components"].values()}
    for master in sorted(masters):
        high += sorted(f"{layer} in {master}" for layer in lef["macros"][master]["layers"] if layer in above)

    problems = []
    if routing_above:
        problems.append(f"technology LEF routes above {TOP_LAYER}: {', '.join(routing_above)}")
    if high:
        problems.append(f"DEF or its cells use {', '.join(high)}")
    files = ", ".join(sorted(os.path.basename(path) for path in lef["layer_files"]))
    return not problems, (f"top routing layer {routing[-1]} in {files}; DEF uses {', '.join(sorted(used)) or 'none'}"
                          + (": " + "; ".join(problems) if problems else ""))


def check_slvt(design, lef):
    counts = {}
    spares = 0
    for name, component in design["components"].items():
        master = component["master"]
        if lef["macros"][master]["class"] == "BLOCK" or PHYSICAL.match(master):
            continue
        if SPARE.match(name):
            spares += 1
            continue
        match = FLAVOUR.search(master)
        flavour = match.group(1) if match else "other"
        counts[flavour] = counts.get(flavour, 0) + 1
    total = sum(counts.values())
    if not total:
        raise InputError("no standard cells in the DEF")
    share = 100.0 * counts.get("SL", 0) / total
    mix = ", ".join(f"{flavour} {count}" for flavour, count in sorted(counts.items()))
    return share <= MAX_SLVT, f"{share:.1f}% of {total} cells (at most {MAX_SLVT:.0f}%; {mix}; {spares} spares apart)"


def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 5 or not all(field.isdigit() for field in fields[:3]):
            raise InputError(f"{path}:{number}: expected 'chain position inverts clock instance'")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), int(fields[2]), fields[3], fields[4]))
    return chains


# A spare cell counts as tied only while every input sits on its own group's tie-low net.
def tied_spare(design, netlist, name):
    match = SPARE.match(name)
    if not match:
        return False
    tie = (f"spare_{match.group(1)}_tielo", "L")
    for pin in netlist.inputs(name):
        net = netlist.net_of.get((name, pin))
        if not net or netlist.driver(net) != tie or any(instance == "PIN" for instance, _ in design["nets"][net]):
            return False
    return True


def check_chains(design, netlist, path, base_path=None, spare_stitches=None):
    flops = sorted(name for name, component in design["components"].items() if component["master"].startswith("SDFH"))
    spares = [name for name in flops if tied_spare(design, netlist, name)]
    scan_flops = sorted(set(flops) - set(spares))
    stitched = [name for name in scan_flops
                if netlist.net_of.get((name, "SI")) != netlist.net_of.get((name, "D"))]
    if not os.path.exists(path):
        if stitched:
            return False, f"no chain file {path}, yet {len(stitched)} scan flops are stitched"
        return None, f"not judged: no chain file, and {len(scan_flops)} scan flops are not stitched yet"

    chains = read_chains(path)
    problems = []
    if sorted(chains) != list(range(CHAINS)):
        problems.append(f"chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    listed = [flop[3] for flops in chains.values() for flop in flops]
    missing = sorted(set(listed) - set(design["components"]))
    if missing:
        raise InputError(f"{len(missing)} flops of the chain file are not in the DEF, such as {missing[0]}")
    off = sorted(set(scan_flops) - set(listed))
    if off:
        problems.append(f"{len(off)} scan flops on no chain, such as {off[0]}")
    plain = sorted(name for name in listed if not design["components"][name]["master"].startswith("SDFH"))
    if plain:
        problems.append(f"{len(plain)} chain members are no scan flops, such as {plain[0]}")
    synchronizers = sorted(name for name in listed if SYNCHRONIZER.match(name))
    if synchronizers:
        problems.append(f"reset synchronizer flop {synchronizers[0]} on a chain")

    for chain, flops in sorted(chains.items()):
        clock = "ctrl_clk" if chain == CTRL_CHAIN else "core_clk"
        strays = [flop[3] for flop in flops if flop[3] not in plain and netlist.clock_root(flop[3], "CLK") != clock]
        if strays:
            problems.append(f"chain {chain} holds {len(strays)} flops not on {clock}, such as {strays[0]}")
        problems += check_links(netlist, chain, flops)

    if base_path is None:
        core_lengths = [sum(1 for flop in chains.get(chain, []) if not SPARE.match(flop[3]))
                        for chain in range(CHAINS) if chain != CTRL_CHAIN]
        if max(core_lengths) - min(core_lengths) > 1:
            problems.append(f"core chains from {min(core_lengths)} to {max(core_lengths)} flops, stitched spares aside")
        rule = ""
    else:
        if not os.path.exists(base_path):
            raise InputError(f"no base chain file {base_path}")
        problems += check_growth(chains, read_chains(base_path), spare_stitches)
        rule = ", each the base's chain with its stitched spares"
    problems += check_scan_enable(design, netlist, scan_flops)

    lengths = "/".join(str(len(chains.get(chain, []))) for chain in range(CHAINS))
    aside = f", {len(spares)} tied spare flops set aside"
    used = sorted(eco_nets.plain(name) for name in scan_flops if SPARE.match(name))
    if used:
        aside += f", {len(used)} in use as scan flops ({', '.join(used[:4])}{', ...' if len(used) > 4 else ''})"
    verdict = "; ".join(problems) if problems else f"{rule}, each on one clock, linked as listed"
    return not problems, f"{len(chains)} chains of {lengths} flops{aside}" + (": " if problems else "") + verdict


# A fix on a base keeps each base chain in its order and adds exactly the spare flops that the
# net list stitches into it.
def check_growth(chains, base, stitched):
    problems = []
    if sorted(base) != sorted(chains):
        problems.append(f"chains {sorted(chains)}, the base has {sorted(base)}")
    listed = {eco_nets.plain(flop[3]) for flops in chains.values() for flop in flops}
    missing = sorted(set(stitched) - listed)
    if missing:
        problems.append(f"{len(missing)} spare flops stitched by the net list are on no chain, such as {missing[0]}")
    for chain, flops in sorted(chains.items()):
        names = [eco_nets.plain(flop[3]) for flop in flops]
        base_names = [eco_nets.plain(flop[3]) for flop in base.get(chain, [])]
        added = [name for name in names if name in stitched]
        if len(names) != len(base_names) + len(added):
            problems.append(f"chain {chain} holds {len(names)} flops, not {len(base_names) + len(added)} "
                            f"(the base's {len(base_names)} and {len(added)} stitched)")
        strays = [name for name in names if SPARE.match(name) and name not in stitched]
        if strays:
            problems.append(f"chain {chain} holds {len(strays)} spare flops that the net list does not stitch, "
                            f"such as {strays[0]}")
        kept = [name for name in names if not SPARE.match(name)]
        if kept != base_names:
            index = next((index for index, (a, b) in enumerate(zip(kept, base_names)) if a != b),
                         min(len(kept), len(base_names)))
            found = kept[index] if index < len(kept) else "the end"
            wanted = base_names[index] if index < len(base_names) else "the end"
            problems.append(f"chain {chain} departs from the base at function flop {index}: "
                            f"{found} where the base has {wanted}")
    return problems


# Each flop's line says whether its value arrives inverted at the next SI or at scan_out: the
# flop's QN inverts once, and so does every inverter on the way.
def check_links(netlist, chain, flops):
    if [flop[0] for flop in flops] != list(range(len(flops))):
        return [f"chain {chain} has gaps or repeats in its positions"]
    source, inverters = netlist.trace(flops[0][3], "SI")
    if source != ("PIN", f"scan_in[{chain}]") or inverters % 2:
        return [f"chain {chain}: the first SI is not driven from scan_in[{chain}] without inversion"]

    sinks = [(flop[3], "SI") for flop in flops[1:]] + [("PIN", f"scan_out[{chain}]")]
    for (_, inverts, _, name), sink in zip(flops, sinks):
        source, inverters = netlist.trace(*sink)
        if source != (name, "QN"):
            found = " ".join(source) if source else "nothing"
            return [f"chain {chain}: {' '.join(sink)} is driven from {found}, not from {name} QN"]
        if (1 + inverters) % 2 != inverts:
            return [f"chain {chain}: the link out of {name} inverts {(1 + inverters) % 2}, the chain file says {inverts}"]
    return []


# A clock gate whose output reaches a macro's clock pin keeps its test enable tied low, since the
# macros are on no chain; every other gate opens with scan_en.
def clocks_macro(design, netlist, gate):
    net = netlist.net_of.get((gate, "GCLK"))
    loads = design["nets"].get(net, []) if net else []
    return any(name != "PIN" and design["components"][name]["master"].startswith("fakeram") for name, _ in loads)


def check_scan_enable(design, netlist, scan_flops):
    problems = []
    gates = [name for name, component in design["components"].items() if component["master"].startswith("ICG")]
    macro_gates = [name for name in gates if clocks_macro(design, netlist, name)]
    sinks = [name for name in scan_flops] + [name for name in gates if name not in macro_gates]
    wrong = []
    for name in sinks:
        source, inverters = netlist.trace(name, "SE")
        if source != ("PIN", "scan_en") or inverters % 2:
            wrong.append(name)
    if wrong:
        problems.append(f"{len(wrong)} scan enables not driven from scan_en through buffers, such as {wrong[0]}")
    opened = []
    for name in macro_gates:
        source, inverters = netlist.trace(name, "SE")
        if not source or source[0] == "PIN" or not netlist.master(source[0]).startswith("TIELO") or inverters % 2:
            opened.append(name)
    if opened:
        problems.append(f"{len(opened)} macro clock gates without a test enable tied low, such as {opened[0]}")
    port_net = netlist.net_of.get(("PIN", "scan_en"))
    if port_net:
        widest = max(len(design["nets"][net]) - 1 for net in netlist.tree(port_net))
        if widest > MAX_SCAN_EN_FANOUT:
            problems.append(f"a scan_en net drives {widest} loads (at most {MAX_SCAN_EN_FANOUT}), so it lacks a buffer tree")
    return problems


# Default views of the seven-layer platform: every LEF below its folder.
def default_lefs():
    return sorted(glob.glob("build/platform/asap7_m7/**/*.lef", recursive=True))


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan rules.")
    parser.add_argument("--def", dest="def_path", default="build/bsc/place/bsc.def")
    parser.add_argument("--lef", nargs="+", default=None, help="technology and macro LEFs")
    parser.add_argument("--pin-order", default="flow/pin_order.txt")
    parser.add_argument("--chains", default="build/bsc/place/scan_chains.txt")
    parser.add_argument("--base-chains", help="for a metal-only fix, the chain file of its base")
    parser.add_argument("--eco-nets", help="for a metal-only fix, its net list")
    args = parser.parse_args()
    if (args.base_chains is None) != (args.eco_nets is None):
        parser.error("--base-chains and --eco-nets go together")

    results = []
    try:
        lefs = args.lef if args.lef is not None else default_lefs()
        if not lefs:
            raise InputError("no LEF files found")
        lef = read_lefs(lefs)
        design = read_def(args.def_path)
        order = read_pin_order(args.pin_order)
        check_masters(design, lef)
        netlist = Netlist(design, lef)
        boxes = macro_boxes(design, lef)
        results.append(("utilization", *check_utilization(design, lef)))
        results.append(("aspect", *check_aspect(design)))
        results.append(("pins", *check_pins(design, order)))
        results.append(("macros", *check_macros(design, lef, boxes)))
        results.append(("channels", *check_channels(design, lef, boxes)))
        results.append(("layers", *check_layers(design, lef)))
        results.append(("slvt", *check_slvt(design, lef)))
        spare_stitches = eco_nets.stitched_flops(eco_nets.read_nets(args.eco_nets)) if args.eco_nets else None
        results.append(("scan", *check_chains(design, netlist, args.chains, args.base_chains, spare_stitches)))
    except (InputError, eco_nets.NetListError) as error:
        results.append(("input", False, str(error)))

    for name, good, text in results:
        verdict = "N/A " if good is None else ("PASS" if good else "FAIL")
        print(f"{verdict} {name:12s} {text}")
    failed = [name for name, good, _ in results if good is False]
    print(f"floorplan check: {'FAIL' if failed else 'PASS'} ({args.def_path})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
