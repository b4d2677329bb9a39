#!/usr/bin/env python3
"""Windows that sign-off's sampled DRC runs covered, alone and together."""
import argparse
import glob
import hashlib
import json
import os
import sys

import klayout.db as db


def fingerprint(path):
    """The same window of the same GDS has the same shapes in every draw, whatever the file's
    header holds, so windows are told apart by their shape count and extent on each layer."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    items = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        shapes = top.shapes(index).size()
        if shapes:
            items.append(f"{layout.get_info(index)} {shapes} {box}")
    if not items:
        return None
    return hashlib.sha256("\n".join(sorted(items)).encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", type=int, default=496, help="windows on the die, as sign-off's note gives")
    # Two builds of one layout write the same DEF, and GDS files that differ only in their
    # header's dates, so the runs must have read one DEF.
    parser.add_argument("--def", dest="def_path", default="build/bsc/final/bsc.def", help="the DEF that every run read")
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs on one layout")
    args = parser.parse_args()

    failed = False
    union = set()
    def_hashes = set()
    for run in args.runs:
        report_path = os.path.join(run, "report.json")
        if not os.path.exists(report_path):
            print(f"FAIL {run}: no report.json")
            failed = True
            continue
        with open(report_path) as handle:
            report = json.load(handle)
        check = report["checks"].get("drc")
        if check is None or args.def_path not in report.get("inputs", {}):
            print(f"FAIL {run}: the report has no drc check or no DEF input")
            failed = True
            continue
        def_hashes.add(report["inputs"][args.def_path])
        judged = check["figures"].get("drc_violations", {}).get("value")
        paths = glob.glob(os.path.join(run, "drc", "window*.gds"))
        if not paths:
            print(f"FAIL {run}: no window GDS")
            failed = True
            continue
        prints = set()
        for path in paths:
            key = fingerprint(path)
            if key is None:
                print(f"FAIL {path}: no shapes")
                failed = True
                continue
            prints.add(key)
        new = len(prints - union)
        union |= prints
        good = check["status"] == "pass" and judged == 0
        failed |= not good
        print(f"{'PASS' if good else 'FAIL'} {run}: drc {check['status']}, {judged} judged markers, "
              f"{len(paths)} windows, {len(prints)} distinct, {new} not in the runs before")
    if len(def_hashes) > 1:
        print(f"FAIL the runs read {len(def_hashes)} different layouts")
        failed = True
    print(f"windows covered together: {len(union)} of {args.windows} ({100.0 * len(union) / args.windows:.1f}%)")
    print(f"drc windows: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
