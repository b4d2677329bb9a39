#!/usr/bin/env python3

import argparse
import collections
import re
import sys

TECH_LEF = "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
VALUE_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "SHIELDNET", "XTALK",
                    "FREQUENCY", "VOLTAGE", "NONDEFAULTRULE", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY",
                    "GROUNDSENSITIVITY", "NET"}
FLAG_ATTRIBUTES = {"FIXEDBUMP", "SPECIAL"}
UNCOMPARED = ("FILLS", "SLOTS")     # sections with mask shapes that this script does not read

# Rotation and mirror of a pin port's shapes, as (x, y) -> (a x + b y, c x + d y)
TRANSFORM = {"N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0),
             "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0)}


class InputError(Exception):
    pass


# LEF

def read_lef(paths):
    layers, vias = {}, {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"\bTYPE\s+(\w+)", match.group(2))
            layers[match.group(1)] = kind.group(1) if kind else ""
        for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            names = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M)
            vias[match.group(1)] = {"layers": names, "text": " ".join(match.group(2).split())}
    if not layers or not vias:
        raise InputError(f"no LAYER or no VIA in {', '.join(paths)}")
    return layers, vias


def via_layers(name, entry, layers):
    cuts = [layer for layer in entry["layers"] if layers.get(layer) == "CUT"]
    metals = [layer for layer in entry["layers"] if layers.get(layer) == "ROUTING"]
    if len(cuts) != 1 or len(metals) != 2:
        raise InputError(f"via {name} has layers {' '.join(entry['layers'])}, not two metals and a cut")
    return cuts[0], metals


# DEF

def section(text, name, path, required=True):
    match = re.search(r"^\s*" + name + r"\s+\d+\s*;(.*?)^\s*END\s+" + name + r"\b", text, re.M | re.S)
    if not match and required:
        raise InputError(f"{path}: no {name} section")
    return match.group(1) if match else ""


def statements(body):
    statement = []
    for token in body.split():
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise InputError(f"statement without ';': {' '.join(statement[:12])}")


def read_def_vias(body, lef_vias, path):
    vias = dict(lef_vias)
    for words in statements(body):
        if words[0] != "-" or len(words) < 2:
            raise InputError(f"{path}: cannot read via '{' '.join(words[:8])}'")
        text = " ".join(words[2:])
        found = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
        names = list(found.groups()) if found else re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", text)
        vias[words[1]] = {"layers": list(dict.fromkeys(names)), "text": text}
    return vias


class Reader:
    def __init__(self, path, layers, wanted):
        self.path = path
        self.layers = layers
        self.wanted = set(wanted)
        self.shapes = collections.defaultdict(collections.Counter)     # (layer, net) -> shapes
        self.counts = collections.Counter()                             # (layer, kind) -> shapes

    def fail(self, net, words, index, text):
        near = " ".join(words[max(index - 4, 0):index + 6])
        raise InputError(f"{self.path}: net {net}: {text} near '{near}'")

    def add(self, layer, net, kind, key):
        if layer in self.wanted:
            self.shapes[layer, net][key] += 1
            self.counts[layer, kind] += 1

    def add_via(self, name, net, kind, x, y, orient, mask, words, index):
        if name not in self.vias:
            self.fail(net, words, index, f"unknown via {name}")
        cut, metals = self.via_info[name]
        if self.wanted & {cut, *metals}:
            self.shapes[cut, net][("via", name, self.vias[name]["text"], x, y, orient, mask)] += 1
            self.counts[cut, kind] += 1
        return metals

    def point(self, words, index, last, net):
        end = index + 1
        while end < len(words) and words[end] != ")":
            end += 1
        values = words[index + 1:end]
        if end >= len(words) or len(values) not in (2, 3):
            self.fail(net, words, index, "cannot read a point")
        try:
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else None
        except (ValueError, TypeError):
            self.fail(net, words, index, "cannot read a point")
        return (x, y, extension), end + 1

    # One path: points, wires between them, vias, patches and virtual points.
    def route(self, words, index, net, layer, width, special, kind):
        last = None
        mask = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                point, index = self.point(words, index, last, net)
                if last is not None:
                    ends = tuple(sorted([last, point], key=lambda end: (end[0], end[1], end[2] is None, end[2] or 0)))
                    self.add(layer, net, kind + " wires", ("wire", width, mask, ends))
                last, mask = point, None
            elif word == "MASK":
                mask = words[index + 1]
                index += 2
            elif word == "VIRTUAL":
                last, index = self.point(words, index + 1, last, net)
            elif word == "RECT":
                if last is None or words[index + 1] != "(" or words[index + 6] != ")":
                    self.fail(net, words, index, "cannot read a RECT patch")
                try:
                    dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                except ValueError:
                    self.fail(net, words, index, "cannot read a RECT patch")
                box = (last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                       last[0] + max(dx1, dx2), last[1] + max(dy1, dy2))
                self.add(layer, net, kind + " patches", ("rect", mask, box))
                mask = None
                index += 7
            else:
                if last is None:
                    self.fail(net, words, index, f"via {word} before any point")
                index += 1
                orient = "N"
                if index < len(words) and words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                columns = rows = 1
                step = (0, 0)
                if special and index < len(words) and words[index] == "DO":
                    try:
                        columns, rows = int(words[index + 1]), int(words[index + 3])
                        step = (int(words[index + 5]), int(words[index + 6]))
                    except (ValueError, IndexError):
                        self.fail(net, words, index, "cannot read a via array")
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        metals = self.add_via(word, net, kind + " vias", last[0] + column * step[0],
                                              last[1] + row * step[1], orient, mask, words, index)
                if layer in metals:
                    layer = metals[1 - metals.index(layer)]
                mask = None
        return index

    # Wiring after ROUTED, FIXED, COVER, NOSHIELD or SHIELD, up to the next attribute.
    def wiring(self, words, index, net, rule, special):
        kind = "special" if special else "net"
        while True:
            if index + 1 >= len(words):
                self.fail(net, words, index, "wiring without a layer")
            layer = words[index]
            if layer not in self.layers:
                self.fail(net, words, index, f"unknown layer {layer}")
            index += 1
            shape = style = None
            if special:
                try:
                    width = int(words[index])
                except ValueError:
                    self.fail(net, words, index, "special wiring without a width")
                index += 1
                while index + 1 < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    if words[index + 1] == "SHAPE":
                        shape = words[index + 2]
                    elif words[index + 1] == "STYLE":
                        style = words[index + 2]
                    index += 3
                width = (width, shape, style)
            else:
                width = rule
                if words[index] == "TAPER":
                    width = None
                    index += 1
                elif words[index] == "TAPERRULE":
                    width = words[index + 1]
                    index += 2
                if words[index] == "STYLE":
                    width = (width, "STYLE", words[index + 1])
                    index += 2
            index = self.route(words, index, net, layer, width, special, kind)
            if index < len(words) and words[index] == "NEW":
                index += 1
                continue
            return index

    def net(self, words, special):
        if len(words) < 2 or words[0] != "-":
            raise InputError(f"{self.path}: cannot read net '{' '.join(words[:8])}'")
        net = words[1]
        kind = "special" if special else "net"
        rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                while index < len(words) and words[index] != ")":
                    index += 1
                index += 1
            elif words[index] == "MUSTJOIN":
                index += 1
            else:
                self.fail(net, words, index, f"cannot read '{words[index]}' among the connections")
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                self.fail(net, words, index, f"cannot read '{words[index]}'")
            keyword = words[index + 1]
            index += 2
            if keyword in ROUTING:
                index = self.wiring(words, index, net, rule, special)
            elif keyword == "SHIELD" and special:
                index = self.wiring(words, index + 1, net, rule, special)
            elif keyword in VALUE_ATTRIBUTES:
                index += 1
            elif keyword in FLAG_ATTRIBUTES:
                pass
            elif keyword == "PROPERTY":
                while index < len(words) and words[index] != "+":
                    index += 1
            elif keyword in ("RECT", "POLYGON") and special:
                layer = words[index]
                index += 1
                mask = None
                if words[index] == "+" and words[index + 1] == "MASK":
                    mask = words[index + 2]
                    index += 3
                points = []
                while index < len(words) and words[index] == "(":
                    point, index = self.point(words, index, points[-1] if points else None, net)
                    points.append(point[:2])
                if keyword == "RECT":
                    if len(points) != 2:
                        self.fail(net, words, index, "a RECT without two points")
                    (x1, y1), (x2, y2) = points
                    points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
                self.add(layer, net, kind + " patches", (keyword.lower(), mask, tuple(points)))
            elif keyword == "VIA" and special:
                name = words[index]
                index += 1
                mask = None
                if words[index] == "+" and words[index + 1] == "MASK":
                    mask = words[index + 2]
                    index += 3
                orient = "N"
                if words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                while index < len(words) and words[index] == "(":
                    point, index = self.point(words, index, None, net)
                    self.add_via(name, net, kind + " vias", point[0], point[1], orient, mask, words, index)
            else:
                self.fail(net, words, index - 1, f"cannot read '+ {keyword}'")

    # Pin ports on the compared layers count as shapes of the pin's net.
    def pin(self, words):
        if len(words) < 2 or words[0] != "-":
            raise InputError(f"{self.path}: cannot read pin '{' '.join(words[:8])}'")
        net = words[words.index("NET") + 1] if "NET" in words else words[1]
        ports, shapes = [], []
        index = 2
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                self.fail(net, words, index, f"cannot read pin {words[1]}")
            keyword = words[index + 1]
            index += 2
            if keyword == "PORT":
                if shapes:
                    ports.append((shapes, None))
                shapes = []
            elif keyword in ("LAYER", "POLYGON", "VIA"):
                name = words[index]
                index += 1
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                points = []
                while index < len(words) and words[index] == "(":
                    point, index = self.point(words, index, points[-1] if points else None, net)
                    points.append(point[:2])
                shapes.append((keyword, name, points))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                point, index = self.point(words, index, None, net)
                ports.append((shapes, (point[0], point[1], words[index])))
                shapes = []
                index += 1
            elif keyword in VALUE_ATTRIBUTES or keyword in FLAG_ATTRIBUTES:
                index += 0 if keyword in FLAG_ATTRIBUTES else 1
            elif keyword.startswith("ANTENNA"):
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                self.fail(net, words, index - 1, f"cannot read '+ {keyword}' of pin {words[1]}")
        if shapes:
            ports.append((shapes, None))

        for shapes, place in ports:
            if not shapes:
                continue
            if place is None or place[2] not in TRANSFORM:
                self.fail(net, words, 0, f"pin {words[1]} has shapes but no placement")
            a, b, c, d = TRANSFORM[place[2]]
            moved = [[(place[0] + a * x + b * y, place[1] + c * x + d * y) for x, y in points]
                     for _, _, points in shapes]
            for (keyword, name, _), points in zip(shapes, moved):
                if keyword == "VIA":
                    self.add_via(name, net, "pins", points[0][0], points[0][1], "N", None, words, 0)
                else:
                    if keyword == "LAYER":
                        xs, ys = [x for x, _ in points], [y for _, y in points]
                        points = [(min(xs), min(ys)), (max(xs), max(ys))]
                    self.add(name, net, "pins", (keyword.lower(), tuple(points)))

    def read(self, lef_vias):
        try:
            text = open(self.path).read()
        except OSError as error:
            raise InputError(f"cannot read {self.path}: {error}")
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units or not re.search(r"^\s*END\s+DESIGN\b", text, re.M):
            raise InputError(f"{self.path}: no UNITS or no END DESIGN")
        self.units = int(units.group(1))
        for name in UNCOMPARED:
            if re.search(r"^\s*" + name + r"\s+\d+\s*;", text, re.M):
                raise InputError(f"{self.path}: has a {name} section, which is not compared")
        self.vias = read_def_vias(section(text, "VIAS", self.path, required=False), lef_vias, self.path)
        self.via_info = {}
        for name, entry in self.vias.items():
            try:
                self.via_info[name] = via_layers(name, entry, self.layers)
            except InputError as error:
                self.via_info[name] = (None, [])
                if self.wanted & set(entry["layers"]):
                    raise InputError(f"{self.path}: {error}")
        for name, read in (("PINS", self.pin), ("SPECIALNETS", lambda words: self.net(words, True)),
                           ("NETS", lambda words: self.net(words, False))):
            for words in statements(section(text, name, self.path, required=name == "NETS")):
                try:
                    read(words)
                except IndexError:
                    raise InputError(f"{self.path}: {name} statement ends early: '{' '.join(words[:8])} ...'")
        return self


def describe(key):
    if key[0] == "wire":
        (x1, y1, e1), (x2, y2, e2) = key[3]
        extensions = f" ext {e1} {e2}" if e1 is not None or e2 is not None else ""
        return f"wire ({x1} {y1}) ({x2} {y2}){extensions}"
    if key[0] == "via":
        return f"{key[1]} at ({key[3]} {key[4]})"
    return f"{key[0]} {key[-1]}"


def compare(start, eco, layers):
    results = []
    for layer in layers:
        nets = sorted({net for shape_layer, net in list(start.shapes) + list(eco.shapes) if shape_layer == layer})
        differ = []
        for net in nets:
            before, after = start.shapes.get((layer, net), {}), eco.shapes.get((layer, net), {})
            if before != after:
                lost = collections.Counter(before) - collections.Counter(after)
                new = collections.Counter(after) - collections.Counter(before)
                example = describe(next(iter(lost or new)))
                differ.append(f"{net} ({sum(lost.values())} only in the start, {sum(new.values())} only in the ECO, "
                              f"such as {example} in the {'start' if lost else 'ECO'})")
        kinds = sorted({kind for shape_layer, kind in start.counts if shape_layer == layer})
        total = sum(start.counts[layer, kind] for kind in kinds)
        eco_total = sum(count for (shape_layer, _), count in eco.counts.items() if shape_layer == layer)
        split = ", ".join(f"{kind} {start.counts[layer, kind]}" for kind in kinds) or "none"
        start_nets = sum(1 for shape_layer, _ in start.shapes if shape_layer == layer)
        text = f"{total} shapes on {start_nets} nets in the start ({split}), {eco_total} in the ECO"
        results.append((layer, differ, text))
    return results


def main():
    parser = argparse.ArgumentParser(description="Compare the shapes of two DEFs on some layers, net by net.")
    parser.add_argument("--start", required=True, help="DEF the fix starts from")
    parser.add_argument("--eco", required=True, help="DEF of the fix")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", default=[TECH_LEF], help="technology LEF with the layers and vias")
    args = parser.parse_args()

    try:
        layers, lef_vias = read_lef(args.lef)
        unknown = [layer for layer in args.layers if layer not in layers]
        if unknown:
            raise InputError(f"layers {' '.join(unknown)} are not in the LEF")
        start = Reader(args.start, layers, args.layers).read(lef_vias)
        eco = Reader(args.eco, layers, args.layers).read(lef_vias)
        if start.units != eco.units:
            raise InputError(f"the start has {start.units} units per micron, the ECO {eco.units}")
        extra = sorted({layer for layer, _ in start.counts} - set(args.layers))
        results = compare(start, eco, args.layers + extra)
    except InputError as error:
        results = [("input", [str(error)], "")]

    for name, problems, text in results:
        if name == "input":
            print(f"FAIL input  {problems[0]}")
        elif problems:
            print(f"FAIL {name:6s} {text}: {len(problems)} {'net differs' if len(problems) == 1 else 'nets differ'}: "
                  f"{'; '.join(problems[:10])}"
                  + (f"; and {len(problems) - 10} more" if len(problems) > 10 else ""))
        else:
            print(f"PASS {name:6s} {text}, identical")
    failed = [name for name, problems, _ in results if problems]
    print(f"layer compare: {'FAIL' if failed else 'PASS'} ({' '.join(args.layers)} of {args.start} and {args.eco})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
