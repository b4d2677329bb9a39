import re

ROLES = ("clock", "scan", "function", "tie")
SPARE = re.compile(r"^spare_(\d+)_([a-z]+?)(\d*)$")
SPARE_FLOP = "dff"
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
HEAD_END = re.compile(r"(?:^|\s)[+;](?:\s|$)")


class NetListError(Exception):
    pass


# DEF and the layout tool's lists escape the brackets of flattened names; the net list does not.
def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_nets(path):
    lines = []
    seen = {}
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        raise NetListError(f"cannot read {path}: {error}")
    for number, line in enumerate(text, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 4 or words[3] not in ROLES:
            raise NetListError(f"{path}:{number}: expected 'instance pin net role', role one of {', '.join(ROLES)}")
        instance, pin, net, role = (plain(words[0]), words[1], plain(words[2]), words[3])
        if (instance, pin) in seen:
            raise NetListError(f"{path}:{number}: {instance} {pin} is connected again "
                               f"(first on line {seen[instance, pin]})")
        seen[instance, pin] = number
        lines.append({"instance": instance, "pin": pin, "net": net, "role": role, "line": number})
    if not lines:
        raise NetListError(f"{path}: no connections")
    return lines


# Spares the net list takes, with the pins it connects
def used_spares(lines):
    used = {}
    for line in lines:
        if SPARE.match(line["instance"]):
            used.setdefault(line["instance"], {})[line["pin"]] = line["net"]
    return used


# Spare flops whose SI the net list connects, with their SI and QN nets
def stitched_flops(lines):
    stitched = {}
    for name, pins in used_spares(lines).items():
        if SPARE.match(name).group(2) == SPARE_FLOP and "SI" in pins:
            if "QN" not in pins:
                raise NetListError(f"{name} takes SI from {pins['SI']} but its QN goes nowhere")
            stitched[name] = {"si": pins["SI"], "qn": pins["QN"]}
    return stitched


# Each net's pins from the NETS section of a DEF, names without escapes
def read_connections(path):
    connections = {}
    try:
        handle = open(path)
    except OSError as error:
        raise NetListError(f"cannot read {path}: {error}")
    inside = header = finished = False
    net = None
    with handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                inside = stripped.startswith("NETS ")
                continue
            if stripped.startswith("END NETS"):
                finished = True
                break
            if stripped.startswith("- "):
                net = plain(stripped.split()[1])
                header = True
            if header:
                parts = HEAD_END.split(stripped, 1)
                for instance, pin in PAIR.findall(parts[0]):
                    connections[plain(instance), pin] = net
                header = len(parts) == 1
    if not finished:
        raise NetListError(f"{path}: no complete NETS section")
    return connections
