#!/usr/bin/env python3
import argparse
import sys


def fail(message):
    print(f"compare_lef: FAIL: {message}")
    sys.exit(1)


def read_abstract(path, macro):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    abstract = {"size": None, "pins": {}}
    inside = False
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ;").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = len(words) > 1 and words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro:
            inside = False
        elif words[0] == "SIZE":
            abstract["size"] = (words[1], words[3])
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            abstract["pins"][words[1]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None:
                fail(f"{path}:{number}: a shape before its layer")
            pin["shapes"].append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in abstract["pins"]:
            pin = None
            layer = None
    if abstract["size"] is None:
        fail(f"{path} has no macro {macro} with a SIZE")
    if not abstract["pins"]:
        fail(f"{path} has no pins in macro {macro}")
    return abstract


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", default="rrg")
    parser.add_argument("old")
    parser.add_argument("new")
    arguments = parser.parse_args()
    old = read_abstract(arguments.old, arguments.macro)
    new = read_abstract(arguments.new, arguments.macro)

    differences = []
    if old["size"] != new["size"]:
        differences.append(f"outline {' x '.join(old['size'])} against {' x '.join(new['size'])}")
    for name in sorted(set(old["pins"]) - set(new["pins"])):
        differences.append(f"pin {name} only in the old abstract")
    for name in sorted(set(new["pins"]) - set(old["pins"])):
        differences.append(f"pin {name} only in the new abstract")
    for name in sorted(set(old["pins"]) & set(new["pins"])):
        before, after = old["pins"][name], new["pins"][name]
        for field in ("direction", "use"):
            if before[field] != after[field]:
                differences.append(f"pin {name} {field} {before[field]} against {after[field]}")
        if sorted(before["shapes"]) != sorted(after["shapes"]):
            differences.append(f"pin {name} shapes {sorted(before['shapes'])} against {sorted(after['shapes'])}")

    shapes = sum(len(pin["shapes"]) for pin in new["pins"].values())
    print(f"outline {' x '.join(new['size'])} um, {len(new['pins'])} pins, {shapes} pin shapes")
    for line in differences[:40]:
        print(f"  {line}")
    if differences:
        fail(f"{len(differences)} differences")
    print("compare_lef: PASS: same outline, pin names, directions, layers and shapes")


if __name__ == "__main__":
    main()
