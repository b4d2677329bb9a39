import argparse
import re
import sys


def read_pins(path):
    size = None
    pins = []
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                pin["shapes"].sort()
                pins.append(pin)
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                numbers = [w for w in words[1:] if re.fullmatch(r"-?[0-9.]+", w)]
                pin["shapes"].append((layer, tuple(f"{float(n):.4f}" for n in numbers)))
    return size, pins


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of two abstract LEFs of the block.")
    parser.add_argument("--reference", required=True, help="LEF of the released layout")
    parser.add_argument("--candidate", required=True, help="LEF of the new layout")
    args = parser.parse_args()

    differences = []
    try:
        ref_size, ref_pins = read_pins(args.reference)
        new_size, new_pins = read_pins(args.candidate)
    except OSError as error:
        print(f"LEF PINS FAIL: {error}")
        return 1
    if not ref_pins or not new_pins or ref_size is None or new_size is None:
        print("LEF PINS FAIL: a LEF without SIZE or pins")
        return 1

    if ref_size != new_size:
        differences.append(f"size {ref_size} against {new_size}")
    ref_names = [pin["name"] for pin in ref_pins]
    new_names = [pin["name"] for pin in new_pins]
    if ref_names != new_names:
        missing = sorted(set(ref_names) - set(new_names))
        extra = sorted(set(new_names) - set(ref_names))
        differences.append(f"pin names or order differ: {len(missing)} missing {missing[:5]}, {len(extra)} new {extra[:5]}")
    new_by_name = {pin["name"]: pin for pin in new_pins}
    for pin in ref_pins:
        other = new_by_name.get(pin["name"])
        if other is None:
            continue
        for key in ("direction", "use", "shapes"):
            if pin[key] != other[key]:
                differences.append(f"{pin['name']} {key}: {pin[key]} against {other[key]}")

    for line in differences[:20]:
        print(f"differs: {line}")
    if differences:
        print(f"LEF PINS FAIL: {len(differences)} differences")
        return 1
    print(f"LEF PINS PASS: size {new_size[0]} x {new_size[1]} um and {len(new_pins)} pins equal in name, order, direction, use, layer and shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())
