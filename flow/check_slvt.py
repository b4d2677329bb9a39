#!/usr/bin/env python3

import argparse
import sys

from check_floorplan import InputError, check_masters, check_slvt, read_def, read_lefs


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    args = parser.parse_args()

    try:
        lef = read_lefs(args.lef)
        design = read_def(args.def_path)
        check_masters(design, lef)
        good, text = check_slvt(design, lef)
    except InputError as error:
        good, text = False, f"input: {error}"

    print(f"{'PASS' if good else 'FAIL'} slvt {text}")
    print(f"slvt check: {'PASS' if good else 'FAIL'} ({args.def_path})")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
