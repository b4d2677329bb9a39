#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

CHAINS = 8
CTRL_CHAIN = 7


def read_chains(path):
    chains = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: expected 'chain position inverts clock instance'")
            chain, position, inverts = (int(field) for field in fields[:3])
            chains.setdefault(chain, []).append((position, inverts, fields[3], fields[4]))

    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for chain, flops in chains.items():
        if [flop[0] for flop in flops] != list(range(len(flops))):
            sys.exit(f"{path}: chain {chain} has gaps or repeats in its positions")
        clock = "ctrl_clk" if chain == CTRL_CHAIN else "core_clk"
        strays = [flop[3] for flop in flops if flop[2] != clock]
        if strays:
            sys.exit(f"{path}: chain {chain} holds flops off {clock}, such as {strays[0]}")
    return chains


def read_ports(path, top):
    text = open(path).read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"{path}: no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([\w\s,]+);",
                             body, re.M):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        for name in match.group(5).split(","):
            ports.append((match.group(1), width, name.strip()))
    if not ports:
        sys.exit(f"{path}: no ports in module {top}")
    return ports


# The kit ships models of the regular flavour only. The others have the same function, and the
# guards around the shared primitives keep them from being declared twice.
def flavour_models(models, folder):
    written = []
    for model in models:
        text = open(model).read()
        written.append(os.path.abspath(model))
        for suffix in ("L", "SL"):
            name = os.path.basename(model)
            copy = os.path.join(folder, name.replace("RVT", suffix + "VT") if "RVT" in name else suffix + "_" + name)
            renamed = re.sub(r"\b(module\s+\w+_ASAP7_75t_)R\b", r"\g<1>" + suffix, text)
            with open(copy, "w") as out:
                out.write(renamed)
            written.append(os.path.abspath(copy))
    return written


def testbench(chains, ports):
    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    parities = [sum(flop[1] for flop in chains[chain]) % 2 for chain in range(CHAINS)]
    cycles = max(lengths) + 64
    held = {"scan_en": 1, "core_rst_n": 1, "ctrl_rst_n": 1}

    lines = ["`timescale 1ns/1ps", "", "module scan_flush_tb;", ""]
    lines.append(f"  localparam int CHAINS = {CHAINS};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};")
    lines.append("  localparam bit PARITY [CHAINS] = '{" + ", ".join(map(str, parities)) + "};")
    lines.append("")
    lines.append("  // PORTS")
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire  {vector}{name};")
        elif name in ("core_clk", "ctrl_clk"):
            lines.append(f"  logic {name} = 1'b0;")
        else:
            lines.append(f"  logic {vector}{name} = {width}'d{held.get(name, 0)};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines.append("  bsc dut (\n" + connections + "\n  );")
    lines += [
        "",
        "  // CLOCKS",
        "  // Both clock ports run at 100 MHz in phase while shifting.",
        "  always #5 begin",
        "    core_clk = ~core_clk;",
        "    ctrl_clk = ~ctrl_clk;",
        "  end",
        "",
        "  // SHIFT",
        "  logic [CHAINS-1:0] pattern [CYCLES];",
        "  logic [31:0] state = 32'h1d87_2b41;",
        "  int errors = 0;",
        "",
        "  initial begin",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        state = state ^ (state << 13);",
        "        state = state ^ (state >> 17);",
        "        state = state ^ (state << 5);",
        "        pattern[cycle][chain] = state[0];",
        "      end",
        "    end",
        "",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge core_clk) scan_in = pattern[cycle];",
        "      @(posedge core_clk) #1;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain] - 1 &&",
        "            scan_out[chain] !== (pattern[cycle - LENGTH[chain] + 1][chain] ^ PARITY[chain])) begin",
        "          errors++;",
        "          if (errors <= 10)",
        "            $display(\"chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle, scan_out[chain],",
        "                     pattern[cycle - LENGTH[chain] + 1][chain] ^ PARITY[chain]);",
        "        end",
        "      end",
        "    end",
        "",
        "    if (errors == 0) $display(\"SCAN FLUSH PASS: %0d chains, %0d cycles\", CHAINS, CYCLES);",
        "    else $error(\"SCAN FLUSH FAIL: %0d mismatches\", errors);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    platform = "build/platform/asap7_m7/verilog"
    parser = argparse.ArgumentParser(description="Write a testbench that shifts a pattern through every scan chain.")
    parser.add_argument("--chains", default="build/bsc/place/scan_chains.txt")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", default="build/bsc/scan")
    parser.add_argument("--models", nargs="*",
                        default=sorted(glob.glob(os.path.join(platform, "stdcell/asap7sc7p5t_*_RVT_TT_*.v")))
                        + [os.path.join(platform, "stdcell/empty.v")])
    parser.add_argument("--macros", nargs="*", default=[os.path.join(platform, "fakeram_256x64.v")])
    args = parser.parse_args()

    chains = read_chains(args.chains)
    ports = read_ports(args.netlist, "bsc")
    names = {name for _, _, name in ports}
    missing = {"scan_en", "scan_in", "scan_out", "core_clk", "ctrl_clk"} - names
    if missing:
        sys.exit(f"{args.netlist}: no port {sorted(missing)}")

    os.makedirs(os.path.join(args.out, "cells"), exist_ok=True)
    bench = os.path.join(args.out, "scan_flush_tb.sv")
    with open(bench, "w") as out:
        out.write(testbench(chains, ports))

    files = flavour_models(args.models, os.path.join(args.out, "cells"))
    files += [os.path.abspath(macro) for macro in args.macros]
    files += [os.path.abspath(args.netlist), os.path.abspath(bench)]
    with open(os.path.join(args.out, "scan_flush.f"), "w") as out:
        out.write("\n".join(files) + "\n")

    flops = sum(len(flops) for flops in chains.values())
    print(f"scan_flush: {flops} flops in {CHAINS} chains; top scan_flush_tb, files in {args.out}/scan_flush.f")


if __name__ == "__main__":
    main()
