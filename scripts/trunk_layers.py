#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from collections import defaultdict, deque


def fail(message):
    print(f"trunk_layers: FAIL: {message}")
    sys.exit(1)


def read_lefs(paths):
    """Signal pin directions of each macro, and the metal layers of each via."""
    pins = {}
    vias = {}
    for path in paths:
        macro = pin = via = None
        direction = use = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "VIA" and macro is None:
                    via = words[1]
                    vias[via] = []
                elif words[0] == "PIN" and macro:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                elif words[0] == "USE" and pin:
                    use = words[1].rstrip(";")
                elif words[0] == "LAYER" and via:
                    vias[via].append(words[1])
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        if use not in ("POWER", "GROUND"):
                            pins[macro][pin] = direction
                        pin = None
                    elif macro and words[1] == macro:
                        macro = None
                    elif via and words[1] == via:
                        via = None
    return pins, vias


def def_statements(path, section):
    """Statements of one DEF section, each joined into a single line."""
    inside = False
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                return
            statement.extend(words)
            if words[-1] == ";":
                yield statement
                statement = []


def def_units(path):
    with open(path) as def_file:
        for line in def_file:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                return int(match.group(1))
    fail(f"no UNITS in {path}")


def routed_lengths(words, via_layers, metal_layers):
    """Wire length by layer of the regular wiring of one net statement, in DEF units."""
    lengths = defaultdict(float)
    index = 0
    layer = None
    previous = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = words[index + 1]
            previous = None
            index += 2
            continue
        if word == "+" and index + 1 < len(words) and words[index + 1] not in ("ROUTED", "FIXED", "COVER"):
            layer = None
        if layer is None:
            index += 1
            continue
        if word in ("TAPER", "RECT", "VIRTUAL", "STYLE", "TAPERRULE", "MASK"):
            if word == "RECT":
                index += 7
            elif word == "VIRTUAL":
                end = words.index(")", index)
                x, y = words[index + 2], words[index + 3]
                previous = (float(x), float(y))
                index = end + 1
            elif word in ("STYLE", "TAPERRULE", "MASK"):
                index += 2
            else:
                index += 1
            continue
        if word == "(":
            end = words.index(")", index)
            x = words[index + 1]
            y = words[index + 2]
            point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
            if previous is not None:
                lengths[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
            index = end + 1
            continue
        if word in via_layers:
            others = [name for name in via_layers[word] if name in metal_layers and name != layer]
            if others:
                layer = others[0]
            index += 1
            continue
        index += 1
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Share of the clock trunk's routed wire on the trunk layers.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF files")
    parser.add_argument("--clock", default="clk_core", help="clock port at the root of the trunk")
    parser.add_argument("--layers", default="M6,M7", help="trunk layers")
    parser.add_argument("--least", type=float, default=0.95, help="least share on the trunk layers")
    parser.add_argument("--gates", default="ICG*", help="masters of the clock gates")
    args = parser.parse_args()

    cell_pins, via_layers = read_lefs(args.lef)
    metal_layers = {name for layers in via_layers.values() for name in layers if re.fullmatch(r"M\d+", name)}
    trunk_layers = set(args.layers.split(","))
    units = def_units(args.def_path)

    # DEF vias add their own layers
    for words in def_statements(args.def_path, "VIAS"):
        name = words[1]
        layers = []
        for index, word in enumerate(words):
            if word == "+" and words[index + 1] == "LAYERS":
                layers.extend(words[index + 2:index + 5])
            elif word == "+" and words[index + 1] in ("RECT", "POLYGON"):
                layers.append(words[index + 2])
        via_layers[name] = layers

    masters = {}
    for words in def_statements(args.def_path, "COMPONENTS"):
        masters[words[1]] = words[2]

    # NETS: pins, drivers and wire per layer
    net_pins = {}
    net_wire = {}
    nets_of_pin = {}
    for words in def_statements(args.def_path, "NETS"):
        name = words[1]
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            pins.append((words[index + 1], words[index + 2]))
            index = end + 1
        net_pins[name] = pins
        for pin in pins:
            nets_of_pin[pin] = name
        if "ROUTED" in words or "FIXED" in words:
            net_wire[name] = routed_lengths(words[index:], via_layers, metal_layers)

    root = nets_of_pin.get(("PIN", args.clock))
    if root is None:
        fail(f"no net on port {args.clock}")

    def pin_direction(inst, pin):
        return cell_pins.get(masters.get(inst, ""), {}).get(pin)

    def is_repeater(inst):
        directions = list(cell_pins.get(masters.get(inst, ""), {}).values())
        return directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1

    def is_gate(inst, pin):
        return fnmatch.fnmatch(masters.get(inst, ""), args.gates) and pin == "CLK"

    # TRUNK
    # From the port through buffers, inverters and clock gates. A net whose loads are all
    # buffers or inverters belongs to the trunk, also behind a gate; a net that reaches a
    # register, clock gate or macro is a leaf.
    trunk = []
    leaves = 0
    gated = 0
    seen = {root}
    queue = deque([(root, False)])
    while queue:
        net, behind_gate = queue.popleft()
        loads = [(inst, pin) for inst, pin in net_pins[net]
                 if inst != "PIN" and pin_direction(inst, pin) == "INPUT"]
        if loads and all(is_repeater(inst) for inst, _ in loads):
            trunk.append(net)
            gated += behind_gate
        else:
            leaves += 1
        for inst, pin in loads:
            if not is_repeater(inst) and not is_gate(inst, pin):
                continue
            for output, direction in cell_pins[masters[inst]].items():
                following = nets_of_pin.get((inst, output))
                if direction == "OUTPUT" and following and following not in seen:
                    seen.add(following)
                    queue.append((following, behind_gate or is_gate(inst, pin)))

    by_layer = defaultdict(float)
    unrouted = []
    for net in trunk:
        if net not in net_wire or not net_wire[net]:
            unrouted.append(net)
            continue
        for layer, length in net_wire[net].items():
            by_layer[layer] += length / units

    total = sum(by_layer.values())
    print(f"trunk nets {len(trunk)} ({gated} behind clock gates), leaf nets {leaves}, from port {args.clock}")
    for layer in sorted(by_layer, key=lambda name: int(name[1:]) if name[1:].isdigit() else 0):
        share = by_layer[layer] / total if total else 0.0
        print(f"  {layer:4} {by_layer[layer]:10.1f} um  {100 * share:5.1f} %")
    if unrouted:
        fail(f"{len(unrouted)} trunk nets have no routed wire, such as {unrouted[0]}")
    if total == 0:
        fail("the trunk has no routed wire")
    share = sum(by_layer[layer] for layer in trunk_layers) / total
    print(f"trunk wire {total:.1f} um, {100 * share:.1f} % on {'+'.join(sorted(trunk_layers))} (least {100 * args.least:.0f} %)")
    if share < args.least:
        fail("too little trunk wire on the trunk layers")
    print("trunk_layers: PASS")


if __name__ == "__main__":
    main()
