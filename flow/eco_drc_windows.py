#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict
from fractions import Fraction

import klayout.db as db

WINDOW_UM = 10
MARGIN_UM = 0.6
DEFAULT_LEFS = "build/platform/asap7_m7/lef/*.lef"


class Unreadable(Exception):
    pass


# DEF

def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    return int(match[1]), match[2]


def header(text, path):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS or rectangular DIEAREA")
    return int(units[1]), tuple(map(int, die.groups()))


def plain(name):
    return name.replace("\\", "")


def read_components(text, path):
    count, body = section(text, "COMPONENTS", path)
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);$", body, re.M | re.S):
        spot = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match[3])
        places[plain(match[1])] = (match[2], (int(spot[1]), int(spot[2]), spot[3]) if spot else None)
    if len(places) != count:
        raise Unreadable(f"{path}: COMPONENTS says {count}, read {len(places)}")
    return places


def point(words, at, last):
    values = []
    while words[at] != ")":
        values.append(words[at])
        at += 1
    if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
        raise ValueError("bad point")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), at + 1


def merged(wires):
    """Collinear pieces of one track are joined, so that a wire the router split differently still compares equal."""
    tracks, other = defaultdict(list), []
    for layer, style, x1, y1, x2, y2 in wires:
        (x1, y1), (x2, y2) = sorted(((x1, y1), (x2, y2)))
        if y1 == y2:
            tracks[layer, style, "y", y1].append((x1, x2))
        elif x1 == x2:
            tracks[layer, style, "x", x1].append((y1, y2))
        else:
            other.append((layer, style, x1, y1, x2, y2))
    for (layer, style, axis, level), pieces in tracks.items():
        pieces.sort()
        low, high = pieces[0]
        for start, end in pieces[1:] + [(None, None)]:
            if start is not None and start <= high:
                high = max(high, end)
                continue
            other.append((layer, style, low, level, high, level) if axis == "y" else (layer, style, level, low, level, high))
            low, high = start, end
    return other


def net_routing(words):
    """(wires, vias, patches) of one net statement's tokens."""
    wires, vias, patches = [], [], []
    rule, layer, style, last, via_seen = "", None, "", None, False
    at = 2
    while at < len(words):
        word = words[at]
        if word == "(" and layer is None:
            at = words.index(")", at) + 1
        elif word == "+":
            key = words[at + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer, style, last, via_seen = words[at + 2], rule, None, False
                at += 3
            elif key in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL"):
                at += 3
            elif key == "NONDEFAULTRULE":
                rule = words[at + 2]
                at += 3
            else:
                raise ValueError(f"+ {key}")
        elif layer is None:
            raise ValueError(word)
        elif word == "NEW":
            layer, style, last, via_seen = words[at + 1], rule, None, False
            at += 2
        elif word == "(":
            if via_seen:
                raise ValueError("a wire after a via in one path")
            spot, at = point(words, at + 1, last)
            if last is not None:
                wires.append((layer, style, *last, *spot))
            last = spot
        elif word == "RECT":
            box = [int(value) for value in words[at + 2:at + 6]]
            if last is None or words[at + 1] != "(" or words[at + 6] != ")":
                raise ValueError("RECT")
            patches.append((layer, last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]))
            at += 7
        elif word == "VIRTUAL":
            last, at = point(words, at + 2, last)
        elif word == "TAPER":
            style = "TAPER"
            at += 1
        elif word in ("TAPERRULE", "MASK", "STYLE"):
            if word == "TAPERRULE":
                style = words[at + 1]
            at += 2
        else:
            if last is None:
                raise ValueError(word)
            vias.append((word, *last))
            via_seen = True
            at += 1
    return wires, vias, patches


def read_routing(text, path):
    """{net: sorted tuple of its wires, vias and patches} for every net of NETS that has any."""
    count, body = section(text, "NETS", path)
    routes, seen = {}, 0
    for statement in re.split(r" ;\s*$", body, flags=re.M):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"{path}: cannot read NETS near {statement.strip()[:80]!r}")
        seen += 1
        try:
            wires, vias, patches = net_routing(words)
        except (ValueError, IndexError) as error:
            raise Unreadable(f"{path}: cannot read the routing of {words[1]} ({error})")
        items = [("wire", *wire) for wire in merged(wires)] + [("via", *via) for via in vias] + \
                [("patch", *patch) for patch in patches]
        if words[1] in routes:
            raise Unreadable(f"{path}: net {words[1]} is routed twice")
        if items:
            routes[words[1]] = tuple(sorted(set(items)))
    if seen != count:
        raise Unreadable(f"{path}: NETS says {count}, read {seen}")
    return routes


def item_box(item):
    if item[0] == "wire":
        return item[3:7]
    if item[0] == "via":
        return (item[2], item[3], item[2], item[3])
    return item[2:6]


# LEF

def read_sizes(paths, units):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
            if not size:
                raise Unreadable(f"{path}: MACRO {name} has no SIZE")
            width, height = (round(Fraction(value) * units) for value in size.groups())
            if sizes.get(name, (width, height)) != (width, height):
                raise Unreadable(f"{path}: MACRO {name} has two sizes")
            sizes[name] = (width, height)
    return sizes


# WINDOWS

class Grid:
    def __init__(self, die, units):
        self.left, self.bottom, self.right, self.top = die
        self.units = units
        self.columns = math.ceil(Fraction(self.right - self.left, units) / WINDOW_UM)
        self.rows = math.ceil(Fraction(self.top - self.bottom, units) / WINDOW_UM)

    def span(self, low, high, origin, size, count):
        first = -((-(low - origin) * count) // size) - 1
        last = ((high - origin) * count) // size
        return range(max(0, first), min(count - 1, last) + 1)

    def touched(self, x1, y1, x2, y2):
        """Windows that a box in DEF units touches, edges included."""
        columns = self.span(x1, x2, self.left, self.right - self.left, self.columns)
        rows = self.span(y1, y2, self.bottom, self.top - self.bottom, self.rows)
        return [(column, row) for column in columns for row in rows]

    def box_um(self, column, row):
        width, height = self.right - self.left, self.top - self.bottom
        return (float(Fraction(self.left + column * width, self.columns) / self.units),
                float(Fraction(self.bottom + row * height, self.rows) / self.units),
                float(Fraction(self.left + (column + 1) * width, self.columns) / self.units),
                float(Fraction(self.bottom + (row + 1) * height, self.rows) / self.units))

    def at_um(self, x, y):
        column = math.floor((x * self.units - self.left) * self.columns / (self.right - self.left))
        row = math.floor((y * self.units - self.bottom) * self.rows / (self.top - self.bottom))
        return column, row


def place_window(path, grid):
    """(column, row) that a clip was cut for, and how many of its shapes lie outside that window's zone."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {str(error).splitlines()[0]}")
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells")
    top = layout.cell(tops[0])
    pitch_x = (grid.right - grid.left) / grid.columns / grid.units
    pitch_y = (grid.top - grid.bottom) / grid.rows / grid.units
    die = db.DBox(*(value / grid.units for value in (grid.left, grid.bottom, grid.right, grid.top)))

    # candidates from the layers that stay local
    layers, votes = [], Counter()
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        info = layout.get_info(index)
        if box.empty():
            continue
        if (info.layer, info.datatype) == (235, 0):
            if abs(box.left - die.left) + abs(box.bottom - die.bottom) + abs(box.right - die.right) + abs(box.top - die.top) > 0.01:
                raise Unreadable(f"{path}: the boundary on 235/0 is {box}, the DEF's die is {die}")
            continue
        layers.append(index)
        if box.width() < 1.5 * pitch_x and box.height() < 1.5 * pitch_y:
            votes[grid.at_um(box.center().x, box.center().y)] += 1
    if not votes:
        raise Unreadable(f"{path}: no layer stays within 1.5 windows")
    candidates = {(column + step_x, row + step_y) for column, row in votes for step_x in (-1, 0, 1) for step_y in (-1, 0, 1)}
    candidates = {(column, row) for column, row in candidates if 0 <= column < grid.columns and 0 <= row < grid.rows}

    # the zone that every shape touches
    total = sum(top.shapes(index).size() for index in layers)
    touching = {}
    for column, row in candidates:
        x1, y1, x2, y2 = grid.box_um(column, row)
        zone = db.DBox(x1, y1, x2, y2).enlarged(MARGIN_UM + 0.01).to_itype(layout.dbu)
        touching[column, row] = sum(db.Region(top.begin_shapes_rec_touching(index, zone)).count() for index in layers)
    ranked = sorted(touching, key=lambda window: -touching[window])
    window = ranked[0]
    if len(ranked) > 1 and touching[ranked[1]] == touching[window]:
        raise Unreadable(f"{path}: windows {window} and {ranked[1]} fit its shapes equally well")
    outside = total - touching[window]
    if outside:
        # Sign-off adds the tap cell nearest the window for the latch-up rule, and over a macro it can lie in
        # the next window. Any other stray shape means the window is wrong.
        x1, y1, x2, y2 = grid.box_um(*window)
        zone = db.DBox(x1, y1, x2, y2).enlarged(MARGIN_UM + 0.01)
        stray = db.DBox()
        for index in layers:
            for shape in top.shapes(index).each():
                box = shape.dbbox()
                if not box.touches(zone):
                    stray += box
        if stray.width() > 2 or stray.height() > 2:
            raise Unreadable(f"{path}: window {window[0]},{window[1]} fits all but {outside} shapes, which span {stray}")
    return window, outside


# SIGN-OFF RUNS

def read_run(run, grid, eco_key):
    """(facts of one drc run, its failures)."""
    failures = []
    facts = {"name": os.path.normpath(run), "windows": {}, "judged": Counter(), "stock": Counter(), "loose": Counter(),
             "def_hash": None, "tap_outside": 0}
    try:
        with open(os.path.join(run, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return facts, [f"{run}: cannot read report.json ({error})"]
    check = report.get("checks", {}).get("drc")
    if check is None:
        return facts, [f"{run}: report.json has no drc check"]
    facts["status"] = check.get("status")
    if facts["status"] != "pass":
        failures.append(f"{run}: drc status is {facts['status']}")
    facts["def_hash"] = report.get("inputs", {}).get(eco_key)
    if facts["def_hash"] is None:
        failures.append(f"{run}: the run did not read {eco_key}")
    figures = check.get("figures", {})
    try:
        facts["judged_total"] = int(figures["drc_violations"]["value"])
        facts["stock_total"] = int(figures["drc_stock_markers"]["value"])
    except (KeyError, TypeError, ValueError):
        return facts, failures + [f"{run}: the drc check has no drc_violations or drc_stock_markers figure"]
    # Sign-off gives each judged rule an item of its own. Markers of every other rule are stock markers.
    judged_rules = {item["name"][5:] for item in check.get("items", []) if item.get("name", "").startswith("rule/")}

    # CLIPS
    drawn, total = None, None
    for note in check.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            drawn, total = int(match[1]), int(match[2])
    if total is None:
        drawn = total = grid.columns * grid.rows
    if total != grid.columns * grid.rows:
        failures.append(f"{run}: sign-off counts {total} windows on the die, the DEF gives {grid.columns} x {grid.rows}")
    paths = [os.path.join(run, "drc", f"window{at}.gds") for at in range(drawn)]
    missing = [os.path.basename(path) for path in paths if not os.path.exists(path)]
    if missing:
        failures.append(f"{run}: {len(missing)} of {drawn} window GDS files are missing ({', '.join(missing[:3])}"
                        f"{', ...' if len(missing) > 3 else ''})")
    extra = len(glob.glob(os.path.join(run, "drc", "window*.gds"))) - (drawn - len(missing))
    if extra > 0:
        failures.append(f"{run}: {extra} window GDS files beyond the {drawn} that the report names")
    for at, path in enumerate(paths):
        if os.path.basename(path) in missing:
            continue
        try:
            window, outside = place_window(path, grid)
        except Unreadable as error:
            failures.append(str(error))
            continue
        if window in facts["windows"].values():
            failures.append(f"{path} places at {window[0]},{window[1]}, as another clip of the run does")
        facts["windows"][at] = window
        facts["tap_outside"] += bool(outside)

    # MARKERS
    markers, counted = set(), Counter()
    try:
        with open(os.path.join(run, "drc", "violations.txt")) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                try:
                    box = tuple(Fraction(word) * grid.units for word in words[1:])
                except ValueError:
                    box = ()
                if len(words) != 5 or len(box) != 4:
                    return facts, failures + [f"{run}: violations.txt line {number} is not RULE x1 y1 x2 y2"]
                kind = "judged" if words[0] in judged_rules else "stock"
                counted[kind] += 1
                markers.add((kind, words[0], box))
    except OSError as error:
        return facts, failures + [f"{run}: cannot read violations.txt ({error.strerror})"]
    if counted["judged"] != facts["judged_total"] or counted["stock"] != facts["stock_total"]:
        failures.append(f"{run}: violations.txt holds {counted['judged']} judged and {counted['stock']} stock markers, "
                        f"the report {facts['judged_total']} and {facts['stock_total']}")
    # A marker on the edge of two drawn windows is listed once for each, so markers are counted once per window.
    drawn_windows = set(facts["windows"].values())
    for kind, rule, box in markers:
        windows = drawn_windows.intersection(grid.touched(*box))
        for window in windows:
            facts[kind][window] += 1
        if not windows:
            facts["loose"][kind] += 1
    return facts, failures


# REPORT

def label(window):
    return f"{window[0]},{window[1]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed DEF that the ECO started from")
    parser.add_argument("--eco", required=True, help="the ECO's final DEF, as sign-off read it")
    parser.add_argument("--eco-route", help="the ECO's routed DEF, compared with --eco")
    parser.add_argument("--added", required=True, help="instance and master of each cell that the ECO added")
    parser.add_argument("--removed", required=True, help="instance and master of each cell that the ECO removed")
    parser.add_argument("--lef", action="append", help=f"LEF with the cells' sizes (default {DEFAULT_LEFS})")
    parser.add_argument("--out", required=True)
    parser.add_argument("--require-all", action="store_true", help="fail unless the draws cover every target window")
    parser.add_argument("runs", nargs="+", help="sign-off drc output folders")
    args = parser.parse_args()

    lines, failures = [], []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    def fail(text):
        say(f"FAIL {text}")
        failures.append(text)

    def finish():
        say(f"eco drc windows: {'FAIL' if failures else 'PASS'}")
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        sys.exit(1 if failures else 0)

    # INPUTS
    try:
        eco_text = read_text(args.eco)
        units, die = header(eco_text, args.eco)
        grid = Grid(die, units)
        sizes = read_sizes(args.lef or sorted(glob.glob(DEFAULT_LEFS)), units)
        if not sizes:
            raise Unreadable("no LEF gives a cell size")
        eco_places = read_components(eco_text, args.eco)
        eco_routes = read_routing(eco_text, args.eco)
        eco_nets = section(eco_text, "NETS", args.eco)[1]
        del eco_text

        start_text = read_text(args.start)
        if header(start_text, args.start) != (units, die):
            raise Unreadable(f"{args.start} and {args.eco} differ in units or die area")
        start_places = read_components(start_text, args.start)
        start_routes = read_routing(start_text, args.start)
        del start_text

        lists = {}
        for kind, path in (("added", args.added), ("removed", args.removed)):
            lists[kind] = []
            for number, line in enumerate(read_text(path).splitlines(), 1):
                words = line.split()
                if len(words) != 2:
                    raise Unreadable(f"{path} line {number} is not 'instance master'")
                lists[kind].append((plain(words[0]), words[1]))
    except Unreadable as error:
        fail(str(error))
        finish()

    width_um, height_um = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    say(f"die {width_um:.3f} x {height_um:.3f} um, {grid.columns} x {grid.rows} = {grid.columns * grid.rows} windows "
        f"of {width_um / grid.columns:.3f} x {height_um / grid.rows:.3f} um")

    # TARGET WINDOWS
    reasons = defaultdict(set)
    for kind, places, path in (("added", eco_places, args.eco), ("removed", start_places, args.start)):
        windows = set()
        for name, master in lists[kind]:
            if name not in places or places[name][1] is None:
                fail(f"{name} of the {kind} list is not placed in {path}")
                continue
            if places[name][0] != master:
                fail(f"{name} is {places[name][0]} in {path}, {master} in the {kind} list")
            if master not in sizes:
                fail(f"no LEF gives the size of {master}")
                continue
            x, y, orient = places[name][1]
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            windows.update(grid.touched(x, y, x + width, y + height))
        for window in windows:
            reasons[window].add("cell" if kind == "added" else "removed")
        say(f"{'ECO cells' if kind == 'added' else 'removed cells'}: {len(lists[kind])} in {len(windows)} windows")

    changed = {net for net in eco_routes.keys() & start_routes.keys() if eco_routes[net] != start_routes[net]}
    new = eco_routes.keys() - start_routes.keys()
    gone = start_routes.keys() - eco_routes.keys()
    windows = set()
    for net in changed | new:
        for item in eco_routes[net]:
            windows.update(grid.touched(*item_box(item)))
    for window in windows:
        reasons[window].add("net")
    say(f"rerouted nets: {len(changed) + len(new) + len(gone)} of {len(start_routes.keys() | eco_routes.keys())} "
        f"routed nets ({len(changed)} changed, {len(new)} new, {len(gone)} gone), in {len(windows)} windows")
    del start_routes

    if args.eco_route:
        try:
            route_text = read_text(args.eco_route)
            route_nets = section(route_text, "NETS", args.eco_route)[1]
            if route_nets == eco_nets:
                say(f"routing of {args.eco_route} and {args.eco}: the same NETS section")
            else:
                route_routes = read_routing(route_text, args.eco_route)
                differ = {net for net in route_routes.keys() | eco_routes.keys() if route_routes.get(net) != eco_routes.get(net)}
                say(f"routing of {args.eco_route} and {args.eco}: {len(differ)} nets differ, windows are taken from {args.eco}")
            del route_text
        except Unreadable as error:
            fail(str(error))
    del eco_nets

    counts = Counter(reason for window in reasons for reason in reasons[window])
    say(f"target windows: {len(reasons)} of {grid.columns * grid.rows} (ECO cell {counts['cell']}, "
        f"removed cell {counts['removed']}, rerouted net {counts['net']})")

    # DRAWS
    with open(args.eco, "rb") as handle:
        eco_hash = hashlib.sha256(handle.read()).hexdigest()
    eco_key = os.path.relpath(args.eco)
    width = max(len(os.path.normpath(run)) for run in args.runs)
    say()
    say(f"{'draw':<{width}}  {'drc':<6} {'judged':>6} {'stock':>6} {'clips':>5} {'targets':>7}")
    draws, hashes = [], defaultdict(list)
    for run in args.runs:
        facts, problems = read_run(run, grid, eco_key)
        for problem in problems:
            fail(problem)
        if facts["def_hash"]:
            hashes[facts["def_hash"]].append(facts["name"])
        if "stock_total" not in facts:
            continue
        targets = set(facts["windows"].values()) & reasons.keys()
        draws.append((facts, targets))
        say(f"{facts['name']:<{width}}  {facts['status']:<6} {facts['judged_total']:>6} {facts['stock_total']:>6} "
            f"{len(facts['windows']):>5} {len(targets):>7}")
        if facts["tap_outside"]:
            say(f"  {facts['tap_outside']} clips hold a tap cell outside their window")
        if facts["loose"]:
            fail(f"{facts['name']}: {sum(facts['loose'].values())} markers touch no window that its clips place")
        for window in sorted(targets):
            if facts["judged"][window]:
                fail(f"{facts['name']}: {facts['judged'][window]} judged markers in target window {label(window)}")
    if len(hashes) > 1:
        fail(f"the runs read different {eco_key}: " +
             "; ".join(f"{value[:12]} by {', '.join(names)}" for value, names in hashes.items()))
    elif hashes and eco_hash not in hashes:
        fail(f"the runs read a {eco_key} with sha256 {next(iter(hashes))[:12]}, the file now has {eco_hash[:12]}")

    # COVERAGE
    covered = set().union(*(targets for _, targets in draws))
    prefix = os.path.commonprefix([facts["name"] for facts, _ in draws]) if len(draws) > 1 else ""
    prefix = prefix[:max(prefix.rfind("_"), prefix.rfind("/")) + 1]
    say()
    say(f"union: {len(covered)} of {len(reasons)} target windows drawn ({100 * len(covered) / max(1, len(reasons)):.1f}%)")
    say(f"covered: {len(covered)} (markers: the most that one draw attributes to the window)")
    say(f"  {'window':<7} {'reasons':<17} {'judged':>6} {'stock':>6}  draws{f' ({prefix}...)' if prefix else ''}")
    for window in sorted(covered):
        holders = [facts for facts, targets in draws if window in targets]
        judged = max(facts["judged"][window] for facts in holders)
        stock = max(facts["stock"][window] for facts in holders)
        say(f"  {label(window):<7} {'+'.join(sorted(reasons[window])):<17} {judged:>6} {stock:>6}  "
            + " ".join(facts["name"][len(prefix):] for facts in holders))
    missed = sorted(reasons.keys() - covered)
    say(f"not covered: {len(missed)}")
    for window in missed:
        say(f"  {label(window):<7} {'+'.join(sorted(reasons[window]))}")
    if args.require_all and missed:
        fail(f"{len(missed)} target windows drawn by no run")
    finish()


if __name__ == "__main__":
    main()
