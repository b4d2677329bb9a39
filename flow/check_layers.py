#!/usr/bin/env python3

import argparse
import re
import sys

TOP_LAYER = "M7"
PLATFORM_MAP = "/opt/orfs/flow/platforms/asap7/KLayout/asap7.lyt"


class InputError(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


# Metal n above the top layer, or a cut from the top layer up.
def is_above(name, order):
    if name in order:
        return order.index(name) > order.index(TOP_LAYER)
    match = re.fullmatch(r"(M|V)(\d+)", name)
    top = int(TOP_LAYER[1:])
    if match:
        return int(match.group(2)) > top or (match.group(1) == "V" and int(match.group(2)) >= top)
    return name.lower() == "pad"


# LEF

def check_lefs(paths):
    order, problems = [], []
    texts = [(path, read_text(path)) for path in paths]
    for path, text in texts:
        order += [name for name in re.findall(r"^\s*LAYER\s+(\S+)\s*$", text, re.M)
                  if re.search(r"^\s*END\s+" + re.escape(name) + r"\s*$", text, re.M)]
    if TOP_LAYER not in order:
        raise InputError(f"no LEF defines layer {TOP_LAYER}, so no technology LEF was given")

    defined_above = [name for name in order if is_above(name, order)]
    if defined_above:
        problems.append(f"layers above {TOP_LAYER} are defined: {', '.join(defined_above)}")

    shapes = 0
    for path, text in texts:
        for kind, name, body in re.findall(r"^\s*(VIA|VIARULE|MACRO)\s+(\S+)[^\n]*$(.*?)^\s*END\s+\2\s*$",
                                           text, re.M | re.S):
            used = set(re.findall(r"\bLAYER\s+(\S+)\s*;", body))
            shapes += len(used)
            high = sorted(layer for layer in used if is_above(layer, order))
            if high:
                problems.append(f"{kind} {name} in {path.rsplit('/', 1)[-1]} uses {', '.join(high)}")
    return order, problems, f"{len(order)} layers in {len(paths)} LEF files, top {TOP_LAYER}"


# DEF

def check_def(path, order):
    text = read_text(path)
    if not re.search(r"^\s*DESIGN\s+\S+", text, re.M):
        raise InputError(f"{path}: no DESIGN statement")
    used = set(re.findall(r"\bLAYER\s+(\w+)", text))
    used |= set(re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD|RECT|POLYGON)\s+(\w+)\s", text))
    for group in re.findall(r"\+\s*LAYERS\s+(\w+)\s+(\w+)\s+(\w+)", text):
        used |= set(group)
    used = {word for word in used if word in order or re.fullmatch(r"(M|V)\d+|[Pp]ad", word)}
    high = sorted(word for word in used if is_above(word, order))
    problems = [f"the DEF uses {', '.join(high)}"] if high else []
    return problems, f"DEF uses {', '.join(sorted(used)) or 'no layer'}"


# GDS

def read_layer_map(path):
    text = read_text(path)
    maps = re.findall(r"layer_map\(([^)]*)\)", text)
    entries = max(maps, key=len) if maps else ""
    names = {}
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)\s*/\s*(\d+)\s*'", entries):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise InputError(f"{path}: no layer map")
    return names


def check_gds(path, map_path, order):
    try:
        import klayout.db as db
    except ImportError as error:
        raise InputError(f"the klayout module is needed for a GDS: {error}")
    names = read_layer_map(map_path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if not tops:
        raise InputError(f"{path}: no cells")

    # Every top cell counts, so that a stray cell left in the file is looked at too.
    problems, seen = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype))
        if name is None:
            continue
        count = 0
        for top in tops:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end() and count < 1000:
                count += 1
                iterator.next()
        if not count:
            continue
        seen.append(name)
        if is_above(name.split(".")[0], order):
            problems.append(f"{'1000 or more' if count >= 1000 else count} shapes on {name} ({info.layer}/{info.datatype})")
    names_of_tops = sorted(top.name for top in tops)
    cells = ", ".join(names_of_tops[:3]) + (f" and {len(tops) - 3} more" if len(tops) > 3 else "")
    return problems, f"GDS top cells {cells} have shapes on {', '.join(sorted(seen)) or 'no mapped layer'}"


def main():
    parser = argparse.ArgumentParser(description=f"Check that nothing lies above {TOP_LAYER}.")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--gds")
    parser.add_argument("--layer-map", default=PLATFORM_MAP, help="KLayout technology file with the GDS layer map")
    args = parser.parse_args()

    results = []
    try:
        order, problems, text = check_lefs(args.lef)
        results.append(("lef", problems, text))
        if args.def_path:
            results.append(("def", *check_def(args.def_path, order)))
        if args.gds:
            results.append(("gds", *check_gds(args.gds, args.layer_map, order)))
    except InputError as error:
        results.append(("input", [str(error)], "unreadable"))

    for name, problems, text in results:
        print(f"{'FAIL' if problems else 'PASS'} {name:5s} {text}" + (": " + "; ".join(problems) if problems else ""))
    failed = any(problems for _, problems, _ in results)
    print(f"layer check: {'FAIL' if failed else 'PASS'} (nothing above {TOP_LAYER} wanted)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
