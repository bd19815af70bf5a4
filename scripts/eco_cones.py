#!/usr/bin/env python3
"""Logic that a functional ECO copies from the patched netlist into the routed database.

Registers new in the patched netlist, and those named with --changed, take their fan-in cones from it, down to
register and macro outputs and ports. Registers that the patched netlist no longer has are removed. The result
is a Tcl file of lists that the ECO stage reads, and a summary on standard output.

    eco_cones.py --released R.v --patched P.v --lef A.lef --lef B.lef --changed 'u_x.y*' --prefix eco1_ --tcl OUT
"""
import argparse
import fnmatch
import re
import sys
from collections import Counter

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")
CLOCK_PINS = {"CLK"}


def fail(message):
    print(f"eco_cones: FAIL: {message}")
    sys.exit(1)


# LEF
def read_lef(paths):
    pins, areas = {}, {}
    for path in paths:
        macro, pin = None, None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "SIZE" and macro:
                areas[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro, pin = None, None
    return pins, areas


# NETLIST
def net_name(text):
    """Names as the layout database keeps them: brackets inside an escaped name are escaped."""
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return text


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{path}: no module")
    body = module.group(2)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path}: assign statements are not read")
    insts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for cell, name, connections in pattern.findall(body):
        if cell in ("input", "output", "inout", "wire", "module", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
            net = net.strip()
            if net.startswith("{"):
                # A macro's bus, most significant bit first. Constant bits drive nothing that a cone reads.
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if not re.fullmatch(r"1'b[01]", bit):
                        pins[f"{pin}[{index}]"] = net_name(bit)
            elif re.fullmatch(r"1'b[01]", net):
                continue
            elif net:
                pins[pin] = net_name(net)
        insts[net_name(name)] = (cell, pins)
    return ports, insts


def drivers_of(ports, insts, lef_pins):
    drivers = {}
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name)
    for name, (cell, pins) in insts.items():
        if cell not in lef_pins:
            fail(f"no LEF view of {cell}")
        for pin, net in pins.items():
            direction = lef_pins[cell].get(pin)
            if direction is None:
                fail(f"{cell} has no pin {pin}")
            if direction == "OUTPUT":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = ("pin", name, pin)
    return drivers


def registers(insts):
    return {name for name, (cell, _) in insts.items() if SEQUENTIAL.match(cell)}


# CONES
def support(name, insts, drivers, lef_pins, memo):
    """Registers, macros and ports that a register's data inputs reach through logic."""
    cell, pins = insts[name]
    leaves, seen = set(), set()
    stack = [net for pin, net in pins.items() if lef_pins[cell][pin] == "INPUT" and pin not in CLOCK_PINS]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            leaves.add(("undriven", net))
        elif driver[0] == "port":
            leaves.add(driver)
        elif SEQUENTIAL.match(insts[driver[1]][0]) or TIE.match(insts[driver[1]][0]):
            leaves.add(driver[1:] if not TIE.match(insts[driver[1]][0]) else ("tie", insts[driver[1]][0][:5]))
        else:
            gate_cell, gate_pins = insts[driver[1]]
            stack.extend(n for p, n in gate_pins.items() if lef_pins[gate_cell][p] == "INPUT")
    return leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changed", action="append", default=[])
    parser.add_argument("--changed-pin", action="append", default=[],
                        help="INSTANCE/PIN of a macro input that takes the patched cone too")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    lef_pins, areas = read_lef(arguments.lef)
    released_ports, released = read_netlist(arguments.released)
    patched_ports, patched = read_netlist(arguments.patched)
    if released_ports != patched_ports:
        fail("the ports differ")
    released_drivers = drivers_of(released_ports, released, lef_pins)
    patched_drivers = drivers_of(patched_ports, patched, lef_pins)

    # REGISTERS
    released_registers = registers(released)
    patched_registers = registers(patched)
    added = sorted(patched_registers - released_registers)
    removed = sorted(released_registers - patched_registers)
    changed = sorted(name for name in patched_registers & released_registers
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.changed))
    for pattern in arguments.changed:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in changed):
            fail(f"--changed {pattern} names no register of both netlists")

    # Registers whose cones reach other registers in the two netlists. Synthesis of unchanged logic can also
    # differ in redundant inputs, so those left unnamed keep their released cones and are listed for the
    # equivalence proof of the final netlist with the patched one.
    def mapped(leaves):
        return {leaf for leaf in leaves if not (leaf[0] in removed or leaf[0] in added)}
    support_changed = []
    for name in sorted(patched_registers & released_registers):
        if SEQUENTIAL.match(patched[name][0]) and patched[name][0].startswith("fakeram"):
            continue
        before = mapped(support(name, released, released_drivers, lef_pins, None))
        after = mapped(support(name, patched, patched_drivers, lef_pins, None))
        if before != after:
            support_changed.append(name)
    unnamed = [name for name in support_changed if name not in changed]

    # MACRO INPUTS
    # A macro input whose released cone the equivalence proof cannot pair with the patched one, such as a wide
    # parity built another way, takes the patched cone as a changed register does.
    changed_pins = []
    for entry in arguments.changed_pin:
        inst, pin = entry.rsplit("/", 1)
        inst = inst.replace("[", "\\[").replace("]", "\\]")
        if inst not in patched or inst not in released or pin not in patched[inst][1]:
            fail(f"--changed-pin {entry} names no macro input of both netlists")
        changed_pins.append((inst, pin))

    # CONE GATES
    targets = added + changed
    cone, stack, seen_nets = set(), [], set()
    for name in targets:
        cell, pins = patched[name]
        stack.extend(net for pin, net in pins.items() if lef_pins[cell][pin] == "INPUT" and pin not in CLOCK_PINS)
    stack.extend(patched[inst][1][pin] for inst, pin in changed_pins)
    while stack:
        net = stack.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        driver = patched_drivers.get(net)
        if driver is None:
            fail(f"net {net} of a cone has no driver")
        if driver[0] == "port":
            continue
        gate = driver[1]
        cell, pins = patched[gate]
        if SEQUENTIAL.match(cell):
            continue
        if gate not in cone:
            cone.add(gate)
            stack.extend(n for p, n in pins.items() if lef_pins[cell][p] == "INPUT")

    # NET REFERENCES
    # A net inside the new logic keeps its patched name behind the prefix; one from the released logic is
    # found in the database by the pin or port that drives it.
    new_cells = set(cone) | set(added)

    def reference(net):
        driver = patched_drivers[net]
        if driver[0] == "port":
            return ["port", net]
        inst, pin = driver[1], driver[2]
        if inst in new_cells:
            return ["new", arguments.prefix + net]
        if inst not in released:
            fail(f"{inst} drives {net} and is in neither netlist's shared logic")
        return ["pin", inst, pin]

    def tcl_word(text):
        return "{" + text + "}"

    lines = []
    lines.append("set eco_cells {")
    for gate in sorted(cone):
        lines.append(f"  {{{tcl_word(arguments.prefix + gate)} {patched[gate][0]}}}")
    for flop in added:
        lines.append(f"  {{{tcl_word(flop)} {patched[flop][0]}}}")
    lines.append("}")
    lines.append("set eco_connections {")
    for inst in sorted(cone) + added:
        cell, pins = patched[inst]
        name = inst if inst in added else arguments.prefix + inst
        for pin, net in sorted(pins.items()):
            if pin in CLOCK_PINS and inst in added:
                continue
            if lef_pins[cell][pin] == "OUTPUT":
                ref = ["new", arguments.prefix + net]
            else:
                ref = reference(net)
            lines.append(f"  {{{tcl_word(name)} {pin} {{{' '.join(tcl_word(word) for word in ref)}}}}}")
    lines.append("}")
    lines.append("set eco_rewired {")
    for flop in changed:
        cell, pins = patched[flop]
        for pin, net in sorted(pins.items()):
            if lef_pins[cell][pin] == "INPUT" and pin not in CLOCK_PINS:
                ref = reference(net)
                lines.append(f"  {{{tcl_word(flop)} {pin} {{{' '.join(tcl_word(word) for word in ref)}}}}}")
    for inst, pin in changed_pins:
        ref = reference(patched[inst][1][pin])
        lines.append(f"  {{{tcl_word(inst)} {pin} {{{' '.join(tcl_word(word) for word in ref)}}}}}")
    lines.append("}")
    lines.append("set eco_added_flops {")
    lines.extend(f"  {tcl_word(flop)}" for flop in added)
    lines.append("}")
    lines.append("set eco_removed_flops {")
    lines.extend(f"  {tcl_word(flop)}" for flop in removed)
    lines.append("}")
    with open(arguments.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # SUMMARY
    cells = Counter(re.sub(r"_ASAP7_75t_\w+$", "", patched[gate][0]) for gate in cone)
    area = sum(areas[patched[gate][0]] for gate in cone)
    flop_area = sum(areas[patched[flop][0]] for flop in added)
    print(f"registers added: {len(added)}")
    print(f"registers removed: {len(removed)} ({' '.join(removed)})")
    print(f"registers changed: {len(changed)} ({' '.join(changed)})")
    print(f"macro inputs changed: {len(changed_pins)} ({' '.join(i + '/' + p for i, p in changed_pins)})")
    print(f"registers whose cones reach other registers: {len(support_changed)}, of them not named: "
          f"{len(unnamed)} ({' '.join(unnamed)})")
    print(f"cone gates: {len(cone)}, area {area:.1f} um2 (before the scan swap, flops {flop_area:.1f} um2)")
    print("cone cells: " + ", ".join(f"{count} {cell}" for cell, count in cells.most_common()))


if __name__ == "__main__":
    main()
