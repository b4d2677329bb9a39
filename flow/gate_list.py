#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")


def fail(message):
    print(f"gate_list: FAIL {message}")
    sys.exit(1)


def read_def(path):
    masters = {}
    pins_of_net = {}
    net_of_pin = {}
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                masters[fields[1].replace("\\", "")] = fields[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    pins_of_net[name] = []
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                    inst = inst.replace("\\", "")
                    pins_of_net[name].append((inst, pin))
                    net_of_pin[(inst, pin)] = name
    if not masters or not pins_of_net:
        fail(f"no components or nets read from {path}")
    return masters, pins_of_net, net_of_pin


def read_activity(path):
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


def sinks(gate, masters, pins_of_net, net_of_pin):
    flops, macros = 0, 0
    net = net_of_pin.get((gate, "GCLK"))
    if net is None:
        return None, None
    queue, seen = [net], {net}
    while queue:
        for inst, pin in pins_of_net[queue.pop()]:
            master = masters.get(inst, "")
            if inst == gate or inst == "PIN":
                continue
            if FLOP.match(master) and pin == "CLK":
                flops += 1
            elif master.startswith("fakeram") and pin == "clk":
                macros += 1
            elif BUFFER.match(master) and pin == "A":
                out = net_of_pin.get((inst, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    queue.append(out)
    return flops, macros


def main():
    parser = argparse.ArgumentParser(description="List the clock gates of a layout with their enable duty "
                                     "and clock toggle rate on sign-off's workload activity.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the sign-off run")
    parser.add_argument("--tolerance", type=float, default=0.005, help="largest difference of rate and duty")
    parser.add_argument("--out")
    args = parser.parse_args()

    masters, pins_of_net, net_of_pin = read_def(args.def_path)
    activity = read_activity(args.activity)
    gates = sorted(inst for inst, master in masters.items() if master.startswith("ICG"))
    if not gates:
        fail(f"no clock gate in {args.def_path}")

    rows, problems = [], []
    totals = defaultdict(int)
    for gate in gates:
        flops, macros = sinks(gate, masters, pins_of_net, net_of_pin)
        values = [activity.get(f"{gate}.{pin}") for pin in ("CLK", "ENA", "GCLK")]
        if flops is None or None in values:
            problems.append(f"{gate}: no {'gated net' if flops is None else 'activity'}")
            continue
        clock, enable, gated = values
        if clock[0] <= 0:
            problems.append(f"{gate}: its clock pin never toggles")
            continue
        duty = enable[1]
        rate = gated[0] / clock[0]
        kind = "macro" if macros else "register"
        verdict = "ok"
        if abs(rate - duty) > args.tolerance:
            verdict = "rate differs from duty"
        elif kind == "register" and flops < 8:
            verdict = "fewer than 8 flops"
        elif kind == "register" and duty >= 0.5:
            verdict = "enable high half the time or more"
        elif flops + macros == 0:
            verdict = "gates nothing"
        if verdict != "ok":
            problems.append(f"{gate}: {verdict} (duty {duty:.4f}, rate {rate:.4f})")
        unit = gate.split(".")[0] if gate.startswith("u_") else "top"
        rows.append((unit, gate, kind, flops, macros, duty, rate, verdict))
        totals[kind] += 1
        totals[f"{kind} flops"] += flops

    lines = [f"| {'unit':<10} | {'gate':<48} | {'kind':<8} | {'flops':>5} | {'macros':>6} | "
             f"{'enable duty':>11} | {'clock rate':>10} | verdict |",
             f"|{'-' * 12}|{'-' * 50}|{'-' * 10}|{'-' * 7}|{'-' * 8}|{'-' * 13}|{'-' * 12}|---------|"]
    for unit, gate, kind, flops, macros, duty, rate, verdict in sorted(rows):
        name = gate.removesuffix(".u_icg")
        lines.append(f"| {unit:<10} | {name:<48} | {kind:<8} | {flops:>5} | {macros:>6} | "
                     f"{duty:11.4f} | {rate:10.4f} | {verdict} |")
    lines.append("")
    lines.append(f"{totals['register']} register gates over {totals['register flops']} flops, "
                 f"{totals['macro']} macro gates, {len(gates)} gates in all")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        open(args.out, "w").write(text)
    if problems:
        for problem in problems:
            print(f"gate_list: {problem}")
        fail(f"{len(problems)} of {len(gates)} gates")
    print(f"gate_list: PASS {len(gates)} gates")


if __name__ == "__main__":
    main()
