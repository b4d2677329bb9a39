#!/usr/bin/env python3

import argparse
import glob
import os
import sys

from scan_flush import flavour_models


def main():
    platform = "build/platform/asap7_m7/verilog"
    parser = argparse.ArgumentParser(description="Write the file list that simulates a netlist on the kit's cell models.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for the list and the cell models")
    parser.add_argument("--models", nargs="*",
                        default=sorted(glob.glob(os.path.join(platform, "stdcell/asap7sc7p5t_*_RVT_TT_*.v")))
                        + [os.path.join(platform, "stdcell/empty.v")])
    parser.add_argument("--macros", nargs="*", default=["tb/models/fakeram_256x64.sv"])
    args = parser.parse_args()

    for path in args.models + args.macros + [args.netlist]:
        if not os.path.isfile(path):
            sys.exit(f"netlist_sim_files: cannot read {path}")

    cells = os.path.join(args.out, "cells")
    os.makedirs(cells, exist_ok=True)
    files = flavour_models(args.models, cells)
    files += [os.path.abspath(path) for path in args.macros + [args.netlist]]
    listing = os.path.join(args.out, "netlist.f")
    with open(listing, "w") as out:
        out.write("\n".join(files) + "\n")
    print(f"netlist_sim_files: {len(files)} files in {listing}")


if __name__ == "__main__":
    main()
