#!/usr/bin/env python3

import argparse
import re
import sys


def verilog_name(name):
    """A name as the netlist writes it: escaped, with its closing blank, unless a plain identifier."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with some outputs turned into internal wires and with the "
                    "instances that connect nothing (taps, fillers) left out.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="bsc")
    parser.add_argument("--port", action="append", default=[], help="output to drop; may repeat")
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW",
                        help="instance to compare under another name; may repeat")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit(f"drop_ports: cannot read {args.netlist}: {error}")

    # PORT LIST
    start = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\(", text)
    if not start:
        sys.exit(f"drop_ports: {args.netlist} has no module {args.top}")
    close = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():close].split(",")]
    missing = sorted(set(args.port) - set(names))
    if missing:
        sys.exit(f"drop_ports: {args.top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in args.port]
    text = text[:start.end()] + ",\n    ".join(kept) + text[close:]

    # DECLARATIONS
    for port in args.port:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")

    # PHYSICAL CELLS
    text, dropped = re.subn(r"^[ \t]*\w+[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", "", text, flags=re.M)

    # RENAMED INSTANCES
    # A new name that is no plain identifier is written escaped, with the closing blank.
    for pair in args.rename:
        if pair.count("=") != 1:
            sys.exit(f"drop_ports: --rename {pair} is not OLD=NEW")
        old_name, new_name = pair.split("=")
        if re.search(r"^[ \t]*\w+[ \t]+" + re.escape(verilog_name(new_name)) + r"[ \t]*\(", text, flags=re.M):
            sys.exit(f"drop_ports: {args.netlist} already has an instance {new_name}")
        text, count = re.subn(r"^([ \t]*\w+[ \t]+)" + re.escape(verilog_name(old_name)) + r"([ \t]*\()",
                              lambda match: match.group(1) + verilog_name(new_name) + match.group(2),
                              text, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: {count} instances named {old_name} in {args.netlist}, not one")

    with open(args.out, "w") as out:
        out.write(text)
    renamed = f", renamed {', '.join(args.rename)}" if args.rename else ""
    print(f"drop_ports: {args.out}: dropped {', '.join(args.port) or 'no port'} and {dropped} unconnected instances"
          f"{renamed}")


if __name__ == "__main__":
    main()
