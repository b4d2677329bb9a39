#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../flow"))
import eco_nets  # noqa: E402


# Each line takes its pin off the net it is on and puts it on the line's net, a new one if need be.
def apply(text, lines, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"apply_nets: no NETS section in {path}")
    head, nets, tail = text[:start], text[start:end], text[end:]
    components = {eco_nets.plain(name): name for name in re.findall(r"^\s*-\s+(\S+)\s+\S+", head, re.M)}
    net_names = {eco_nets.plain(name): name for name in re.findall(r"^\s*-\s+(\S+)", nets, re.M)}

    added = {}
    for line in lines:
        instance = line["instance"]
        if instance != "PIN":
            if instance not in components:
                sys.exit(f"apply_nets: {instance} is not in {path}")
            instance = components[instance]
        pin = f"( {instance} {line['pin']} )"
        if nets.count(" " + pin) > 1:
            sys.exit(f"apply_nets: {pin} is on more than one net in {path}")
        nets = nets.replace(" " + pin, "", 1)
        if line["net"] in net_names:
            name = re.search(r"\n\s*- " + re.escape(net_names[line["net"]]) + r"(?=\s)", nets)
            nets = nets[:name.end()] + " " + pin + nets[name.end():]
        else:
            added.setdefault(line["net"], []).append(pin)

    nets += "".join(f"\n    - {net} {' '.join(pins)} + USE SIGNAL ;" for net, pins in added.items())
    count = re.match(r"\nNETS\s+(\d+)", nets)
    nets = f"\nNETS {int(count.group(1)) + len(added)}" + nets[count.end():]
    return head + nets + tail


def main():
    parser = argparse.ArgumentParser(description="Apply net lists to a copy of a DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lines = [line for path in args.nets for line in eco_nets.read_nets(path)]
    except eco_nets.NetListError as error:
        sys.exit(f"apply_nets: {error}")
    text = apply(open(args.def_path).read(), lines, args.def_path)
    with open(args.out, "w") as out:
        out.write(text)
    print(f"apply_nets: {len(lines)} connections from {' '.join(args.nets)} in {args.out}")


if __name__ == "__main__":
    main()
