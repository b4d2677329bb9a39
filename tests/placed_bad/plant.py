#!/usr/bin/env python3

import argparse
import os
import re
import sys


def plant_def(text, path):
    macro = re.compile(r"^(\s*-\s+\S+\s+fakeram_256x64\s+\+\s+)FIXED(\s*\(\s*)(-?\d+)\s+(-?\d+)(\s*\)\s*\w+\s*;)", re.M)
    found = list(macro.finditer(text))
    if len(found) < 2:
        sys.exit(f"plant: fewer than two macros in {path}")

    # MACROS
    # The first macro is unfixed and moved 5 nm north, off the track grid, and the second is put
    # on top of the first.
    first, second = found[0], found[1]
    x, y = int(first.group(3)), int(first.group(4))
    moved_first = f"{first.group(1)}PLACED{first.group(2)}{x} {y + 5}{first.group(5)}"
    moved_second = f"{second.group(1)}FIXED{second.group(2)}{x} {y}{second.group(5)}"
    text = (text[:first.start()] + moved_first + text[first.end():second.start()] + moved_second
            + text[second.end():])

    # CELLS
    # One inverter moves 1 nm east, off its site.
    text, count = re.subn(r"^(\s*-\s+\S+\s+INVx1_ASAP7_75t_\w+\s+\+\s+PLACED\s*\(\s*)(-?\d+)",
                          lambda match: f"{match.group(1)}{int(match.group(2)) + 1}", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"plant: no placed inverter in {path}")

    # SUPPLY
    # The VSS net no longer takes the cells' VSS pins.
    text, count = re.subn(r"^(\s*-\s+VSS\b[^\n;]*?)\(\s*\*\s+VSS\s*\)", r"\1( * VSS_CUT )", text,
                          count=1, flags=re.M)
    if count != 1:
        sys.exit(f"plant: no '( * VSS )' in {path}")
    return text


def plant_sdc(text, path):
    # The copy finds its port groups where the original lies.
    folder = os.path.dirname(os.path.abspath(path))
    text = text.replace("[file dirname [info script]]", "{" + folder + "}")

    # The beam outputs lose their output delays, and a new exception names a port that does not exist.
    text, count = re.subn(r"^set_output_delay\b.*\$beam_outputs\s*$\n", "", text, flags=re.M)
    if count == 0:
        sys.exit(f"plant: no output delay on $beam_outputs in {path}")
    return text + "\nset_false_path -from [get_ports no_such_port]\n"


def plant_tie_clock(text, path):
    # A function scan flop takes its clock from a spare group's tie-low net, as a fix that reused
    # a spare's net by mistake would leave it.
    tie = re.search(r"^(\s*-\s+spare_\d+_lo\b)", text, re.M)
    name = re.search(r"^\s*-\s+((?!spare_)\S+)\s+SDFH\w+\s", text, re.M)
    pin = name and f"( {name.group(1)} CLK )"
    if not tie or not name or text.count(" " + pin) != 1:
        sys.exit(f"plant: no spare tie-low net or no function scan flop with one clock pin in {path}")
    text = text.replace(" " + pin, "", 1)
    text = text.replace(tie.group(1), tie.group(1) + " " + pin, 1)
    print(f"plant: {name.group(1)} clocked from {tie.group(1).split()[-1]}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Plant faults into copies of the placed DEF and the constraints.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True, help="folder for bsc.def and bsc.sdc")
    parser.add_argument("--tie-clock", action="store_true",
                        help="plant only a function flop clocked from a spare tie-low net, and keep the SDC")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if args.tie_clock:
        with open(os.path.join(args.out, "bsc.def"), "w") as out:
            out.write(plant_tie_clock(open(args.def_path).read(), args.def_path))
        return
    with open(os.path.join(args.out, "bsc.def"), "w") as out:
        out.write(plant_def(open(args.def_path).read(), args.def_path))
    with open(os.path.join(args.out, "bsc.sdc"), "w") as out:
        out.write(plant_sdc(open(args.sdc).read(), args.sdc))
    print(f"plant: faults planted in {args.out}/bsc.def and {args.out}/bsc.sdc")


if __name__ == "__main__":
    main()
