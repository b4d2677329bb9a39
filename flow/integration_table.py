import argparse
import collections
import os
import sys

CLOCKS = ["core_clk", "ctrl_clk"]
INPUT_GROUPS = ["sample_inputs", "report_inputs", "beam_inputs", "control_inputs", "reset_inputs",
                "scan_core_inputs", "scan_ctrl_inputs"]
OUTPUT_GROUPS = ["sample_outputs", "report_outputs", "beam_outputs", "control_outputs",
                 "scan_core_outputs", "scan_ctrl_outputs"]


class Missing(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", required=True, metavar="NAME:FIGURES",
                        help="corner name and the figures of its session")
    parser.add_argument("--layout", required=True, help="the run and layout that the figures come from")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    return parser.parse_args()


class Corner:
    def __init__(self, path):
        self.scalars = {}
        self.ports = collections.defaultdict(lambda: collections.defaultdict(dict))
        self.drivers = collections.defaultdict(set)
        with open(path) as handle:
            lines = [line for line in handle if not line.startswith("#")]
        if not lines or lines[0].rstrip("\n") != "figure\tsubject\tvalue":
            raise Missing(f"{path} is not a table of integration figures")
        for line in lines[1:]:
            figure, subject, value = line.rstrip("\n").split("\t")
            if ":" in subject:
                group, port = subject.split(":", 1)
                if figure == "driver":
                    self.drivers[group].add(value)
                else:
                    self.ports[group][figure][port] = float(value)
            else:
                self.scalars[(figure, subject)] = float(value)
        self.path = path

    def scalar(self, figure, subject):
        if (figure, subject) not in self.scalars:
            raise Missing(f"{self.path}: no {figure} for {subject}")
        return self.scalars[(figure, subject)]

    def per_port(self, group, figure):
        values = self.ports.get(group, {}).get(figure)
        if not values:
            raise Missing(f"{self.path}: no {figure} for any port of {group}")
        return values

    def spread(self, figure, subject):
        return (f"{self.scalar(figure + '-least', subject):.1f} / {self.scalar(figure + '-mean', subject):.1f} / "
                f"{self.scalar(figure + '-most', subject):.1f}")


def same_count(corners, figure, subject):
    counts = {corner.scalar(figure, subject) for corner in corners.values()}
    if len(counts) != 1:
        raise Missing(f"{figure} of {subject} differs between corners: {sorted(counts)}")
    return int(counts.pop())


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    arguments = parse_arguments()
    corners = collections.OrderedDict()
    try:
        for entry in arguments.corner:
            name, path = entry.split(":", 1)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise Missing(f"{name}: no figures in {path}")
            corners[name] = Corner(path)
        names = list(corners)

        clock_rows = []
        macros = same_count(corners, "macros", "all")
        macros_reached = 0
        for clock in CLOCKS:
            registers = same_count(corners, "insertion-count", clock)
            if registers == 0:
                raise Missing(f"{clock} reaches no register")
            clock_rows.append([f"{clock} to {registers:,} registers"]
                              + [corners[name].spread("insertion", clock) for name in names])
            reached = same_count(corners, "macro-count", clock)
            macros_reached += reached
            if reached:
                clock_rows.append([f"{clock} to {reached} SRAM clock pins"]
                                  + [corners[name].spread("macro", clock) for name in names])
            clock_rows.append([f"{clock}, largest transition at a register clock pin"]
                              + [f"{corners[name].scalar('clock-slew', clock):.1f}" for name in names])
            port_registers = same_count(corners, "port-count", clock)
            clock_rows.append([f"{clock}, spread over {port_registers} port registers"]
                              + [f"{corners[name].scalar('port-spread', clock):.1f}" for name in names])
        if macros_reached != macros:
            raise Missing(f"the clocks reach {macros_reached} of the {macros} SRAM clock pins")

        input_rows = []
        unconnected = collections.Counter()
        for group in INPUT_GROUPS:
            ports = corners[names[0]].per_port(group, "capacitance")
            row = [group, len(ports)]
            for name in names:
                values = [value for value in corners[name].per_port(group, "capacitance").values() if value > 0]
                if not values:
                    raise Missing(f"{name}: no port of {group} drives anything inside the block")
                row.append(f"{min(values):.2f} to {max(values):.2f}")
            input_rows.append(row)
            for port, value in ports.items():
                if value == 0:
                    unconnected[port.split("[")[0]] += 1

        output_rows = []
        loads = set()
        for group in OUTPUT_GROUPS:
            drivers = set()
            for name in names:
                if not corners[name].drivers.get(group):
                    raise Missing(f"{name}: no driving cell for {group}")
                drivers |= corners[name].drivers[group]
                loads |= set(corners[name].per_port(group, "load").values())
            inside = corners[names[0]].per_port(group, "inside").values()
            row = [group, ", ".join(sorted(drivers)), f"{min(inside):.2f} to {max(inside):.2f}"]
            for name in names:
                row.append(f"{max(corners[name].per_port(group, 'transition').values()):.1f}")
            output_rows.append(row)
        if len(loads) != 1:
            raise Missing(f"the outputs carry different loads: {sorted(loads)}")
        load = loads.pop()
    except (Missing, ValueError, OSError) as error:
        print(f"FAIL integration figures: {error}")
        return 1

    corner_list = ", ".join(names[:-1]) + " and " + names[-1] if len(names) > 1 else names[0]
    lines = [f".. Made by flow/integration_table.py from the sessions of flow/integration_figures.tcl.", ""]
    lines.append(f"The figures below come from {arguments.layout}, timed flat at the {corner_list} corners "
                 "with the functional constraints and propagated clocks. Each clock edge starts at its pin "
                 "with a transition of 0 ps. Insertion delays are given as least, mean and most, in ps. The "
                 "least is the earliest arrival at any clock pin and the most the latest, and the mean is "
                 "taken midway between early and late at each pin. The spread is that of the midway "
                 "arrivals at the registers that capture from a data input or launch to an output, with "
                 "``scan_en`` left out because it reaches every flop.")
    lines.append("")
    lines.extend(table(["clock"] + names, clock_rows))
    lines.append("")
    lines.append("The capacitance of an input is that of its net inside the block, the wire from the SPEF and "
                 "the pins that it drives, which is also the pin capacitance of the Liberty views.")
    if unconnected:
        listed = ", ".join(f"``{stem}`` ({count} bits)" if count > 1 else f"``{stem}``"
                           for stem, count in sorted(unconnected.items()))
        lines[-1] += f" The ranges leave out the inputs that drive nothing inside the block: {listed}."
    lines.append("")
    lines.extend(table(["inputs", "ports"] + [f"{name} (fF)" for name in names], input_rows))
    lines.append("")
    lines.append(f"Every output is driven by a cell of the kind named below, through the net inside the "
                 f"block. The transition is the largest at the pin under the constraints' load of {load:g} fF.")
    lines.append("")
    lines.extend(table(["outputs", "driving cell", "net inside (fF)"] + [f"{name} (ps)" for name in names],
                       output_rows))
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
