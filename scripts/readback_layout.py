#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

import klayout.db as db

SIGNAL_LAYERS = {"M4", "M5", "M6", "M7"}
BLOCKED_LAYERS = {f"M{number}" for number in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_PINS = {"VDD", "VSS"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

failures = []


def check(condition, message):
    print(f"{'ok  ' if condition else 'FAIL'}  {message}")
    if not condition:
        failures.append(message)


def read_netlist(path, top):
    """Port bits of the top module and the number of instances of each master."""
    ports = set()
    masters = Counter()
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    in_top = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == top
                continue
            if not in_top:
                continue
            found = declaration.match(line)
            if found:
                _, msb, lsb, name = found.groups()
                if msb is None:
                    ports.add(name)
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                continue
            found = instance.match(line)
            if found and found.group(1) not in KEYWORDS:
                masters[found.group(1)] += 1
    return ports, masters


def read_gds(path, top_name, masters):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    check(tops == [top_name], f"GDS has one top cell {top_name} (found {', '.join(tops) or 'none'})")
    top = layout.cell(top_name)
    if top is None:
        return None
    placed = Counter(instance.cell.name for instance in top.each_inst())
    missing = {name: count for name, count in masters.items() if placed[name] != count}
    check(not missing, f"GDS places every master of the netlist as often ({sum(masters.values())} instances"
          f" of {len(masters)} masters)" + (f", differing: {sorted(missing.items())[:5]}" if missing else ""))
    return top.dbbox()


def read_lef(path, top_name, ports):
    options = db.LoadLayoutOptions()
    options.lefdef_config.pin_property_name = 1
    layout = db.Layout()
    layout.read(path, options)
    top = layout.cell(top_name)
    check(top is not None, f"LEF has the macro {top_name}")
    if top is None:
        return None

    outline = None
    labels = {}
    pin_shapes = Counter()
    supply_owners = set()
    obstructions = set()
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        layer, _, purpose = name.partition(".")
        shapes = list(top.shapes(index).each())
        if name == "OUTLINE":
            outline = top.dbbox_per_layer(index)
        elif purpose == "LABEL":
            for shape in shapes:
                labels[shape.text_string] = layer
        elif purpose == "PIN":
            pin_shapes[layer] += len(shapes)
            if layer in SUPPLY_LAYERS:
                supply_owners.update(str(shape.property(1)) for shape in shapes)
        elif purpose == "OBS" and shapes:
            obstructions.add(layer)

    signal_pins = {name: layer for name, layer in labels.items() if name not in SUPPLY_PINS}
    check(set(signal_pins) == ports, f"LEF signal pins match the netlist's {len(ports)} port bits"
          f" ({len(set(signal_pins) - ports)} extra, {len(ports - set(signal_pins))} missing)")
    odd = sorted({layer for layer in signal_pins.values() if layer not in SIGNAL_LAYERS})
    check(not odd, f"LEF signal pins lie on M4 to M7" + (f", also on {', '.join(odd)}" if odd else ""))
    check(all(pin_shapes[layer] > 0 for layer in SUPPLY_LAYERS) and supply_owners == SUPPLY_PINS,
          f"LEF supply pins VDD and VSS on M8 and M9 ({pin_shapes['M8']} and {pin_shapes['M9']} shapes,"
          f" owned by {', '.join(sorted(supply_owners)) or 'nothing'})")
    check(obstructions == BLOCKED_LAYERS, f"LEF blocks exactly M1 to M7 (blocks {', '.join(sorted(obstructions))})")
    return outline


def main():
    parser = argparse.ArgumentParser(description="Reads the GDS and the LEF abstract of a block back.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True, help="the logical netlist, for the ports")
    parser.add_argument("--physical", required=True, help="the netlist with every cell, for the instances")
    parser.add_argument("--top", default="rrg")
    args = parser.parse_args()

    ports, _ = read_netlist(args.netlist, args.top)
    _, masters = read_netlist(args.physical, args.top)
    check(len(ports) > 0 and len(masters) > 0, f"netlists give {len(ports)} port bits and {len(masters)} masters")

    try:
        gds_box = read_gds(args.gds, args.top, masters)
        lef_box = read_lef(args.lef, args.top, ports)
    except RuntimeError as error:
        check(False, f"klayout could not read a view: {error}")
    else:
        check(gds_box is not None and gds_box == lef_box,
              f"GDS extent {gds_box} equals the LEF outline {lef_box}")

    if failures:
        print(f"readback_layout: FAIL: {len(failures)} checks failed")
        sys.exit(1)
    print("readback_layout: PASS")


if __name__ == "__main__":
    main()
