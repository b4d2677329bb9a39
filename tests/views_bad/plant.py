import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--view", required=True)
parser.add_argument("--prefix", required=True, help="ports whose names start with this are changed")
parser.add_argument("--drop", action="store_true", help="take every timing group off those ports")
parser.add_argument("--setup-shift", type=float, default=0.0, help="ps added to their setup tables")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.view) as handle:
    lines = handle.read().split("\n")


def shifted(line):
    return re.sub(r"-?\d+(?:\.\d+)?", lambda match: f"{float(match.group(0)) + arguments.setup_shift:g}", line)


kept = []
depth = 0
pin_depth = 0
timing_depth = 0
timing_type = ""
changed = 0
for line in lines:
    match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
    if match and match.group(1).startswith(arguments.prefix):
        pin_depth = depth + 1
    elif pin_depth and re.match(r"\s*timing\(\)\s*\{", line):
        timing_depth = depth + 1
        timing_type = ""
    depth += line.count("{") - line.count("}")
    if timing_depth:
        kind = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if kind:
            timing_type = kind.group(1)
        if depth < timing_depth:
            timing_depth = 0
        if arguments.drop:
            changed += 1
            continue
        if timing_type == "setup_rising" and re.match(r'\s*(values\()?"', line):
            line = shifted(line)
            changed += 1
    if pin_depth and depth < pin_depth:
        pin_depth = 0
    kept.append(line)

if not changed:
    sys.exit(f"plant: nothing to change on ports {arguments.prefix}* in {arguments.view}")
with open(arguments.out, "w") as handle:
    handle.write("\n".join(kept))
action = "taken off" if arguments.drop else f"of setup tables shifted by {arguments.setup_shift:g} ps on"
print(f"plant: {changed} lines {action} ports {arguments.prefix}*")
