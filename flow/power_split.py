#!/usr/bin/env python3

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict

MACRO = "fakeram_256x64"
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
TREE = re.compile(r"^(BUF|HB|INV|CKINV)")
FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(message):
    print(f"power_split: FAIL {message}")
    sys.exit(1)


def clock_drivers(def_path):
    """Instances whose output pin Y drives a net marked USE CLOCK."""
    drivers = set()
    in_nets = False
    pins = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                pins = []
            pins += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped)
            if "USE CLOCK" in stripped:
                for inst, pin in pins:
                    if pin == "Y":
                        drivers.add(inst.replace("\\", ""))
    if not drivers:
        fail(f"no clock net with a driver found in {def_path}")
    return drivers


def macro_clock_energy(lib_path):
    """Mean rise and fall energy of the SRAM's clock pin, in pJ a transition."""
    text = open(lib_path).read()
    start = text.find("pin(clk)")
    if start < 0:
        fail(f"no pin(clk) in {lib_path}")
    ends = [i for i in (text.find("pin(", start + 8), text.find("bus(", start + 8)) if i > 0]
    block = text[start:min(ends)] if ends else text[start:]
    values = [float(v) for kind in ("rise_power", "fall_power")
              for group in re.findall(kind + r'\([^)]*\)\s*\{[^}]*?values \("([^"]+)"\)', block)
              for v in group.split(",")]
    if not values:
        fail(f"no clock pin energy in {lib_path}")
    return sum(values) / len(values)


def activity(path):
    table = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                table[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not table:
        fail(f"no activity read from {path}")
    return table


def unit_of(instance):
    head = instance.split(".")[0]
    return head if head.startswith("u_") else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the sign-off run's output folder")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--units", action="store_true", help="add flops and clock gates by unit")
    parser.add_argument("--logic-max", type=float, help="largest logic power in mW")
    parser.add_argument("--used-spares", help="an ECO's net list: its spare cells count as function cells")
    parser.add_argument("--used-unit", default="top", help="the unit that the used spares serve")
    parser.add_argument("--out")
    args = parser.parse_args()

    used = set()
    if args.used_spares:
        with open(args.used_spares) as handle:
            for line in handle:
                fields = line.split()
                if fields and not fields[0].startswith("#") and fields[0].startswith("spare_"):
                    used.add(fields[0])
        if not used:
            fail(f"no spare cell in {args.used_spares}")
    seen_used = set()

    limits = tomllib.load(open(args.limits, "rb"))
    stated_mw = limits["power"]["macro_mw"][MACRO]
    report = json.load(open(f"{args.run}/report.json"))
    power_mw = find_figure(report, "power_mw")
    if power_mw is None:
        fail(f"no power_mw in {args.run}/report.json")

    tree = clock_drivers(args.def_path)
    acts = activity(f"{args.run}/activity/activity.tcl")
    energy_pj = macro_clock_energy(f"{args.run}/power/macro0.lib")

    parts = defaultdict(float)
    counts = defaultdict(int)
    by_unit = defaultdict(lambda: defaultdict(float))
    rows = 0
    with open(f"{args.run}/power/instances.tsv") as handle:
        header = handle.readline().split()
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("unexpected header in instances.tsv")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in instances.tsv: {line.strip()}")
            inst, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(v) * 1e3 for v in fields[2:])
            rows += 1
            if cell == MACRO:
                density = acts.get(f"{inst}.clk")
                if density is None:
                    fail(f"no activity for {inst}.clk")
                clock = density[0] * energy_pj * 1e-12 * 1e3
                parts["macro clock pin"] += clock
                parts["macro leakage"] += leakage
                parts["macro other"] += total - clock - leakage
                counts["macro clock pin"] += 1
                continue
            if inst in used:
                seen_used.add(inst)
            if inst.startswith("spare_") and inst not in used:
                key = "spare cells"
            elif GATE.match(cell):
                key = "clock gates"
            elif FLOP.match(cell):
                key = "flops"
            elif inst in tree and TREE.match(cell):
                key = "clock tree"
            else:
                key = "other logic"
            parts[key] += total
            if not FILL.match(cell):
                counts[key] += 1
            if key in ("flops", "clock gates"):
                unit = args.used_unit if inst in used else unit_of(inst)
                by_unit[unit][key] += total
                by_unit[unit][key + " n"] += 1
    if not rows:
        fail("instances.tsv holds no instance")
    if used - seen_used:
        fail(f"{len(used - seen_used)} used spares not in instances.tsv, first {sorted(used - seen_used)[0]}")

    macros = counts["macro clock pin"]
    parts["SRAM stated"] = macros * stated_mw
    logic = sum(parts[k] for k in ("flops", "clock gates", "clock tree", "other logic", "spare cells"))
    liberty = sum(parts[k] for k in ("macro clock pin", "macro leakage", "macro other"))
    total = logic + liberty + parts["SRAM stated"]
    if abs(total - power_mw) > 0.05:
        fail(f"parts add up to {total:.2f} mW, the run gives {power_mw:.2f} mW")

    label = f" ({args.label})" if args.label else ""
    lines = [f"Power split{label} of {args.run}, {rows} instances", "",
             f"| {'part':<34} | {'cells':>6} | {'mW':>7} |", f"|{'-' * 36}|{'-' * 8}|{'-' * 9}|"]
    def row(name, key=None, value=None, n=""):
        value = parts[key] if value is None else value
        lines.append(f"| {name:<34} | {str(n):>6} | {value:7.2f} |")
    row("flops and latches", "flops", n=counts["flops"])
    row("clock gates", "clock gates", n=counts["clock gates"])
    row("clock tree", "clock tree", n=counts["clock tree"])
    row("other logic", "other logic", n=counts["other logic"])
    row("spare cells, tie cells included" if not used else "unused spares, tie cells included",
        "spare cells", n=counts["spare cells"])
    row("logic (all but the SRAMs)", value=logic)
    row("SRAMs, Liberty: clock pin", "macro clock pin", n=macros)
    row("SRAMs, Liberty: leakage", "macro leakage")
    row("SRAMs, Liberty: other", "macro other")
    row(f"SRAMs, stated ({stated_mw} mW each)", "SRAM stated", n=macros)
    row("total (the run's power_mw)", value=total)
    if used:
        lines += ["", f"Used spares counted as function cells, under {args.used_unit}: {len(used)} "
                      f"({', '.join(sorted(used))})"]
    if args.units:
        lines += ["", f"| {'unit':<16} | {'flops':>6} | {'flop mW':>8} | {'gates':>6} | {'gate mW':>8} |",
                  f"|{'-' * 18}|{'-' * 8}|{'-' * 10}|{'-' * 8}|{'-' * 10}|"]
        for unit in sorted(by_unit, key=lambda u: -by_unit[u]["flops"]):
            u = by_unit[unit]
            lines.append(f"| {unit:<16} | {int(u['flops n']):>6} | {u['flops']:8.2f} | "
                         f"{int(u['clock gates n']):>6} | {u['clock gates']:8.2f} |")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        open(args.out, "w").write(text)
    if args.logic_max is not None and logic > args.logic_max:
        fail(f"logic {logic:.2f} mW is above {args.logic_max} mW")
    print(f"power_split: PASS logic {logic:.2f} mW, total {total:.2f} mW")


def find_figure(node, name):
    if isinstance(node, dict):
        if name in node and isinstance(node[name], (int, float)):
            return node[name]
        for value in node.values():
            found = find_figure(value, name)
            if found is not None:
                return found
    elif isinstance(node, list):
        for value in node:
            found = find_figure(value, name)
            if found is not None:
                return found
    return None


if __name__ == "__main__":
    main()
