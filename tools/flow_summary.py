#!/usr/bin/env python3
"""Figures of one layout build for the run table: placement, tree, global route, routing."""
import argparse
import os
import re
import sys

LOG_DIR = "bsc/orfs/logs/asap7/bsc/base"


def read(path):
    if not os.path.exists(path):
        return None
    with open(path, errors="replace") as handle:
        return handle.read()


def report_figures(text):
    """Slack at SS and FF, cells and area from one of the flow's timing reports."""
    figures = {}
    if text is None:
        return figures
    # Timer warnings may stand between a heading and its figures.
    blocks = dict(re.findall(r"SLACK AT (SS|FF)\n(?:\[WARNING[^\n]*\n)*(setup WNS [-\d.]+ TNS [-\d.]+\nhold  WNS [-\d.]+)", text))
    for corner, block in blocks.items():
        setup, hold = re.findall(r"WNS ([-\d.]+)", block)
        figures[f"setup_{corner}"] = float(setup)
        figures[f"hold_{corner}"] = float(hold)
    placed = re.search(r"SETUP AT SS\nworst slack max ([-\d.]+)", text)
    if placed:
        figures["setup_SS"] = float(placed.group(1))
    cells = re.search(r"^cells total (\d+)", text, re.M)
    if cells:
        figures["cells"] = int(cells.group(1))
    area = re.search(r"^Design area ([\d.]+) um\^2 (\d+)% utilization", text, re.M)
    if area:
        figures["area"] = float(area.group(1))
        figures["utilization"] = int(area.group(2))
    sram = re.search(r"hold buffers on SRAM inputs: (\d+)", text)
    if sram:
        figures["sram_hold_buffers"] = int(sram.group(1))
    return figures


def hold_buffers(text):
    if text is None:
        return None
    found = re.findall(r"RSZ-0032\] Inserted (\d+) hold buffers", text)
    return sum(int(count) for count in found)


def global_route(text):
    figures = {}
    if text is None:
        return figures
    # The last count after the repairs' incremental routes is the one detailed routing starts from.
    overflow = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", text)
    if overflow:
        figures["overflow_edges"], figures["overflow_tracks"] = (int(value) for value in overflow[-1])
    elif "GRT-0018" in text:
        figures["overflow_edges"] = figures["overflow_tracks"] = 0
    length = re.findall(r"GRT-0018\] Total wirelength: ([\d.]+) um", text)
    if length:
        figures["wire_length"] = float(length[-1])
    repair = text.split("repair_timing", 1)
    if len(repair) == 2:
        rows = re.findall(r"^\s+(\w+) \|[^\n]*\|\s+([-\d.]+) \|\s+([-\d.]+) \|\s+(\d+) \|", repair[1], re.M)
        setup_rows = [row for row in rows if row[0] in ("0", "final")]
        if setup_rows:
            figures["grt_setup_before"] = float(setup_rows[0][1])
            finals = [row for row in setup_rows if row[0] == "final"]
            if finals:
                figures["grt_setup_after"] = float(finals[0][1])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    build = args.build

    placed = report_figures(read(os.path.join(build, "bsc/place/timing.rpt")))
    tree = report_figures(read(os.path.join(build, "bsc/cts/timing.rpt")))
    routed = report_figures(read(os.path.join(build, "bsc/route/timing.rpt")))
    cts_log = read(os.path.join(build, LOG_DIR, "4_1_cts.log"))
    grt_log = read(os.path.join(build, LOG_DIR, "5_1_grt.log"))
    grt = global_route(grt_log)

    rows = [
        ("placed setup WNS at SS (ps)", placed.get("setup_SS")),
        ("placed cells", placed.get("cells")),
        ("tree setup WNS at SS (ps)", tree.get("setup_SS")),
        ("tree hold WNS at FF (ps)", tree.get("hold_FF")),
        ("hold buffers, tree stage", hold_buffers(cts_log)),
        ("global route overflow edges", grt.get("overflow_edges")),
        ("global route overflow tracks", grt.get("overflow_tracks")),
        ("global route wire length (um)", grt.get("wire_length")),
        ("global route setup WNS before repair (ps)", grt.get("grt_setup_before")),
        ("global route setup WNS after repair (ps)", grt.get("grt_setup_after")),
        ("hold buffers, global route stage", hold_buffers(grt_log)),
        ("routed setup WNS at SS (ps)", routed.get("setup_SS")),
        ("routed hold WNS at FF (ps)", routed.get("hold_FF")),
        ("routed cells", routed.get("cells")),
    ]
    missing = [name for name, value in rows[:11] if value is None]
    print(f"flow summary {args.label or build}")
    for name, value in rows:
        print(f"{name:44s} {'-' if value is None else value}")
    if missing:
        print("flow summary: not found: " + ", ".join(missing), file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
