#!/usr/bin/env python3
"""Writes the netlist of a metal-only change: the base netlist with the net list's connections."""
import argparse
import re
import sys


def escaped(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


def read_changes(path):
    changes = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4:
            sys.exit(f"eco2_netlist: {path}:{number}: expected instance pin net role")
        instance, pin, net, role = words
        changes.setdefault(instance, {})[pin] = net
    return changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed base")
    parser.add_argument("--nets", required=True, help="the change's net list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.base).read()
    changes = read_changes(args.nets)
    declared = set(re.findall(r"^\s*wire\s+(\S+)\s*;", text, re.M))
    new_nets = sorted({net for pins in changes.values() for net in pins.values()
                       if escaped(net).strip() not in declared and net not in declared})

    # CONNECTIONS
    for instance, pins in changes.items():
        match = re.search(r"\n\s*\S+\s+" + re.escape(escaped(instance).strip()) + r"\s*\((.*?)\);", text, re.S)
        if not match:
            sys.exit(f"eco2_netlist: no cell {instance} in {args.base}")
        body = match.group(1)
        for pin, net in pins.items():
            connection = f".{pin}({escaped(net)})"
            if re.search(r"\." + pin + r"\(", body):
                body = re.sub(r"\." + pin + r"\([^)]*\)", lambda _: connection, body)
            else:
                body = (body.rstrip() + ",\n    " if body.strip() else "") + connection
        text = text[:match.start(1)] + body + text[match.end(1):]

    # NEW NETS
    declarations = "".join(f"  wire {escaped(net)};\n" for net in new_nets)
    text = re.sub(r"\n(\s*wire )", lambda match: "\n" + declarations + match.group(1), text, count=1)
    open(args.out, "w").write(text)
    print(f"eco2_netlist: {sum(len(pins) for pins in changes.values())} pins on {len(changes)} cells, "
          f"{len(new_nets)} new nets")


if __name__ == "__main__":
    main()
