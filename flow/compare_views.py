import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_tables  # noqa: E402

TABLE_GROUPS = {
    "sample_inputs": "sample_inputs",
    "sample_outputs": "sample_outputs",
    "report_inputs": "report_*",
    "report_outputs": "report_*",
    "beam_inputs": "beam_*",
    "beam_outputs": "beam_*",
    "control_inputs": "control_*",
    "control_outputs": "control_*",
    "reset_inputs": "reset_inputs",
    "scan_core_inputs": "scan_*",
    "scan_core_outputs": "scan_*",
    "scan_ctrl_inputs": "scan_*",
    "scan_ctrl_outputs": "scan_*",
}
GROUP_ORDER = ["sample_inputs", "sample_outputs", "report_*", "beam_*", "control_*", "reset_inputs", "scan_*"]
FIGURES = ["setup", "hold", "max", "min"]
CHECK_TYPES = {"setup": "setup_rising", "hold": "hold_rising"}
PASSES = {"view": "0 ps at every pin", "driver": "the driving cell's slew at each pin"}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", required=True, metavar="NAME:VIEW:FLAT",
                        help="corner name, its Liberty view and the figures of the flat session")
    parser.add_argument("--optimism", type=float, default=2.0,
                        help="ps by which a view may err to the unsafe side of flat timing")
    parser.add_argument("--pessimism", type=float, default=8.0,
                        help="ps by which a view may err to the safe side of flat timing")
    parser.add_argument("--layout", required=True, help="the run or layout that the figures come from")
    parser.add_argument("--out", help="copy of the report")
    return parser.parse_args()


class View:
    def __init__(self, path):
        lib = liberty_tables.library(path)
        units = (lib.attributes.get("time_unit"), lib.attributes.get("capacitive_load_unit"))
        if units[0] != "1ps" or units[1] is None or [unit.lower() for unit in units[1]] != ["1", "ff"]:
            raise ValueError(f"{path}: time unit {units[0]} and load unit {units[1]}, expected 1ps and 1 fF")
        self.templates = liberty_tables.templates(lib)
        cells = lib.find("cell")
        if len(cells) != 1:
            raise ValueError(f"{path}: expected one cell")
        self.pins = {}
        for pin in cells[0].find("pin"):
            self.pins[pin.name()] = pin
        for bus in cells[0].find("bus"):
            for pin in bus.find("pin"):
                self.pins[pin.name()] = pin

    def arcs(self, port):
        """(figure, clock, transition) -> table, for every check and clock-to-output table on a port."""
        found = {}
        pin = self.pins.get(port)
        if pin is None:
            return found
        for timing in pin.find("timing"):
            clock = timing.attributes.get("related_pin")
            kind = timing.attributes.get("timing_type")
            if kind in CHECK_TYPES.values():
                figure = "setup" if kind == "setup_rising" else "hold"
                names = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind == "rising_edge":
                # Early times stand in the groups with an sdf_cond, as the view's header says.
                figure = "min" if "sdf_cond" in timing.attributes else "max"
                names = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                continue
            for transition, name in names.items():
                for group in timing.find(name):
                    found[(figure, clock, transition)] = liberty_tables.Table(group, self.templates)
        return found

    def pin_capacitance(self, port, transition):
        attributes = self.pins[port].attributes
        return float(attributes.get(f"{transition}_capacitance", attributes.get("capacitance", 0.0)))

    def clock_tree(self, clock, slew):
        values = {}
        pin = self.pins.get(clock)
        if pin is None:
            return values
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for name in ("cell_rise", "cell_fall"):
                    for group in timing.find(name):
                        table = liberty_tables.Table(group, self.templates)
                        values[(kind.split("_")[0], name)] = table.lookup(input_net_transition=slew)
        return values


def read_flat(path):
    ports = collections.OrderedDict()
    loads = {}
    slews = collections.defaultdict(dict)
    figures = collections.defaultdict(dict)
    bounds = collections.defaultdict(dict)
    derates = {"early": 1.0, "late": 1.0}
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    if not lines or lines[0].split("\t")[:2] != ["kind", "pass"]:
        raise ValueError(f"{path}: not a table of flat figures")
    for line in lines[1:]:
        kind, run, group, port, figure, transition, clock, value = line.rstrip("\n").split("\t")
        if kind == "derate":
            derates[figure] = float(value)
        elif kind == "port":
            ports[port] = group
        elif kind == "load":
            ports[port] = group
            loads[port] = float(value)
        elif kind == "slew":
            rise, fall = value.split()
            slews[run][port] = {"rise": float(rise), "fall": float(fall)}
        elif figure == "bound":
            bounds[run][(port, transition)] = float(value)
        else:
            figures[run][(port, figure, clock, transition)] = float(value)
    return ports, loads, slews, figures, bounds, derates


def worst(figure, values):
    return min(values) if figure == "min" else max(values)


def pessimism(figure, value, reference):
    """How far the view errs to the safe side of flat timing; negative where it is optimistic."""
    return reference - value if figure == "min" else value - reference


def compare(name, view, flat_path, limits, lines, failures):
    ports, loads, slews, figures, bounds, derates = read_flat(flat_path)
    groups_with_arcs = set()
    for port, group in ports.items():
        if view.arcs(port):
            groups_with_arcs.add(TABLE_GROUPS[group])
    for group in GROUP_ORDER:
        if group not in groups_with_arcs:
            failures.append(f"{name}: no arcs in the view for group {group}")
    missing_ports = [port for port in ports if port not in view.pins]
    if missing_ports:
        failures.append(f"{name}: {len(missing_ports)} ports not in the view, first {missing_ports[0]}")

    for run, description in PASSES.items():
        if run not in figures:
            failures.append(f"{name}: no flat figures at {description}")
            continue
        pass_slews = slews[run]
        rows = collections.defaultdict(list)
        unmatched = collections.defaultdict(list)
        for port, group in ports.items():
            arcs = view.arcs(port)
            flat = {key[1:]: value for key, value in figures[run].items() if key[0] == port}
            for key in sorted(set(arcs) | set(flat)):
                figure, clock, transition = key
                if key not in arcs or key not in flat:
                    side = "flat timing" if key not in arcs else "the view"
                    unmatched[(TABLE_GROUPS[group], side)].append(f"{port} {figure} {transition} {clock}")
                    continue
                clock_slew = pass_slews[clock]["rise"]
                table = arcs[key]
                if figure in CHECK_TYPES:
                    point = {"related_pin_transition": clock_slew,
                             "constrained_pin_transition": pass_slews[port][transition]}
                    value = table.lookup(**point)
                else:
                    # The tables count the block's own net at the pin into the load, as the timer
                    # does at the top level, and get the top level's cell derate there.
                    load = loads[port] + view.pin_capacitance(port, transition)
                    point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
                    value = table.lookup(**point) * derates["late" if figure == "max" else "early"]
                rows[(TABLE_GROUPS[group], figure)].append(
                    (port, transition, value, flat[key], table.outside(**point)))
        for (group, side), entries in sorted(unmatched.items()):
            failures.append(f"{name} {run}: {group} has {len(entries)} figures in {side} alone, first {entries[0]}")

        lines.append("")
        lines.append(f"{name}, input transition {description}")
        lines.append(f"{'group':<15} {'figure':<6} {'bits':>4} {'view':>8} {'flat':>8} {'largest':>8}  at")
        for group in GROUP_ORDER:
            for figure in FIGURES:
                entries = rows.get((group, figure))
                if not entries:
                    continue
                bits = len({entry[0] for entry in entries})
                view_worst = worst(figure, [entry[2] for entry in entries])
                flat_worst = worst(figure, [entry[3] for entry in entries])
                port, transition, value, reference, outside = max(entries, key=lambda entry: abs(entry[2] - entry[3]))
                note = " (off the table)" if outside else ""
                lines.append(f"{group:<15} {figure:<6} {bits:>4} {view_worst:8.1f} {flat_worst:8.1f} "
                             f"{value - reference:+8.1f}  {port} {transition}{note}")
                margins = [(pessimism(figure, entry[2], entry[3]), entry) for entry in entries]
                low, low_entry = min(margins, key=lambda margin: margin[0])
                high, high_entry = max(margins, key=lambda margin: margin[0])
                if low < -limits["optimism"]:
                    failures.append(f"{name} {run}: {group} {figure} optimistic by {-low:.1f} ps at "
                                    f"{low_entry[0]} {low_entry[1]}, more than {limits['optimism']:g} ps")
                if high > limits["pessimism"]:
                    failures.append(f"{name} {run}: {group} {figure} pessimistic by {high:.1f} ps at "
                                    f"{high_entry[0]} {high_entry[1]}, more than {limits['pessimism']:g} ps")
        for (port, transition), value in sorted(bounds[run].items()):
            lines.append(f"{port} {transition}: the SDC's bound from pin to flop, delay and setup {value:.1f} ps, "
                         f"is not in the view")
        tree = []
        for clock in ("core_clk", "ctrl_clk"):
            values = view.clock_tree(clock, pass_slews[clock]["rise"])
            if ("min", "cell_rise") not in values or ("max", "cell_rise") not in values:
                failures.append(f"{name}: no clock tree arcs on {clock}")
                continue
            tree.append(f"{clock} {values[('min', 'cell_rise')]:.1f} to {values[('max', 'cell_rise')]:.1f} ps")
        lines.append("clock tree arcs of the view, rising edge, without derate: " + ", ".join(tree))


def main():
    arguments = parse_arguments()
    limits = {"optimism": arguments.optimism, "pessimism": arguments.pessimism}
    lines = [f"Made by flow/compare_views.py on {arguments.layout}. Differences are view minus flat, in ps.",
             f"A view may be optimistic by {arguments.optimism:g} ps and pessimistic by {arguments.pessimism:g} ps "
             "at most, where pessimistic is a larger setup or hold requirement, a larger latest or a smaller "
             "earliest clock-to-output."]
    failures = []
    for entry in arguments.corner:
        name, view_path, flat_path = entry.split(":")
        if not os.path.isfile(view_path):
            failures.append(f"{name}: no view {view_path}")
            continue
        if not os.path.isfile(flat_path):
            failures.append(f"{name}: no flat figures {flat_path}")
            continue
        try:
            view = View(view_path)
        except (ValueError, KeyError, IndexError) as error:
            failures.append(f"{name}: unreadable view: {error}")
            continue
        try:
            compare(name, view, flat_path, limits, lines, failures)
        except (ValueError, KeyError) as error:
            failures.append(f"{name}: unreadable flat figures {flat_path}: {error!r}")

    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append(f"timing views against flat timing: {len(arguments.corner)} corners, {len(failures)} failed")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
