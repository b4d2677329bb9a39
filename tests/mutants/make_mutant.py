#!/usr/bin/env python3

import argparse
import json
import pathlib
import sys

# Signals of the flattened bsc_env that the mutant of bank 7 changes during a reset: the
# pending flag itself, the unused valid flag behind it, and the stale read data that it
# leaves until the next read of that bank.
BANK7_DATA = [
    "u_bsc.u_est_mem.g_bank[7].u_sram.rd_pending",
    "u_bsc.u_est_mem.g_bank[7].u_sram.rvalid",
    "u_bsc.u_est_mem.bank_rvalid_unused",
    "u_bsc.u_est_mem.g_bank[7].u_sram.rdata",
    "u_bsc.u_est_mem.bank_rdata",
    "u_bsc.u_est_mem.rd_data",
    "u_bsc.u_est_mem.win_rdata",
    "u_bsc.u_est_mem.xf_wr_data",
    "u_bsc.u_est_mem.in_wr_data",
    "u_bsc.rd_data",
    "u_bsc.est_win_rdata",
    "u_bsc.xf_wr_data",
    "u_bsc.in_wr_data",
    "u_bsc.u_regs.est_win_rdata",
    "u_bsc.u_ingest.rd_data",
    "u_bsc.u_ingest.in_wr_data",
    "u_bsc.u_detect.rd_data",
    "u_bsc.u_detect.square",
    "u_bsc.u_detect.square16.value",
    "u_bsc.u_detect.power",
    "u_bsc.u_xform.rd_data",
    "u_bsc.u_xform.xf_wr_data",
]
for engine in range(2):
    path = f"u_bsc.u_xform.g_engine[{engine}]"
    BANK7_DATA += [f"{path}.{name}" for name in
                   ("in_a", "in_b", "out_x0", "out_x1", "held_x0", "held_x1")]
    BANK7_DATA += [f"{path}.u_butterfly.{name}" for name in
                   ("a", "b", "x0", "x1", "a_re_0", "a_im_0", "b_re", "b_im",
                    "prod_rr", "prod_ii", "prod_ri", "prod_ir", "a_re_1", "a_im_1",
                    "p_re", "p_im", "a_re_2", "a_im_2", "a_re_half", "a_im_half")]

# Each edit names a file, the 1-based line that must read exactly as given, and the lines
# that replace it. The survivors are numbered as in the sign-off report. The proof pairs
# every signal of the two copies by name, but those listed as unpaired, inducts over
# "depth" cycles, and assumes the assertions of the define "assume", once they are proved.
MUTANTS = {
    "1": {
        "note": "u_regs.rst stuck at 0 in the logic of u_regs.push_valid (survivor 1)",
        "edits": [
            ("rtl/bsc_regs.sv", 302,
             "      push_valid      <= 1'b0;",
             ["      push_valid      <= reg_write && !in_cfg && (access_addr[3:0] == 4'd12);"]),
        ],
        "unpaired": ["u_bsc.u_regs.push_valid", "u_bsc.push_valid", "u_bsc.u_sched.push_valid"],
        "assume": "",
        "depth": 8,
    },
    "5": {
        "note": "u_ctrl_axi.state[1] stuck at 0 in the S_WAIT compare of u_ctrl_axi.kept_addr (survivor 5)",
        "edits": [
            ("rtl/bsc_ctrl_axi.sv", 215,
             "        S_RRESP: begin",
             ["        S_RRESP: begin",
              "          if ((core_ack || !core_ready) && !access_we && core_ack && !core_err && in_window) begin",
              "            kept_addr <= access_addr[15:3];",
              "          end"]),
        ],
        "unpaired": [],
        "assume": "ACK_INVARIANT",
        "depth": 8,
    },
    "107": {
        "note": "rd_pending of u_est_mem.g_bank[7].u_sram resets to 1 (survivor 107)",
        "edits": [
            ("rtl/bsc_sram_256x64.sv", 2,
             "module bsc_sram_256x64 (",
             ["module bsc_sram_256x64 #(",
              "  parameter logic RD_PENDING_RESET = 1'b0",
              ") ("]),
            ("rtl/bsc_sram_256x64.sv", 51,
             "      rd_pending <= 1'b0;",
             ["      rd_pending <= RD_PENDING_RESET;"]),
            ("rtl/bsc_est_mem.sv", 165,
             "    bsc_sram_256x64 u_sram (",
             ["    bsc_sram_256x64 #(",
              "      .RD_PENDING_RESET (b == 7)",
              "    ) u_sram ("]),
        ],
        "unpaired": BANK7_DATA,
        "assume": "",
        "depth": 12,
    },
    # Bad inputs. The first changes what a port shows during the control reset, and the
    # bounded search must find it. The second is mutant 5 without the assertion that its
    # induction rests on, which must leave kept_addr unproven.
    "bad": {
        "note": "u_ctrl_axi.irq resets to 1",
        "edits": [
            ("rtl/bsc_ctrl_axi.sv", 112,
             "      irq         <= 1'b0;",
             ["      irq         <= 1'b1;"]),
        ],
        "unpaired": [],
        "assume": "",
        "depth": 8,
    },
}
MUTANTS["5-unassumed"] = dict(MUTANTS["5"], assume="",
                              note="mutant 5 with no assertion assumed")


def main():
    parser = argparse.ArgumentParser(
        description="Copy the RTL with one mutant of the sign-off draw applied, and write the "
                    "settings of its proof beside it.")
    parser.add_argument("--root", required=True, help="checkout holding design.json and rtl/")
    parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
    parser.add_argument("--out", required=True, help="folder for the mutated copy and files.txt")
    args = parser.parse_args()

    root = pathlib.Path(args.root).resolve()
    out = pathlib.Path(args.out).resolve()
    mutant = MUTANTS[args.mutant]
    files = json.loads((root / "design.json").read_text())["files"]

    edits = {}
    for path, line, old, new in mutant["edits"]:
        if path not in files:
            sys.exit(f"make_mutant: {path} is not a design file")
        edits.setdefault(path, []).append((line, old, new))

    out.mkdir(parents=True, exist_ok=True)
    listed = []
    for path in files:
        lines = (root / path).read_text().split("\n")

        # Bottom edits first, so that the line numbers above them still hold.
        for line, old, new in sorted(edits.get(path, []), reverse=True):
            if line > len(lines) or lines[line - 1] != old:
                found = lines[line - 1] if line <= len(lines) else "(past the end)"
                sys.exit(f"make_mutant: {path}:{line} reads {found!r}, not {old!r}; "
                         f"the RTL has moved and mutant {args.mutant} must be placed again")
            lines[line - 1:line] = new

        target = out / pathlib.Path(path).name
        text = "\n".join(lines)
        if path in edits:
            text = (f"// Made by tests/mutants/make_mutant.py from {path}: "
                    f"mutant {args.mutant}, {mutant['note']}.\n" + text)
        target.write_text(text)
        listed.append(str(target))

    # SETTINGS OF THE PROOF
    made = f"# Made by tests/mutants/make_mutant.py for mutant {args.mutant}.\n"
    (out / "files.txt").write_text(made + "".join(f"{name}\n" for name in listed))
    (out / "original.txt").write_text(made + "".join(f"{root / path}\n" for path in files))
    (out / "unpaired.txt").write_text(made + "".join(f"{name}\n" for name in mutant["unpaired"]))
    (out / "settings.sh").write_text(made + f"assume='{mutant['assume']}'\ndepth={mutant['depth']}\n")
    print(f"make_mutant: mutant {args.mutant} ({mutant['note']}) in {out}")


if __name__ == "__main__":
    main()
