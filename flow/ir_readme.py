#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys
import textwrap
import tomllib


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    merged = load_config(config["include"]) if "include" in config else {}
    for key, value in config.items():
        if isinstance(value, dict) and isinstance(merged.get(key), dict):
            merged[key] = {**merged[key], **value}
        else:
            merged[key] = value
    return merged


def count_macros(def_path, master):
    count = 0
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-") and f" {master} " in line:
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not os.path.exists(args.report):
        sys.exit(f"ir_readme: no sign-off report {args.report}")
    with open(args.report) as handle:
        report = json.load(handle)
    config = load_config(args.config)

    # SAME LAYOUT
    # The report must have read the very GDS or DEF that is handed off.
    matched = []
    for key in ("gds", "def"):
        path = config.get("files", {}).get(key)
        if path is None or path not in report.get("inputs", {}):
            continue
        copy = os.path.join(args.handoff, os.path.basename(path))
        if report["inputs"][path] != sha256(copy):
            sys.exit(f"ir_readme: the sign-off run read another {path} than the one handed off")
        matched.append(path)
    if not matched:
        sys.exit(f"ir_readme: {args.report} names neither the final GDS nor the final DEF")

    ir_check = report.get("checks", {}).get("ir")
    if ir_check is None:
        sys.exit(f"ir_readme: {args.report} has no ir check")

    # TEXT
    power = config.get("power", {})
    limit = config.get("limits", {}).get("ir_drop_pct")
    macros = [(name, milliwatts, count_macros(os.path.join(args.handoff, "bsc.def"), name))
              for name, milliwatts in power.get("macro_mw", {}).items()]
    run = os.path.relpath(os.path.dirname(args.report))
    paragraphs = [
        "Static IR drop of bsc",
        f"This folder is the IR report of the sign-off run in {run} (signoff {report.get('version')}, "
        f"verdict {report.get('verdict')}, ir check {ir_check.get('status')}). That run read the same "
        f"{' and '.join(matched)} as this hand-off.",
        f"The drop is computed at the {power.get('corner', 'TT')} corner on the bench run "
        f"{power.get('workload')}. "
        + " ".join(f"Each of the {count} {name} macros is taken at full activity, with {milliwatts} mW "
                   "added to the power of the cells." for name, milliwatts, count in macros)
        + (f" The limit is {limit}% of the supply on each rail." if limit is not None else ""),
        "Result: " + "; ".join(f"{item['name']} {item['text']}" for item in ir_check.get("items", [])),
    ]
    text = "\n\n".join(textwrap.fill(paragraph, 90) for paragraph in paragraphs) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
