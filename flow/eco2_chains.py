#!/usr/bin/env python3

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
import eco_nets  # noqa: E402
from check_floorplan import InputError  # noqa: E402

HEADER = "# chain position inverts clock instance"


# Walk back from a net through buffers and inverters to the cell that drives it.
def source_of(netlist, net):
    for _ in range(256):
        source = netlist.driver(net)
        if not source or source[0] == "PIN" or not check_floorplan.THROUGH.match(netlist.master(source[0])):
            return source
        net = netlist.net_of.get((source[0], netlist.inputs(source[0])[0]))
        if not net:
            return None
    return None


def stitch(chains, lines, design, netlist):
    stitched = eco_nets.stitched_flops(lines)
    components = {eco_nets.plain(name): name for name in design["components"]}
    nets = {eco_nets.plain(name): name for name in design["nets"]}
    order = {chain: [[inverts, clock, name] for _, inverts, clock, name in flops] for chain, flops in chains.items()}
    spare_of_qn = {spare["qn"]: name for name, spare in stitched.items()}
    loads = {}
    for line in lines:
        if line["pin"] == "SI" or line["instance"] == "PIN":
            loads.setdefault(line["net"], []).append((line["instance"], line["pin"]))

    for name in stitched:
        if name not in components:
            raise InputError(f"spare flop {name} of the net list is not in the DEF")
        if not design["components"][components[name]]["master"].startswith("SDFH"):
            raise InputError(f"{name} is {design['components'][components[name]]['master']}, no scan flop")

    def position(instance):
        for chain, flops in order.items():
            for index, flop in enumerate(flops):
                if eco_nets.plain(flop[2]) == instance:
                    return chain, index
        return None

    inserted = []
    pending = sorted(stitched)
    while pending:
        name = next((name for name in pending if stitched[name]["si"] not in spare_of_qn
                     or position(spare_of_qn[stitched[name]["si"]])), None)
        if name is None:
            raise InputError(f"the spare flops {', '.join(pending)} feed each other's SI in a ring")
        pending.remove(name)
        if position(name):
            raise InputError(f"{name} is already on chain {position(name)[0]}")

        si = stitched[name]["si"]
        if si in spare_of_qn:
            before = spare_of_qn[si]
        else:
            if si not in nets:
                raise InputError(f"{name}/SI net {si} is not in the DEF")
            source = source_of(netlist, nets[si])
            if not source or source[0] == "PIN" or source[1] != "QN":
                found = " ".join(source) if source else "nothing"
                raise InputError(f"{name}/SI net {si} is driven from {found}, not from a flop's QN")
            before = eco_nets.plain(source[0])
        place = position(before)
        if not place:
            raise InputError(f"{before}, which drives {name}/SI, is on no chain")
        chain, index = place

        flops = order[chain]
        if index + 1 < len(flops):
            after = eco_nets.plain(flops[index + 1][2])
            wanted = (after, "SI")
        else:
            after = f"scan_out[{chain}]"
            wanted = ("PIN", after)
        found = loads.get(stitched[name]["qn"], [])
        chained = len(found) == 1 and found[0][0] in stitched and found[0][1] == "SI"
        if found != [wanted] and not chained:
            named = ", ".join(" ".join(load) for load in found) or "no SI"
            raise InputError(f"the net list stitches {name}/QN to {named}, "
                             f"but {after} follows {before} in chain {chain}")

        flops.insert(index + 1, [1, flops[index][1], components[name]])
        inserted.append((name, chain, index + 1, before, after))
    return order, inserted


def main():
    parser = argparse.ArgumentParser(description="Write a metal-only fix's scan chain file from its base's.")
    parser.add_argument("--chains", required=True, help="the base's chain file")
    parser.add_argument("--nets", required=True, help="the fix's net list")
    parser.add_argument("--def", dest="def_path", required=True, help="the fix's or the base's DEF")
    parser.add_argument("--lef", nargs="+", default=None, help="technology and cell LEFs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if not os.path.exists(args.chains):
            raise InputError(f"no chain file {args.chains}")
        chains = check_floorplan.read_chains(args.chains)
        if not chains:
            raise InputError(f"{args.chains}: no chains")
        lines = eco_nets.read_nets(args.nets)
        lef = check_floorplan.read_lefs(args.lef if args.lef is not None else check_floorplan.default_lefs())
        design = check_floorplan.read_def(args.def_path)
        order, inserted = stitch(chains, lines, design, check_floorplan.Netlist(design, lef))
    except (InputError, eco_nets.NetListError) as error:
        if os.path.exists(args.out):
            os.remove(args.out)
        print(f"eco2_chains: FAIL {error}")
        return 1

    for name, chain, index, before, after in inserted:
        print(f"eco2_chains: {name} into chain {chain} at position {index}, between {before} and {after}")
    with open(args.out, "w") as out:
        print(HEADER, file=out)
        for chain, flops in sorted(order.items()):
            for index, (inverts, clock, name) in enumerate(flops):
                print(f"{chain} {index} {inverts} {clock} {name}", file=out)
    lengths = "/".join(str(len(flops)) for _, flops in sorted(order.items()))
    print(f"eco2_chains: {len(inserted)} spare flops stitched, chains of {lengths} flops in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
