#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
from pathlib import Path

REMOVED_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
CHECKED_NAMES = ["M8", "M9", "V7", "V8"]


def layer_pattern(names, flags=0):
    return re.compile(r"(?<![A-Za-z0-9_])(" + "|".join(names) + r")(?![A-Za-z0-9_])", flags)


# TECHNOLOGY LEF

def strip_lef(text):
    removed = layer_pattern(REMOVED_LAYERS)
    lines = text.splitlines(keepends=True)
    out = []
    dropped = []
    index = 0
    while index < len(lines):
        match = re.match(r"(LAYER|VIA|VIARULE)\s+(\S+)", lines[index])
        if not match:
            out.append(lines[index])
            index += 1
            continue
        kind, name = match.groups()
        end = block_end(lines, index, name)
        block = lines[index:end + 1]
        index = end + 1
        if name in REMOVED_LAYERS or kind != "LAYER" and any(removed.search(line) for line in block[1:]):
            dropped.append(f"{kind} {name}")
            while index < len(lines) and not lines[index].strip():
                index += 1
            continue
        out.extend(block)
    return "".join(out), dropped


def block_end(lines, start, name):
    end_mark = re.compile(r"END\s+" + re.escape(name) + r"\s*$")
    for index in range(start + 1, len(lines)):
        if end_mark.match(lines[index]):
            return index
    sys.exit(f"make_platform: no END for {name} in the technology LEF")


# LINE FILES

def drop_lines(text, pattern):
    kept = [line for line in text.splitlines(keepends=True) if not pattern.search(line)]
    return "".join(kept)


def strip_klayout_tech(text):
    removed = layer_pattern(REMOVED_LAYERS)
    text = re.sub(r";?'(" + "|".join(REMOVED_LAYERS) + r")(\.[A-Z]+)? : \d+/\d+'", "", text)
    text = text.replace("layer_map(;", "layer_map(")
    return drop_lines(text, removed)


def strip_layer_properties(text):
    removed = layer_pattern(REMOVED_LAYERS)
    blocks = re.split(r"(?<=</properties>\n)", text)
    kept = []
    for block in blocks:
        name = re.search(r"<name>(.*?)</name>", block)
        if "<properties>" in block and name and removed.search(name.group(1)):
            head = block[:block.index("<properties>")]
            kept.append(head.rstrip(" "))
            continue
        kept.append(block)
    return "".join(kept)


def strip_drc_deck(text):
    lower = [name.lower() for name in REMOVED_LAYERS]
    text = re.sub(r" :(" + "|".join(lower) + r"),", "", text)
    return drop_lines(text, layer_pattern(REMOVED_LAYERS + lower))


def read(path):
    with open(path, newline="") as handle:
        return handle.read()


def write(path, text):
    with open(path, "w", newline="") as handle:
        handle.write(text)


# CHECK

def leftover_names(root):
    pattern = layer_pattern(CHECKED_NAMES, re.IGNORECASE)
    found = []
    for path in sorted(root.rglob("*")):
        if not path.is_file() or path.suffix in (".gds", ".gz"):
            continue
        try:
            text = read(path)
        except UnicodeDecodeError:
            continue
        for number, line in enumerate(text.splitlines(), 1):
            if pattern.search(line):
                found.append(f"{path.relative_to(root)}:{number}: {line.strip()[:100]}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = Path(args.source)
    out = Path(args.out)
    if not (source / "config.mk").is_file():
        sys.exit(f"make_platform: no platform at {source}")
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(source, out, ignore=shutil.ignore_patterns("openlane"))

    # EDITS
    tech_lef = out / "lef" / "asap7_tech_1x_201209.lef"
    text, dropped = strip_lef(read(tech_lef))
    write(tech_lef, text)
    print("make_platform: removed from the technology LEF: " + ", ".join(dropped))

    line_pattern = layer_pattern(REMOVED_LAYERS)
    for name in ("openRoad/make_tracks.tcl", "setRC.tcl"):
        path = out / name
        write(path, drop_lines(read(path), line_pattern))

    path = out / "KLayout" / "asap7.lyt"
    write(path, strip_klayout_tech(read(path)))
    path = out / "KLayout" / "asap7.lyp"
    write(path, strip_layer_properties(read(path)))
    path = out / "drc" / "asap7.lydrc"
    write(path, strip_drc_deck(read(path)))

    # CHECK
    leftovers = leftover_names(out)
    if leftovers:
        print("make_platform: names of removed layers remain:", file=sys.stderr)
        for line in leftovers:
            print("  " + line, file=sys.stderr)
        sys.exit(1)
    top = [line.split()[1] for line in read(tech_lef).splitlines() if re.match(r"LAYER \S+$", line)]
    routing = [name for name in top if re.fullmatch(r"M\d", name)]
    if routing[-1] != "M7":
        sys.exit(f"make_platform: top routing layer is {routing[-1]}, not M7")
    print(f"make_platform: {out} has routing layers {' '.join(routing)}")


if __name__ == "__main__":
    main()
