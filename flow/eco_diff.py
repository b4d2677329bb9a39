#!/usr/bin/env python3
"""Functional difference of two netlists and the patch that turns the first into the second.

Registers, ports and macro pins are paired by name. Every net of both netlists gets a signature
from bit-parallel random simulation of the registers, inputs and macro outputs, with scan_en at 0.
A register whose next state differs has changed. Its new cone is brought over from the second
netlist, and each of its nets that has the signature of a net of the first netlist, or its
complement, is taken from the first netlist instead of being rebuilt.
"""
import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

# LIBERTY

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bB][01]+|\d+)|(\S))")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.ff = None
        self.area = 0.0

    @property
    def sequential(self):
        return self.ff is not None


def parse_function(text):
    """Liberty function to a Python expression over pin names, with M as the all-ones mask."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*&+|^']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def or_expr():
        terms = [xor_expr()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor_expr())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def xor_expr():
        terms = [and_expr()]
        while peek() == "^":
            take()
            terms.append(and_expr())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def and_expr():
        terms = [unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def unary():
        if peek() == "!":
            take()
            return "(M ^ " + unary() + ")"
        value = primary()
        while peek() == "'":
            take()
            value = "(M ^ " + value + ")"
        return value

    def primary():
        token = take()
        if token == "(":
            value = or_expr()
            if take() != ")":
                raise ValueError("unbalanced function: " + text)
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        return "v['" + token + "']"

    expression = or_expr()
    if position != len(tokens):
        raise ValueError("unparsed function: " + text)
    return expression


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        bus = None
        depth = 0
        cell_depth = pin_depth = ff_depth = -1
        direction = None
        with open_text(path) as handle:
            for raw in handle:
                line = raw.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match and cell is None:
                    cell = Cell(match.group(1))
                    cell_depth = depth
                match_bus = re.match(r"bus\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if cell and match_bus:
                    bus = match_bus.group(1)
                match_pin = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if cell and match_pin and (bus or "[" in match_pin.group(1)):
                    match_pin = None
                if cell and match_bus:
                    match_pin = match_bus
                if cell and match_pin:
                    pin = match_pin.group(1)
                    pin_depth = depth
                    direction = None
                if cell and re.match(r"ff\s*\(", line):
                    names = re.match(r"ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", line)
                    cell.ff = {"vars": (names.group(1), names.group(2))}
                    ff_depth = depth
                if cell and ff_depth >= 0 and depth > ff_depth:
                    match_next = re.match(r"next_state\s*:\s*\"([^\"]*)\"", line)
                    if match_next:
                        cell.ff["next"] = match_next.group(1)
                    match_clock = re.match(r"clocked_on\s*:\s*\"([^\"]*)\"", line)
                    if match_clock:
                        cell.ff["clock"] = match_clock.group(1)
                if cell and pin and depth > pin_depth:
                    match_dir = re.match(r"direction\s*:\s*\"?(\w+)\"?", line)
                    if match_dir:
                        direction = match_dir.group(1)
                        if direction == "input":
                            cell.inputs.append(pin)
                        elif direction == "output":
                            cell.outputs.setdefault(pin, None)
                    match_fn = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                    if match_fn and direction == "output":
                        cell.outputs[pin] = match_fn.group(1)
                match_area = re.match(r"area\s*:\s*([0-9.eE+-]+)", line)
                if cell and match_area and depth == cell_depth + 1:
                    cell.area = float(match_area.group(1))
                depth += line.count("{") - line.count("}")
                if pin and depth <= pin_depth:
                    pin = None
                    bus = None
                if ff_depth >= 0 and depth <= ff_depth:
                    ff_depth = -1
                if cell and depth <= cell_depth:
                    cells.setdefault(cell.name, cell)
                    cell = None
                    bus = None
    for cell in cells.values():
        cell.code = {}
        for pin, function in cell.outputs.items():
            if function:
                cell.code[pin] = compile(parse_function(function), cell.name + "/" + pin, "eval")
        if cell.ff:
            cell.ff["code"] = compile(parse_function(cell.ff["next"]), cell.name + "/next", "eval")
    return cells


# NETLIST

class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = []
        for escaped, plain, const, punct in TOKEN.findall(text):
            tokens.append(escaped or plain or const or punct)
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements:
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                continue
            if head in ("endmodule",):
                continue
            if head in ("input", "output", "wire", "inout"):
                self.declare(statement)
            elif head == "assign":
                equal = statement.index("=")
                self.assigns.append((self.bits(statement[1:equal]), self.bits(statement[equal + 1:])))
            else:
                self.instance(statement)

    def declare(self, statement):
        words = statement[1:]
        width = None
        if words and words[0] == "[":
            close = words.index("]")
            high, low = int(words[1]), int(words[3])
            width = (high, low)
            words = words[close + 1:]
        names = [word for word in words if word != ","]
        for name in names:
            name = name.lstrip("\\")
            if width:
                self.ranges[name] = width
            if statement[0] == "input":
                self.inputs.extend(self.expand(name))
            elif statement[0] == "output":
                self.outputs.extend(self.expand(name))

    def expand(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def bits(self, tokens):
        """Bits of a connection, most significant first."""
        result = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if re.match(r"\d+'[bB][01]+", token):
                for digit in token.split("'")[1][1:]:
                    result.append("1'b" + digit)
                position += 1
                continue
            name = token.lstrip("\\")
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                index = tokens[position + 2]
                result.append(f"{name}[{index}]")
                position += 4
                continue
            if re.match(r".*\[\d+\]$", token) and not token.startswith("\\"):
                result.append(name)
            else:
                result.extend(self.expand(name))
            position += 1
        return result

    def instance(self, statement):
        cell = statement[0]
        name = statement[1].lstrip("\\")
        pins = {}
        position = 2
        while position < len(statement):
            if statement[position] == "." and position + 1 < len(statement):
                pin = statement[position + 1]
                depth = 0
                start = position + 3
                end = start
                while end < len(statement):
                    if statement[end] == "(":
                        depth += 1
                    elif statement[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = self.bits(statement[start:end])
                position = end + 1
            else:
                position += 1
        self.instances[name] = (cell, pins)


# SIMULATION

# ARRIVAL
# A net of the old netlist is taken into a new cone only if it arrives no later than the net of
# the new netlist that it stands for, by a delay model of a fixed part and a part for each load,
# so that reuse never makes the cone deeper than synthesis built it. Buffers count like gates.
GATE_DELAY = 20.0
LOAD_DELAY = 4.0
INVERTER_DELAY = 15.0
ARRIVAL_MARGIN = 10.0


class Simulation:
    def arrival(self, net):
        net = self.resolve(net)
        if not hasattr(self, "arrivals"):
            self.arrivals = {}
            self.fanout = defaultdict(int)
            for name, (cell_name, pins) in self.netlist.instances.items():
                cell = self.cells.get(cell_name)
                if cell is None:
                    continue
                for pin in cell.inputs:
                    for bit in pins.get(pin, []):
                        self.fanout[self.resolve(bit)] += 1
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.arrivals:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.arrivals[current] = 0.0
                stack.pop()
                continue
            cell_name, pins = self.netlist.instances[driver[0]]
            cell = self.cells[cell_name]
            if cell.sequential or not cell.code:
                self.arrivals[current] = GATE_DELAY + LOAD_DELAY * self.fanout[current]
                stack.pop()
                continue
            inputs = [self.resolve(pins[pin][0]) for pin in cell.inputs if pins.get(pin)]
            missing = [bit for bit in inputs if bit not in self.arrivals]
            if missing:
                stack.extend(missing)
                continue
            latest = max([self.arrivals[bit] for bit in inputs] or [0.0])
            self.arrivals[current] = latest + GATE_DELAY + LOAD_DELAY * self.fanout[current]
            stack.pop()
        return self.arrivals[net]

    def __init__(self, netlist, cells, words, seed_values):
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << words) - 1
        self.leaf = seed_values
        self.drivers = {}
        self.alias = {}
        self.registers = {}
        self.macros = {}
        for left, right in netlist.assigns:
            for target, source in zip(left, right):
                self.alias[target] = source
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                continue
            if cell.sequential:
                self.registers[name] = (cell, pins)
            elif not cell.code and cell.outputs:
                self.macros[name] = (cell, pins)
            for pin, bits in pins.items():
                if pin in cell.outputs:
                    for index, net in enumerate(bits):
                        self.drivers[net] = (name, pin, index, len(bits))
        self.values = {}

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 1000:
            net = self.alias[net]
            seen += 1
        return net

    def state(self, name):
        """Value of a register's stored bit, as the variable IQN of Liberty's ff group."""
        return self.leaf("register", name)

    def value(self, net):
        net = self.resolve(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            missing = self.missing_inputs(current)
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = self.compute(current)
            stack.pop()
        return self.values[net]

    def missing_inputs(self, net):
        if net.startswith("1'b") or net not in self.drivers:
            return []
        name, pin, index, width = self.drivers[net]
        cell, pins = self.netlist.instances[name][0], self.netlist.instances[name][1]
        cell = self.cells[cell]
        if cell.sequential or not cell.code:
            return []
        missing = []
        for input_pin in cell.inputs:
            for bit in pins.get(input_pin, []):
                bit = self.resolve(bit)
                if bit not in self.values:
                    missing.append(bit)
        return missing

    def compute(self, net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return self.mask
        if net not in self.drivers:
            if net == "scan_en":
                return 0
            return self.leaf("input", net)
        name, pin, index, width = self.drivers[net]
        cell_name, pins = self.netlist.instances[name]
        cell = self.cells[cell_name]
        if cell.sequential:
            stored = self.state(name)
            variables = {cell.ff["vars"][0]: stored, cell.ff["vars"][1]: self.mask ^ stored}
            if cell.ff["vars"][0] == "IQ":
                variables = {"IQ": self.mask ^ stored, "IQN": stored}
            return eval(cell.code[pin], {"M": self.mask}, {"v": variables})
        if not cell.code:
            return self.leaf("macro", f"{name}/{pin}[{width - 1 - index}]")
        variables = {}
        for input_pin in cell.inputs:
            bits = pins.get(input_pin)
            variables[input_pin] = self.value(bits[0]) if bits else 0
        return eval(cell.code[pin], {"M": self.mask}, {"v": variables})

    def next_state(self, name):
        """Next value of IQN."""
        cell, pins = self.registers[name]
        variables = {}
        for input_pin in cell.inputs:
            bits = pins.get(input_pin)
            variables[input_pin] = self.value(bits[0]) if bits else 0
        stored = self.state(name)
        variables[cell.ff["vars"][0]] = stored
        variables[cell.ff["vars"][1]] = self.mask ^ stored
        result = eval(cell.ff["code"], {"M": self.mask}, {"v": variables})
        if cell.ff["vars"][0] == "IQ":
            result = self.mask ^ result
        return result


def make_leaves(words, seed):
    """Random values for every leaf, the same for a name in both netlists. Pieces of the words
    are drawn at different biases so that wide conditions are met now and then."""
    cache = {}
    biases = [0.5, 0.5, 0.2, 0.8, 0.05, 0.95, 0.5, 0.35]
    piece = words // len(biases)

    def leaf(kind, name):
        key = (kind, name)
        if key not in cache:
            generator = random.Random(f"{seed}/{kind}/{name}")
            value = 0
            for number, bias in enumerate(biases):
                bits = 0
                if bias == 0.5:
                    bits = generator.getrandbits(piece)
                else:
                    threshold = int(bias * 256)
                    chunk = generator.randbytes(piece)
                    for position, byte in enumerate(chunk):
                        if byte < threshold:
                            bits |= 1 << position
                value |= bits << (number * piece)
            cache[key] = value
        return cache[key]

    return leaf


# STRUCTURE
# Nets of both netlists are hashed into one table: a gate by its truth table and its inputs'
# entries, with inputs that the function lets swap taken in sorted order, buffers passed
# through and inverter pairs dropped. Equal entries are equal functions.

class Structure:
    def __init__(self, cells):
        self.cells = cells
        self.table = {}
        self.keys = []
        self.tables = {}
        self.cell_of = {}

    def entry(self, key):
        if key not in self.table:
            self.table[key] = len(self.keys)
            self.keys.append(key)
        return self.table[key]

    def negate(self, entry):
        key = self.keys[entry]
        if key[0] == "not":
            return key[1]
        return self.entry(("not", entry))

    def truth(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.tables:
            count = len(cell.inputs)
            rows = 1 << count
            mask = (1 << rows) - 1
            columns = {name: sum(1 << row for row in range(rows) if (row >> bit) & 1)
                       for bit, name in enumerate(cell.inputs)}
            table = eval(cell.code[pin], {"M": mask}, {"v": columns})
            classes = []
            for name in cell.inputs:
                for group in classes:
                    swapped = dict(columns)
                    swapped[name], swapped[group[0]] = columns[group[0]], columns[name]
                    if eval(cell.code[pin], {"M": mask}, {"v": swapped}) == table:
                        group.append(name)
                        break
                else:
                    classes.append([name])
            self.tables[key] = (count, table, classes)
        return self.tables[key]


class Hashing:
    """Entries of one netlist's nets in a shared Structure."""

    def __init__(self, simulation, structure):
        self.sim = simulation
        self.structure = structure
        self.memo = {}

    def register_output(self, name, cell, pin):
        stored = self.structure.entry(("register", name))
        variables = {cell.ff["vars"][0]: 1, cell.ff["vars"][1]: 0}
        if cell.ff["vars"][0] == "IQ":
            variables = {"IQ": 0, "IQN": 1}
        high = eval(cell.code[pin], {"M": 1}, {"v": variables})
        return stored if high else self.structure.negate(stored)

    def __call__(self, net):
        sim = self.sim
        net = sim.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = sim.drivers.get(current)
            if current == "1'b0" or (driver is None and current == "scan_en"):
                self.memo[current] = self.structure.entry(("zero",))
            elif current == "1'b1":
                self.memo[current] = self.structure.negate(self.structure.entry(("zero",)))
            elif driver is None:
                self.memo[current] = self.structure.entry(("input", current))
            else:
                name, pin, index, width = driver
                cell_name, pins = sim.netlist.instances[name]
                cell = self.structure.cells[cell_name]
                if cell.sequential:
                    self.memo[current] = self.register_output(name, cell, pin)
                elif not cell.code:
                    self.memo[current] = self.structure.entry(("macro", name, pin, width - 1 - index))
                else:
                    inputs = [sim.resolve(pins[input_pin][0]) if pins.get(input_pin) else "1'b0"
                              for input_pin in cell.inputs]
                    missing = [bit for bit in inputs if bit not in self.memo]
                    if missing:
                        stack.extend(missing)
                        continue
                    count, table, classes = self.structure.truth(cell, pin)
                    entries = dict(zip(cell.inputs, (self.memo[bit] for bit in inputs)))
                    if count == 1 and table == 1:
                        self.memo[current] = self.structure.negate(entries[cell.inputs[0]])
                    elif count == 1 and table == 2:
                        self.memo[current] = entries[cell.inputs[0]]
                    else:
                        groups = tuple(tuple(sorted(entries[name] for name in group)) for group in classes)
                        key = ("gate", count, table, groups)
                        self.structure.cell_of.setdefault(key, (cell_name, pin))
                        self.memo[current] = self.structure.entry(key)
            stack.pop()
        return self.memo[net]


# REGISTER QUERY
# Both netlists are written as combinational BLIF, cut at registers, inputs and macro outputs
# with shared names, and each register's D pin is an output of its own. ABC's fraig on their
# multi-output miter proves the pairs equal: an output that it leaves at zero is proved.

class Blif:
    def __init__(self, names):
        self.names = names

    def leaf(self, key):
        if key not in self.names:
            self.names[key] = f"l{len(self.names)}"
        return self.names[key]

    def write(self, sim, structure, outputs, path):
        """outputs: (name in the file, net). Gates are written as truth tables."""
        local = {}
        lines = []
        leaves = set()

        def net_name(net):
            net = sim.resolve(net)
            if net in local:
                return local[net]
            name = f"w{len(local)}"
            local[net] = name
            return name

        stack = [net for _, net in outputs]
        done = set()
        while stack:
            net = sim.resolve(stack.pop())
            if net in done:
                continue
            done.add(net)
            name = net_name(net)
            driver = sim.drivers.get(net)
            if net == "1'b0" or (driver is None and net == "scan_en"):
                lines.append(f".names {name}")
                continue
            if net == "1'b1":
                lines.append(f".names {name}\n1")
                continue
            if driver is None:
                source = self.leaf(("input", net))
                leaves.add(source)
                lines.append(f".names {source} {name}\n1 1")
                continue
            instance, pin, index, width = driver
            cell_name, pins = sim.netlist.instances[instance]
            cell = structure.cells[cell_name]
            if cell.sequential:
                source = self.leaf(("register", instance))
                leaves.add(source)
                variables = {cell.ff["vars"][0]: 1, cell.ff["vars"][1]: 0}
                if cell.ff["vars"][0] == "IQ":
                    variables = {"IQ": 0, "IQN": 1}
                high = eval(cell.code[pin], {"M": 1}, {"v": variables})
                lines.append(f".names {source} {name}\n{'1 1' if high else '0 1'}")
                continue
            if not cell.code:
                source = self.leaf(("macro", instance, pin, width - 1 - index))
                leaves.add(source)
                lines.append(f".names {source} {name}\n1 1")
                continue
            count, table, classes = structure.truth(cell, pin)
            inputs = []
            for input_pin in cell.inputs:
                bits = pins.get(input_pin)
                bit = bits[0] if bits else "1'b0"
                inputs.append(net_name(bit))
                stack.append(bit)
            rows = [row for row in range(1 << count) if (table >> row) & 1]
            text = [f".names {' '.join(inputs)} {name}"]
            for row in rows:
                text.append("".join("1" if (row >> bit) & 1 else "0" for bit in range(count)) + " 1")
            lines.append("\n".join(text))
        with open(path, "w") as handle:
            handle.write(".model cut\n")
            handle.write(".inputs " + " ".join(sorted(leaves)) + "\n")
            handle.write(".outputs " + " ".join(name for name, _ in outputs) + "\n")
            for name, net in outputs:
                handle.write(f".names {net_name(net)} {name}\n1 1\n")
            handle.write("\n".join(lines) + "\n.end\n")
        return leaves


def abc_equal(old_sim, new_sim, structure, pairs, work, abc):
    """Names of the pairs (name, old net, new net) that ABC proves equal."""
    names = {}
    blif = Blif(names)
    old_leaves = blif.write(old_sim, structure, [(f"p{i:06d}", old) for i, (_, old, _) in enumerate(pairs)],
                            f"{work}/old.blif")
    new_leaves = blif.write(new_sim, structure, [(f"p{i:06d}", new) for i, (_, _, new) in enumerate(pairs)],
                            f"{work}/new.blif")
    # Leaves that only one side reads are added to the other as unread inputs.
    for path, missing in ((f"{work}/old.blif", new_leaves - old_leaves), (f"{work}/new.blif", old_leaves - new_leaves)):
        if missing:
            with open(path) as handle:
                text = handle.read()
            text = text.replace(".inputs ", ".inputs " + " ".join(sorted(missing)) + " ", 1)
            with open(path, "w") as handle:
                handle.write(text)
    script = (f"miter -m {work}/old.blif {work}/new.blif; strash; fraig -C 10000; "
              f"write_blif {work}/miter.blif")
    result = subprocess.run([abc, "-c", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(f"{work}/miter.blif"):
        raise SystemExit("eco_diff: ABC failed on the register miter\n" + result.stdout[-2000:])
    with open(f"{work}/miter.blif") as handle:
        text = handle.read()
    outputs = re.search(r"\.outputs((?:[^\n]*\\\n)*[^\n]*)", text).group(1).replace("\\\n", " ").split()
    if len(outputs) != len(pairs):
        raise SystemExit(f"eco_diff: the miter has {len(outputs)} outputs for {len(pairs)} pairs")
    zero = set(re.findall(r"\.names (\S+)\n 0\n", text))
    return [name for (name, _, _), output in zip(pairs, outputs) if output in zero]


# PROOF
# Two entries are proved equal by a SAT solver on their cones, written as CNF.

class Prover:
    def __init__(self, structure, solver, seconds, work):
        self.structure = structure
        self.solver = solver
        self.seconds = seconds
        self.work = work
        self.calls = 0
        self.undecided = 0

    def literal(self, entry, variables, clauses, order):
        key = self.structure.keys[entry]
        if key[0] == "not":
            return -self.literal(key[1], variables, clauses, order)
        if entry in variables:
            return variables[entry]
        variable = len(variables) + 1
        variables[entry] = variable
        order.append(entry)
        return variable

    def equal(self, first, second):
        """True if proved equal, False if proved different, None if undecided."""
        if first == second:
            return True
        variables = {}
        clauses = []
        order = []
        a = self.literal(first, variables, clauses, order)
        b = self.literal(second, variables, clauses, order)
        done = 0
        while done < len(order):
            entry = order[done]
            done += 1
            key = self.structure.keys[entry]
            if key[0] == "zero":
                clauses.append([-variables[entry]])
                continue
            if key[0] != "gate":
                continue
            cell_name, pin = self.structure.cell_of[key]
            cell = self.structure.cells[cell_name]
            count, table, classes = self.structure.truth(cell, pin)
            pins = {}
            for group, entries in zip(classes, key[3]):
                for name, child in zip(group, entries):
                    pins[name] = child
            inputs = [self.literal(pins[name], variables, clauses, order) for name in cell.inputs]
            output = variables[entry]
            for row in range(1 << count):
                clause = [(-literal if (row >> bit) & 1 else literal) for bit, literal in enumerate(inputs)]
                clause.append(output if (table >> row) & 1 else -output)
                clauses.append(clause)
        clauses.append([a, b])
        clauses.append([-a, -b])
        self.calls += 1
        path = f"{self.work}/miter.cnf"
        with open(path, "w") as handle:
            handle.write(f"p cnf {len(variables)} {len(clauses)}\n")
            for clause in clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
        result = subprocess.run([self.solver, "-dimacs", f"-T:{self.seconds}", path],
                                capture_output=True, text=True)
        first_line = result.stdout.split("\n", 1)[0].strip()
        if first_line == "s UNSATISFIABLE":
            return True
        if first_line == "s SATISFIABLE":
            return False
        self.undecided += 1
        return None


# PATCH

def db_name(name):
    """Name as the layout database holds it: brackets that are no bus index are escaped."""
    match = re.match(r"^(.*?)(\[\d+\])?$", name)
    body, index = match.group(1), match.group(2) or ""
    return body.replace("[", "\\[").replace("]", "\\]") + index


def tcl_word(text):
    return "{" + text + "}"


class Patch:
    def __init__(self, old, new, cells, old_sim, new_sim, old_hash, new_hash, prover, prefix):
        self.old_hash = old_hash
        self.new_hash = new_hash
        self.prover = prover
        self.proofs = 0
        self.old = old
        self.new = new
        self.cells = cells
        self.old_sim = old_sim
        self.new_sim = new_sim
        self.prefix = prefix
        self.mask = old_sim.mask
        # A net straight from logic is taken before one behind a buffer of the repair.
        self.index = {}
        buffered = []
        for net in sorted(self.old_nets()):
            driver = old_sim.drivers.get(net)
            if driver and re.match(r"(BUF|HB)", old.instances[driver[0]][0]):
                buffered.append(net)
                continue
            self.index.setdefault(old_sim.value(net), []).append(net)
        for net in buffered:
            self.index.setdefault(old_sim.value(net), []).append(net)
        self.made = {}
        self.instances = []
        self.nets = []
        self.inverters = 0
        self.count = 0

    def old_nets(self):
        nets = set()
        clock_nets = set()
        for name, (cell_name, pins) in self.old.instances.items():
            cell = self.cells.get(cell_name)
            if cell is None:
                continue
            for pin, bits in pins.items():
                if cell.sequential and pin == "CLK":
                    clock_nets.update(bits)
        for net in self.old_sim.drivers:
            if net not in clock_nets and not net.startswith("clknet"):
                nets.add(net)
        for net in self.old.inputs:
            if net not in clock_nets and net not in ("core_clk", "ctrl_clk", "scan_en") and not net.startswith("scan_in"):
                nets.add(net)
        return nets

    def match(self, signature, entry, arrival, tries=4):
        """An old net proved to carry the entry, among those of the same signature that arrive
        no later than the new net does."""
        candidates = [net for net in self.index.get(signature, [])
                      if self.old_sim.arrival(net) <= arrival + ARRIVAL_MARGIN][:tries]
        for candidate in candidates:
            if self.old_hash(candidate) == entry:
                return candidate
        for candidate in candidates:
            self.proofs += 1
            if self.prover.equal(self.old_hash(candidate), entry):
                return candidate
        return None

    def fresh(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}_{self.count}"

    def net_for(self, net, new_registers):
        """Net of the patched layout that carries what the new netlist's net carries."""
        net = self.new_sim.resolve(net)
        if net in self.made:
            return self.made[net]
        if net == "1'b0" or net == "1'b1":
            signature = 0 if net == "1'b0" else self.mask
        else:
            signature = self.new_sim.value(net)
        driver = self.new_sim.drivers.get(net)
        if driver and driver[0] in new_registers:
            self.made[net] = ("new", new_registers[driver[0]]["outputs"][driver[1]])
            return self.made[net]
        # Registers, inputs and macro outputs are taken as they are, however late the old copy.
        arrival = float("inf")
        if driver is not None:
            leaf_cell = self.cells[self.new.instances[driver[0]][0]]
            if not leaf_cell.sequential and leaf_cell.code:
                arrival = self.new_sim.arrival(net)
        match = self.match(signature, self.new_hash(net), arrival)
        if match:
            self.made[net] = ("old", match)
            return self.made[net]
        if driver is None:
            raise SystemExit(f"eco_diff: net {net} of the new netlist has no driver and no match")
        name, pin, index, width = driver
        cell_name, pins = self.new.instances[name]
        cell = self.cells[cell_name]
        if cell.sequential or not cell.code:
            raise SystemExit(f"eco_diff: {net} comes from {name} ({cell_name}), which the old netlist lacks")
        complement = self.mask ^ signature
        source = self.match(complement, self.old_hash.structure.negate(self.new_hash(net)), arrival - INVERTER_DELAY) \
            if len(cell.inputs) > 1 else None
        if source:
            out = self.fresh("net")
            instance = self.fresh("inv")
            self.instances.append((instance, "INVx1_ASAP7_75t_R", {"A": ("old", source), "Y": ("new", out)}))
            self.nets.append(out)
            self.inverters += 1
            self.made[net] = ("new", out)
            return self.made[net]
        out = self.fresh("net")
        self.made[net] = ("new", out)
        self.nets.append(out)
        connections = {pin: ("new", out)}
        for input_pin in cell.inputs:
            bits = pins.get(input_pin)
            if bits:
                connections[input_pin] = self.net_for(bits[0], new_registers)
        self.instances.append((self.fresh("cell"), cell_name, connections))
        return self.made[net]


def check_flop(cell):
    """The ECO compares D pins, so every flop must store !D with scan_en low."""
    if cell.name in FLOPS_CHECKED:
        return
    for data in (0, 1):
        variables = {name: 0 for name in cell.inputs}
        variables["D"] = data
        variables[cell.ff["vars"][0]] = 0
        variables[cell.ff["vars"][1]] = 1
        result = eval(cell.ff["code"], {"M": 1}, {"v": variables})
        if cell.ff["vars"][0] == "IQ":
            result ^= 1
        if result != 1 - data:
            raise SystemExit(f"eco_diff: {cell.name} does not store the complement of D")
    FLOPS_CHECKED.add(cell.name)


FLOPS_CHECKED = set()

SCAN_TWIN = [(re.compile(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$"), r"SDFHx\1_\2")]


def scan_twin(cell_name):
    for pattern, replacement in SCAN_TWIN:
        if pattern.match(cell_name):
            return pattern.sub(replacement, cell_name)
    raise SystemExit(f"eco_diff: no scan twin for {cell_name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--words", type=int, default=1 << 15)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--seconds", type=int, default=20)
    parser.add_argument("--work", required=True, help="folder for the solver's files")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pair", action="append", default=[],
                        help="OLD=NEW: a register of the old netlist that stands for a renamed one")
    parser.add_argument("--expect-equal", action="store_true",
                        help="fail on any changed or new register instead of writing a patch")
    parser.add_argument("--spares", default=None,
                        help="prefix of old registers that the new netlist may lack (unused spare flops)")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    old = Netlist(args.old)
    new = Netlist(args.new)
    for netlist in (old, new):
        unknown = sorted({cell for cell, _ in netlist.instances.values() if cell not in cells})
        unknown = [cell for cell in unknown if not re.match(r"(TAPCELL|FILLER|DECAP)", cell)]
        if unknown:
            raise SystemExit(f"eco_diff: cells without Liberty in {netlist.path}: {' '.join(unknown[:10])}")

    # A renamed register takes the new name in the old netlist, so both sides share its state.
    renamed = dict(pair.split("=", 1) for pair in args.pair)
    for old_name, new_name in renamed.items():
        if old_name not in old.instances or new_name not in new.instances:
            raise SystemExit(f"eco_diff: pair {old_name}={new_name} names no cell on one side")
        old.instances[new_name] = old.instances.pop(old_name)

    leaf = make_leaves(args.words, args.seed)
    old_sim = Simulation(old, cells, args.words, leaf)
    new_sim = Simulation(new, cells, args.words, leaf)
    structure = Structure(cells)
    old_hash = Hashing(old_sim, structure)
    new_hash = Hashing(new_sim, structure)
    os.makedirs(args.work, exist_ok=True)
    prover = Prover(structure, args.solver, args.seconds, args.work)
    for sim in (old_sim, new_sim):
        for name, (cell, pins) in sim.registers.items():
            check_flop(cell)

    lines = []
    # PAIRS
    # Every register's D pin, every output port and every macro input pin of both netlists.
    pairs = []
    added = []
    for name in sorted(new_sim.registers):
        if name not in old_sim.registers:
            added.append(name)
            continue
        pairs.append((name, old.instances[name][1]["D"][0], new.instances[name][1]["D"][0]))
    registers = len(pairs)
    for port in new.outputs:
        if port in old.outputs and not port.startswith("scan_out"):
            pairs.append(("port " + port, port, port))
    for name, (cell, pins) in sorted(new_sim.macros.items()):
        old_pins = old.instances[name][1]
        for pin, bits in sorted(pins.items()):
            if pin in cell.outputs or pin == "clk":
                continue
            for position, bit in enumerate(bits):
                pairs.append((f"macro {name}/{pin}[{len(bits) - 1 - position}]", old_pins[pin][position], bit))
    dropped = sorted(name for name in old_sim.registers if name not in new_sim.registers)
    spares = [name for name in dropped if args.spares and name.startswith(args.spares)]
    dropped = [name for name in dropped if name not in spares]

    # QUERY
    # ABC proves the pairs that stayed equal. Of the rest, a difference is shown by simulation
    # or by a SAT counterexample; a pair shown neither way stops the ECO.
    proved = set(abc_equal(old_sim, new_sim, structure, pairs, args.work, args.abc))
    changed = []
    undecided = []
    by_simulation = by_proof = 0
    for name, old_net, new_net in pairs:
        if name in proved:
            continue
        if old_sim.value(old_net) != new_sim.value(new_net):
            changed.append(name)
            by_simulation += 1
            continue
        verdict = prover.equal(old_hash(old_net), new_hash(new_net))
        if verdict is False:
            changed.append(name)
            by_proof += 1
        elif verdict is None:
            undecided.append(name)
        else:
            proved.add(name)
    lines.append(f"registers: {len(new_sim.registers)} in the new netlist, {len(old_sim.registers)} in the old")
    lines.append(f"pairs compared: {len(pairs)} ({registers} registers, {len(pairs) - registers} ports and macro pins)")
    lines.append(f"proved equal: {len(proved)}")
    lines.append(f"changed: {len(changed)} ({by_simulation} shown by simulation, {by_proof} by a SAT counterexample)")
    lines += ["  " + name for name in changed]
    lines.append(f"undecided: {len(undecided)}")
    lines += ["  " + name for name in undecided]
    lines.append(f"new registers: {len(added)}")
    lines += ["  " + name for name in added]
    lines.append(f"registers paired by name given: {len(renamed)}")
    lines += [f"  {old_name} = {new_name}" for old_name, new_name in renamed.items()]
    lines.append(f"unused spare flops of the old netlist: {len(spares)}")
    lines.append(f"registers of the old netlist that the new one lacks: {len(dropped)}")
    lines += ["  " + name for name in dropped]
    outside = [name for name in changed if name.startswith(("port ", "macro "))]
    if outside or dropped or undecided:
        print("\n".join(lines))
        raise SystemExit("eco_diff: undecided pairs, changed ports or macro pins, or dropped registers; "
                         "this ECO takes changed and new registers alone")

    if args.expect_equal:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        if changed or added:
            raise SystemExit("eco_diff: the netlists differ in the registers listed above")
        return

    # NEW CONES
    patch = Patch(old, new, cells, old_sim, new_sim, old_hash, new_hash, prover, args.prefix)
    new_registers = {}
    for name in added:
        cell, pins = new_sim.registers[name]
        outputs = {pin: patch.fresh("net") for pin in cell.outputs if pins.get(pin)}
        new_registers[name] = {"cell": scan_twin(new.instances[name][0]), "outputs": outputs}
        patch.nets.extend(outputs.values())
    rewires = []
    for name in changed:
        cell, pins = new_sim.registers[name]
        rewires.append((name, "D", patch.net_for(pins["D"][0], new_registers)))
    for name in added:
        cell, pins = new_sim.registers[name]
        new_registers[name]["D"] = patch.net_for(pins["D"][0], new_registers)

    lines.append(f"new cells in the cones: {len(patch.instances)}, of them inverters of an old net: {patch.inverters}")
    reused = sorted({target for kind, target in patch.made.values() if kind == "old"})
    lines.append(f"old nets taken into the new cones: {len(reused)}")
    lines.append(f"SAT calls: {prover.calls}, undecided: {prover.undecided}")

    # TCL
    out = []
    out.append(f"# generated-by: flow/eco_diff.py from {args.old} and {args.new}")
    out.append("set eco_block [ord::get_db_block]")
    out.append("set eco_db [ord::get_db]")
    out.append("set eco_new_nets {}")
    out.append("set eco_new_insts {}")
    out.append("set eco_new_registers {}")
    out.append("set eco_rewired {}")
    out.append(f"set eco_prefix {args.prefix}")
    for net in patch.nets:
        out.append(f"lappend eco_new_nets [odb::dbNet_create $eco_block {tcl_word(db_name(net))}]")

    def net_ref(reference):
        kind, name = reference
        return f"[eco::net {tcl_word(db_name(name))}]"

    for instance, cell_name, connections in patch.instances:
        out.append(f"set inst [eco::inst {tcl_word(instance)} {cell_name}]")
        out.append("lappend eco_new_insts $inst")
        for pin, reference in connections.items():
            out.append(f"eco::connect $inst {pin} {net_ref(reference)}")
    for name, entry in new_registers.items():
        out.append(f"set inst [eco::inst {tcl_word(db_name(name))} {entry['cell']}]")
        out.append("lappend eco_new_registers $inst")
        out.append(f"eco::connect $inst D {net_ref(entry['D'])}")
        for pin, net in entry["outputs"].items():
            out.append(f"eco::connect $inst {pin} {net_ref(('new', net))}")
    for name, pin, reference in rewires:
        out.append(f"set inst [eco::find_inst {tcl_word(db_name(name))}]")
        out.append("lappend eco_rewired $inst")
        out.append(f"eco::connect $inst {pin} {net_ref(reference)}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(out) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:3] + [line for line in lines if not line.startswith("  ")][3:]))


if __name__ == "__main__":
    main()
