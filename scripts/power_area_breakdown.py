#!/usr/bin/env python3

import argparse
import gzip
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict

PORT = "<port>"
PORT_BUFFER = re.compile(r"^(input|output|rx_in_buffer)\d+$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
REPAIR_BUFFER = re.compile(r"^(rebuffer|load_slew|split|wire|max_length|max_cap|gain)\d+$")
SCAN_ENABLE = re.compile(r"^(eco1_)?scan_en_(chain|gates_)")
REBUILT = re.compile(r"^remap\d+$")
SYNTHESIZED = re.compile(r"^(u_|_\d+_(_\d+)?$|eco1_)")
BUFFER_MASTER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER_MASTER = re.compile(r"^(INV|CKINV)")
NUMBERED = re.compile(r"^([A-Za-z_]+?)(\d+)$")
FAMILY = re.compile(r"x\d|xp")
HIGH_FANOUT = 32
LONG_WIRE = 100.0

GROUPS = [
    ("sram", "SRAMs (Liberty power)"),
    ("sram_array", "SRAMs, array power added by sign-off"),
    ("clock_gates", "Clock gates"),
    ("clock_buffers", "Clock buffers and inverters"),
    ("clock_pins", "Flop clock pins on the clock nets"),
    ("flops", "Flops of release 1.0"),
    ("owner_flops", "Flops added by the ECO"),
    ("flop_inverters", "Inverters on flop outputs (QN)"),
    ("logic", "Logic"),
    ("rebuilt", "Logic rebuilt by setup repair"),
    ("repair_buffers", "Repair buffers (slew, load, setup)"),
    ("hold_buffers", "Hold buffers"),
    ("port_buffers", "Port buffers"),
    ("scan_enable", "Scan enable tree"),
    ("physical", "Taps, endcaps and fill"),
]


def fail(message):
    print(f"power_area_breakdown: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def opened(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.area = None
        self.pins = {}


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        depth = []
        skipping = False
        with opened(path) as lines:
            for number, line in enumerate(lines, 1):
                fields = line.split()
                if not fields:
                    continue
                word = fields[0]
                if master is None:
                    if fields == ["PROPERTYDEFINITIONS"]:
                        skipping = True
                    elif fields == ["END", "PROPERTYDEFINITIONS"]:
                        skipping = False
                    elif word == "MACRO" and not skipping:
                        master = Master(fields[1])
                    continue
                if word == "END":
                    if depth:
                        depth.pop()
                    elif pin is not None and fields[1:] == [pin]:
                        pin = None
                    elif pin is None and fields[1:] == [master.name]:
                        if master.kind is None or master.area is None:
                            fail(f"{path}:{number}: macro {master.name} has no CLASS or SIZE")
                        masters[master.name] = master
                        master = None
                    else:
                        fail(f"{path}:{number}: unexpected END in macro {master.name}")
                elif word in ("PORT", "OBS"):
                    depth.append(word)
                elif depth:
                    continue
                elif word == "PIN":
                    pin = fields[1]
                    master.pins[pin] = ["INOUT", "SIGNAL"]
                elif pin is not None:
                    if word == "DIRECTION":
                        master.pins[pin][0] = fields[1]
                    elif word == "USE":
                        master.pins[pin][1] = fields[1]
                elif word == "CLASS":
                    master.kind = " ".join(fields[1:]).rstrip(" ;")
                elif word == "SIZE":
                    if len(fields) < 4 or fields[2] != "BY":
                        fail(f"{path}:{number}: cannot read '{line.strip()}'")
                    master.area = float(fields[1]) * float(fields[3])
        if master is not None:
            fail(f"{path}: macro {master.name} has no END")
    if not masters:
        fail("the LEFs hold no macro")
    return masters


# DEF

class Layout:
    def __init__(self):
        self.units = None
        self.cells = {}
        self.places = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    layout = Layout()
    section = None
    statement = []
    with opened(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = int(fields[3])
                elif fields[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = fields[0]
                    statement = []
                continue
            if fields[0] == "END" and fields[1:] == [section]:
                if statement:
                    fail(f"{path}:{number}: statement left open at END {section}")
                section = None
                continue
            if fields[0] == "-":
                if statement:
                    fail(f"{path}:{number}: new statement before the last one ended")
                statement = [number, line, False]
            elif not statement:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            elif section != "NETS" or not statement[2]:
                statement[1] += line
            if section == "NETS" and "+" in fields:
                statement[2] = True
            if fields[-1].endswith(";"):
                start, text, _ = statement
                statement = []
                if section == "COMPONENTS":
                    read_component(layout, path, start, text)
                elif section == "PINS":
                    read_port(layout, path, start, text)
                else:
                    read_net(layout, path, start, text)
    if layout.units is None or not layout.cells or not layout.nets:
        fail(f"{path} has no units, components or nets")
    return layout


def read_component(layout, path, number, text):
    fields = text.split()
    if len(fields) < 3:
        fail(f"{path}:{number}: cannot read component '{text.strip()[:80]}'")
    name = plain(fields[1])
    if name in layout.cells:
        fail(f"{path}:{number}: component {name} stands twice")
    layout.cells[name] = fields[2]
    for status in ("PLACED", "FIXED", "FIRM", "COVER"):
        if status in fields:
            at = fields.index(status)
            layout.places[name] = (int(fields[at + 2]), int(fields[at + 3]))


def read_port(layout, path, number, text):
    fields = text.split()
    if "DIRECTION" not in fields:
        fail(f"{path}:{number}: port {fields[1]} has no direction")
    if "SPECIAL" not in fields:
        layout.ports[plain(fields[1])] = fields[fields.index("DIRECTION") + 1]


def read_net(layout, path, number, text):
    head = text.split("+", 1)[0]
    fields = head.split()
    if len(fields) < 2:
        fail(f"{path}:{number}: cannot read net '{text.strip()[:80]}'")
    name = plain(fields[1])
    pins = []
    for instance, pin in CONNECTION.findall(head):
        instance = PORT if instance == "PIN" else plain(instance)
        pins.append((instance, plain(pin)))
        layout.pin_net[(instance, plain(pin))] = name
    layout.nets[name] = pins


# NETLIST

INSTANCE = re.compile(r"^(\S+)\s+(\\\S+\s|\S+)\s*\(")


def read_netlist(path, masters):
    cells = {}
    statement = ""
    with opened(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if not statement and text == "endmodule":
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if words[0] in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            match = INSTANCE.match(" ".join(words))
            if match is None or match.group(1) not in masters:
                fail(f"{path}:{number}: cannot read '{' '.join(words)[:80]}'")
            cells[plain(match.group(2).strip())] = match.group(1)
    if statement.strip():
        fail(f"{path}: statement left open at the end")
    return cells


# SIGN-OFF RESULTS

TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instance_power(path):
    power = {}
    with opened(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            fail(f"{path}:1: header is not {' '.join(TSV_HEADER)}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            if fields[0] in power:
                fail(f"{path}:{number}: instance {fields[0]} stands twice")
            power[fields[0]] = (fields[1], values)
    if not power:
        fail(f"{path} lists no instance")
    return power


def read_figures(paths):
    figures = {}
    for path in paths:
        try:
            with opened(path) as stream:
                figures.update(json.load(stream)["figures"])
        except (json.JSONDecodeError, KeyError) as error:
            fail(f"{path}: no figures ({error})")
    for key in ("power_mw", "cell_area_um2"):
        if key not in figures:
            fail(f"no report gives the figure {key}")
    return figures


def read_macro_power(paths):
    macro_mw = {}
    for path in paths:
        with opened(path) as stream:
            try:
                settings = tomllib.loads(stream.read())
            except tomllib.TOMLDecodeError as error:
                fail(f"{path}: {error}")
        macro_mw.update(settings.get("power", {}).get("macro_mw", {}))
    return macro_mw


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    rates = {}
    with opened(path) as lines:
        for number, line in enumerate(lines, 1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line.strip())
            if match is None:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            rates[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
    if not rates:
        fail(f"{path} sets no activity")
    return rates


# LIBERTY

class Cell:
    def __init__(self):
        self.register = False
        self.clock_gate = False
        self.clock_pins = {}


LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)")
LIBERTY_PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
LIBERTY_VALUE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]+)\"?\s*;")


def read_liberty(paths):
    cells = {}
    voltage = None
    for path in paths:
        unit = None
        cell = pin = None
        pin_depth = 0
        depth = 0
        with opened(path) as lines:
            for line in lines:
                match = LIBERTY_CELL.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell())
                    pin = None
                elif cell is not None:
                    match = LIBERTY_PIN.match(line)
                    if match:
                        pin = [match.group(1), False, None]
                        pin_depth = depth
                    elif re.match(r"^\s*(ff|latch)\s*\(", line):
                        cell.register = True
                    elif "clock_gating_integrated_cell" in line:
                        cell.clock_gate = True
                    elif pin is not None:
                        value = LIBERTY_VALUE.match(line)
                        if value and value.group(1) == "clock" and value.group(2).strip() == "true":
                            pin[1] = True
                        elif value and value.group(1) == "capacitance" and pin[2] is None:
                            pin[2] = float(value.group(2)) * unit
                else:
                    value = LIBERTY_VALUE.match(line)
                    if value and value.group(1) == "nom_voltage":
                        if voltage is not None and abs(voltage - float(value.group(2))) > 1e-9:
                            fail(f"{path}: nominal voltage {value.group(2)} V differs from {voltage} V")
                        voltage = float(value.group(2))
                    unit_match = re.match(r"^\s*capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", line)
                    if unit_match:
                        scale = {"ff": 1e-15, "pf": 1e-12}.get(unit_match.group(2).lower())
                        if scale is None:
                            fail(f"{path}: capacitance unit {unit_match.group(2)}")
                        unit = float(unit_match.group(1)) * scale
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    if pin[1]:
                        if pin[2] is None:
                            fail(f"{path}: clock pin {pin[0]} has no capacitance")
                        cell.clock_pins[pin[0]] = pin[2]
                    pin = None
                if cell is not None and depth <= 1:
                    cell = None
        if unit is None:
            fail(f"{path} has no capacitive_load_unit")
    if voltage is None:
        fail("the Liberty files give no nominal voltage")
    return cells, voltage


# CONNECTIVITY

class Design:
    def __init__(self, layout, masters, liberty):
        self.layout = layout
        self.masters = masters
        self.liberty = liberty
        self.driver = {}
        self.sinks = defaultdict(list)
        for net, pins in layout.nets.items():
            for instance, pin in pins:
                if self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.sinks[net].append((instance, pin))

    def master(self, instance):
        return self.layout.cells[instance]

    def direction(self, instance, pin):
        if instance == PORT:
            # An input port drives its net.
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.layout.ports.get(pin), "INOUT")
        pins = self.masters[self.master(instance)].pins
        if pin not in pins:
            fail(f"{instance} ({self.master(instance)}) has no pin {pin} in the LEFs")
        return pins[pin][0]

    def is_macro(self, instance):
        return instance != PORT and self.masters[self.master(instance)].kind.startswith("BLOCK")

    def cell(self, instance):
        return self.liberty.get(self.master(instance))

    def is_register(self, instance):
        cell = self.cell(instance)
        return cell is not None and cell.register

    def is_clock_gate(self, instance):
        cell = self.cell(instance)
        return cell is not None and cell.clock_gate

    def is_buffer(self, instance):
        return instance != PORT and BUFFER_MASTER.match(self.master(instance)) is not None

    def input_net(self, instance, pin="A"):
        return self.layout.pin_net.get((instance, pin))

    def output_nets(self, instance):
        nets = []
        for pin, (direction, use) in self.masters[self.master(instance)].pins.items():
            if direction == "OUTPUT" and (instance, pin) in self.layout.pin_net:
                nets.append(self.layout.pin_net[(instance, pin)])
        return nets

    def clock_pins(self, instance):
        cell = self.cell(instance)
        return list(cell.clock_pins) if cell is not None else []


# CLOCK NETWORK
# Every register, clock gate and SRAM clock pin is traced back through buffers, inverters and clock gates to
# a port. The cells passed on the way are the clock network.

class ClockSource:
    def __init__(self, root, gate, driver):
        self.root = root
        self.gate = gate
        self.driver = driver


def trace_clocks(design):
    sources = {}
    network = set()

    def source_of(first):
        net = first
        path = []
        found = None
        while found is None:
            if net in sources:
                found = sources[net]
                break
            path.append(net)
            driver = design.driver.get(net)
            if driver is None:
                found = ClockSource(f"undriven:{net}", None, None)
            elif driver[0] == PORT:
                found = ClockSource(driver[1], None, PORT)
            elif design.is_clock_gate(driver[0]):
                network.add(driver[0])
                upstream = source_of(design.input_net(driver[0], "CLK"))
                found = ClockSource(upstream.root, driver[0], driver[0])
            elif design.is_buffer(driver[0]):
                network.add(driver[0])
                net = design.input_net(driver[0])
                if net is None:
                    found = ClockSource(f"open:{driver[0]}", None, driver[0])
            else:
                found = ClockSource(f"logic:{driver[0]}", None, driver[0])
        # The loop stops at the first clock gate, so every net on the path shares its root and gate.
        for net in path:
            driver = design.driver.get(net)
            sources[net] = ClockSource(found.root, found.gate, driver[0] if driver else None)
        return sources[first]

    clocked = {}
    for instance in design.layout.cells:
        for pin in design.clock_pins(instance):
            net = design.layout.pin_net.get((instance, pin))
            if net is not None:
                clocked[(instance, pin)] = source_of(net)
    return clocked, network


def gate_group(gate):
    name = re.sub(r"\[\d+\]", "[*]", gate)
    return re.sub(r"\.(u_gate\.)?u_cell$", "", name)


def clock_group(design, clocked, instance):
    if design.is_macro(instance):
        return "SRAM"
    pins = design.clock_pins(instance)
    if not pins or (instance, pins[0]) not in clocked:
        return "unclocked"
    source = clocked[(instance, pins[0])]
    if source.gate is None:
        return f"{source.root} free-running"
    return f"{source.root} behind {gate_group(source.gate)}"


# GROUPS

def flop_output_driven(design, instance):
    net = design.input_net(instance)
    driver = design.driver.get(net) if net else None
    return driver is not None and driver[0] != PORT and design.is_register(driver[0])


def classify(design, network, released):
    groups = {}
    for instance, master_name in design.layout.cells.items():
        master = design.masters.get(master_name)
        if master is None:
            fail(f"{instance} is a {master_name}, which no LEF defines")
        kind = master.kind
        if kind.startswith("CORE WELLTAP") or kind.startswith("CORE SPACER"):
            group = "physical"
        elif design.cell(instance) is None:
            fail(f"{instance} is a {master_name}, which no Liberty file defines")
        elif kind.startswith("BLOCK"):
            group = "sram"
        elif design.is_clock_gate(instance):
            group = "clock_gates"
        elif instance in network:
            group = "clock_buffers"
        elif design.is_register(instance):
            group = "flops" if released is None or instance in released else "owner_flops"
        elif PORT_BUFFER.match(instance):
            group = "port_buffers"
        elif HOLD_BUFFER.match(instance):
            group = "hold_buffers"
        elif REPAIR_BUFFER.match(instance):
            group = "repair_buffers"
        elif SCAN_ENABLE.match(instance):
            group = "scan_enable"
        elif REBUILT.match(instance):
            group = "rebuilt"
        elif not SYNTHESIZED.match(instance):
            fail(f"{instance} ({master_name}) is of no known origin")
        elif INVERTER_MASTER.match(master_name) and flop_output_driven(design, instance):
            group = "flop_inverters"
        else:
            group = "logic"
        groups[instance] = group
    return groups


# POWER OF THE FLOP CLOCK PINS
# A driver's switching power holds the charge of every pin on its net. The share of the flops' clock pins is
# 0.5 C V^2 times the pin's transition rate, which is 2 f on a free-running clock and the gated rate behind a
# clock gate. It moves from the clock net's driver to a row of its own.

def clock_pin_power(design, clocked, voltage, rates, periods):
    moved = defaultdict(float)
    full_rate = 0.0
    pins = 0
    for (instance, pin), source in clocked.items():
        # A pin on a port's own net has its switching power nowhere in the table.
        if design.is_macro(instance) or design.is_clock_gate(instance) or source.driver in (None, PORT):
            continue
        capacitance = design.cell(instance).clock_pins[pin]
        if rates is not None and source.root in rates:
            rate = rates[source.root]
        elif source.root in periods:
            rate = 2.0 / (periods[source.root] * 1e-9)
        else:
            fail(f"{instance}/{pin} is clocked from {source.root}, which has no period or activity")
        full_rate += 0.5 * capacitance * voltage ** 2 * rate
        if rates is not None:
            key = f"{instance}.{pin}"
            if key not in rates:
                fail(f"the activity file has no rate for {key}")
            rate = rates[key]
        moved[source.driver] += 0.5 * capacitance * voltage ** 2 * rate
        pins += 1
    return moved, full_rate, pins


# TABLES

def rows_of(groups, design, power, moved, macro_mw, own):
    rows = {key: {"count": 0, "area": 0.0, "power": [0.0, 0.0, 0.0, 0.0],
                  "own_count": 0, "own_area": 0.0, "own_power": 0.0} for key, _ in GROUPS}

    def add(key, instance, area, values, count=1):
        row = rows[key]
        row["count"] += count
        row["area"] += area
        for index, value in enumerate(values):
            row["power"][index] += value
        if own is not None and instance in own and key != "physical":
            row["own_count"] += count
            row["own_area"] += area
            row["own_power"] += values[3]

    for instance, group in groups.items():
        internal, switching, leakage, total = power[instance][1]
        shifted = moved.get(instance, 0.0)
        if shifted > switching * 1.0001:
            fail(f"the clock pins on the net of {instance} take {shifted:.3e} W, more than its switching "
                 f"power {switching:.3e} W")
        add(group, instance, design.masters[design.master(instance)].area,
            [internal, switching - shifted, leakage, total - shifted])
        if shifted:
            add("clock_pins", instance, 0.0, [0.0, shifted, 0.0, shifted], count=0)
        if group == "sram":
            array = macro_mw.get(design.master(instance), 0.0) * 1e-3
            add("sram_array", instance, 0.0, [0.0, 0.0, 0.0, array], count=0)
    return rows


def print_table(rows, own, pins, full_rate):
    header = f"{'group':<40} {'cells':>7} {'area um2':>10} {'int mW':>8} {'sw mW':>8} {'leak mW':>8} {'total mW':>9}"
    if own is not None:
        header += f" | {'ECO cells':>9} {'ECO um2':>9} {'ECO mW':>8}"
    print(header)
    sums = {"count": 0, "area": 0.0, "power": [0.0] * 4, "own_count": 0, "own_area": 0.0, "own_power": 0.0}
    for key, title in GROUPS:
        row = rows[key]
        count = pins if key == "clock_pins" else row["count"]
        line = (f"{title:<40} {count:>7} {row['area']:>10.1f} "
                + " ".join(f"{value * 1e3:>8.3f}" for value in row["power"][:3])
                + f" {row['power'][3] * 1e3:>9.3f}")
        if own is not None:
            line += f" | {row['own_count']:>9} {row['own_area']:>9.1f} {row['own_power'] * 1e3:>8.3f}"
        print(line)
        sums["count"] += row["count"]
        sums["area"] += row["area"]
        for index in range(4):
            sums["power"][index] += row["power"][index]
        for field in ("own_count", "own_area", "own_power"):
            sums[field] += row[field]
    line = (f"{'Total':<40} {sums['count']:>7} {sums['area']:>10.1f} "
            + " ".join(f"{value * 1e3:>8.3f}" for value in sums["power"][:3])
            + f" {sums['power'][3] * 1e3:>9.3f}")
    if own is not None:
        line += f" | {sums['own_count']:>9} {sums['own_area']:>9.1f} {sums['own_power'] * 1e3:>8.3f}"
    print(line)
    print(f"flop clock pins: {pins} pins, {rows['clock_pins']['power'][3] * 1e3:.3f} mW at the workload's rates, "
          f"{full_rate * 1e3:.3f} mW at 0.5 C V^2 2f on every pin")
    return sums


def check_totals(rows, sums, figures, tolerance):
    power = sums["power"][3] * 1e3
    area = sums["area"] - rows["physical"]["area"] - rows["sram"]["area"]
    results = []
    for name, mine, theirs in (("power_mw", power, figures["power_mw"]),
                               ("cell_area_um2", area, figures["cell_area_um2"])):
        difference = (mine - theirs) / theirs
        results.append(f"{name}: {mine:.4f} here, {theirs:.4f} by sign-off ({difference * 100:+.4f}%)")
        if abs(difference) > tolerance:
            print("\n".join(results))
            fail(f"{name} is {mine:.4f} here and {theirs:.4f} by sign-off, {difference * 100:+.3f}%")
    for name in ("internal", "switching", "leakage"):
        key = f"{name}_power_mw"
        if key in figures:
            index = ("internal", "switching", "leakage").index(name)
            mine = sums["power"][index] * 1e3
            results.append(f"{key}: {mine:.4f} here, {figures[key]:.4f} by sign-off")
    print("\n".join(results))



# FLOPS BY CLOCK
# The flops' internal power is mostly that of their clock pins, so it follows how often their clock runs.

def flop_clocks(design, clocked, groups, power):
    rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for instance, group in groups.items():
        if group not in ("flops", "owner_flops"):
            continue
        pin = design.clock_pins(instance)[0]
        source = clocked[(instance, pin)]
        label = (group, source.root, "free-running" if source.gate is None else "gated")
        row = rows[label]
        row[0] += 1
        row[1] += power[instance][1][0]
        row[2] += power[instance][1][3]
    print("flops by clock (flops, internal mW, total mW)")
    for (group, root, kind), row in sorted(rows.items()):
        print(f"  {group:<12} {root:<9} {kind:<13} {row[0]:>6} {row[1] * 1e3:>8.3f} {row[2] * 1e3:>8.3f}")

# HOLD BUFFER CHAINS
# Hold buffers that feed each other make one chain. Its start and ends are found through the other buffers
# and inverters around it, and each end is judged by the pin it reaches and the clock of that register.

def through_buffers(design, net, skip, upstream):
    seen = set()
    nets = [net]
    found = []
    while nets:
        net = nets.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if upstream:
            driver = design.driver.get(net)
            if driver is None:
                found.append(("undriven", None))
            elif driver[0] in skip:
                continue
            elif driver[0] != PORT and design.is_buffer(driver[0]):
                nets.append(design.input_net(driver[0]))
            else:
                found.append(driver)
            continue
        for instance, pin in design.sinks.get(net, []):
            if instance in skip:
                continue
            if instance != PORT and design.is_buffer(instance):
                nets.extend(design.output_nets(instance))
            else:
                found.append((instance, pin))
    return found


def end_kind(design, instance, pin):
    if instance == PORT:
        return "output port"
    if instance == "undriven":
        return "undriven"
    if design.is_macro(instance):
        return "SRAM pin"
    if design.is_clock_gate(instance):
        return f"clock gate {pin}"
    if design.is_register(instance):
        return {"SI": "flop SI", "D": "flop D", "SE": "flop SE"}.get(pin, f"flop {pin}")
    return "logic"


def start_kind(design, instance, pin):
    if instance == PORT:
        return "input port"
    if instance == "undriven":
        return "undriven"
    if design.is_macro(instance):
        return "SRAM output"
    if design.is_register(instance):
        return "flop QN"
    return "logic"


def hold_report(design, clocked, groups, power, own):
    holds = [name for name, group in groups.items() if group == "hold_buffers"]
    parent = {name: name for name in holds}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name in holds:
        for net in design.output_nets(name):
            for instance, pin in design.sinks.get(net, []):
                if instance in parent:
                    parent[root(instance)] = root(name)
    chains = defaultdict(list)
    for name in holds:
        chains[root(name)].append(name)

    by_end = defaultdict(lambda: [0, 0, 0.0, 0.0, 0])
    by_start = Counter()
    skew = Counter()
    mixed = 0
    for members in chains.values():
        inside = set(members)
        heads = [name for name in members
                 if design.driver.get(design.input_net(name), (None,))[0] not in inside]
        starts = set()
        for head in heads:
            for instance, pin in through_buffers(design, design.input_net(head), inside, True):
                starts.add((instance, pin))
        ends = set()
        for name in members:
            for net in design.output_nets(name):
                for instance, pin in through_buffers(design, net, inside, False):
                    ends.add((instance, pin))
        labels = set()
        for instance, pin in ends:
            kind = end_kind(design, instance, pin)
            if kind in ("output port", "undriven", "logic"):
                group = "-"
            elif design.is_clock_gate(instance):
                group = clock_group(design, clocked, instance).split(" behind ")[0] + " (gate)"
            else:
                group = clock_group(design, clocked, instance)
            labels.add((kind, group))
        # A chain that also feeds logic beside its one register or SRAM end is counted at that end.
        if len(labels) > 1:
            labels = {label for label in labels if label[0] != "logic"} or labels
        if len(labels) != 1:
            mixed += 1
        kind, group = sorted(labels)[0] if len(labels) == 1 else ("mixed", "-")
        row = by_end[(kind, group)]
        row[0] += 1
        row[1] += len(members)
        row[2] += sum(design.masters[design.master(name)].area for name in members)
        row[3] += sum(power[name][1][3] for name in members)
        row[4] += sum(1 for name in members if own is not None and name in own)
        start_kinds = {start_kind(design, instance, pin) for instance, pin in starts}
        by_start[(" + ".join(sorted(start_kinds)), kind)] += len(members)

        # Launch and capture of a register-to-register chain on one leaf, or on two.
        launches = [instance for instance, pin in starts if instance not in (PORT, "undriven")
                    and design.is_register(instance)]
        captures = [instance for instance, pin in ends if instance not in (PORT, "undriven")
                    and design.is_register(instance)]
        if len(launches) == 1 and len(captures) == 1:
            launch = clocked.get((launches[0], design.clock_pins(launches[0])[0]))
            capture = clocked.get((captures[0], design.clock_pins(captures[0])[0]))
            if launch.root != capture.root:
                relation = "other clock"
            elif launch.driver == capture.driver:
                relation = "same leaf net"
            elif launch.gate == capture.gate:
                relation = "same gate or both free-running, other leaf"
            else:
                relation = "other gate"
            skew[(kind, relation)] += len(members)

    print()
    print(f"hold buffers: {len(holds)} in {len(chains)} chains ({mixed} chains reach registers or SRAMs of "
          f"several kinds)")
    header = f"{'end':<14} {'capture clock':<62} {'chains':>6} {'buffers':>7} {'um2':>7} {'mW':>7}"
    if own is not None:
        header += f" {'ECO':>5}"
    print(header)
    for (kind, group), row in sorted(by_end.items(), key=lambda item: -item[1][1]):
        line = f"{kind:<14} {group:<62} {row[0]:>6} {row[1]:>7} {row[2]:>7.1f} {row[3] * 1e3:>7.3f}"
        if own is not None:
            line += f" {row[4]:>5}"
        print(line)
    print("hold buffers by chain start and end")
    for (start, kind), count in sorted(by_start.items(), key=lambda item: -item[1]):
        print(f"  {start:<30} {kind:<14} {count:>6}")
    print("hold buffers of register-to-register chains by launch and capture clock")
    for (kind, relation), count in sorted(skew.items(), key=lambda item: -item[1]):
        print(f"  {kind:<14} {relation:<45} {count:>6}")


# REPAIR BUFFERS BY STAGE AND NET
# Each repair buffer is dated by the first stage database that holds its name. The repairs share one name
# counter, so within a stage the buffers of each repair command take consecutive numbers in the order of the
# stage's log, and a command that inserted N buffers owns the N numbers from its first one.

FOUND = re.compile(r"RSZ-00(34|35|36|37)\] Found (\d+) (slew|capacitance|fanout|long wire)")
INSERTED = re.compile(r"RSZ-00(38|40)\] Inserted (\d+) buffers")
LIMITS = {"slew": "transition", "capacitance": "load", "fanout": "fanout", "long wire": "wire length"}


def read_stage_log(path):
    events = []
    found = {}
    with opened(path) as lines:
        for line in lines:
            if line.startswith("repair_design"):
                found = {}
            match = FOUND.search(line)
            if match:
                found[LIMITS[match.group(3)]] = int(match.group(2))
                continue
            match = INSERTED.search(line)
            if match and match.group(1) == "38":
                limits = ", ".join(sorted(found, key=lambda limit: -found[limit])) or "design limits"
                events.append((limits, int(match.group(2))))
                found = {}
            elif match:
                events.append(("setup", int(match.group(2))))
            elif "GPL-0107" in line and not any(event[0].startswith("placement") for event in events):
                events.append(("placement: limits and setup", None))
    return events


def read_stages(options):
    stages = []
    for option in options:
        if "=" not in option:
            fail(f"--stage {option} is not NAME=INSTANCES[,LOG]")
        name, files = option.split("=", 1)
        files = files.split(",")
        names = set()
        with opened(files[0]) as lines:
            for number, line in enumerate(lines, 1):
                fields = line.split()
                if len(fields) != 2:
                    fail(f"{files[0]}:{number}: cannot read '{line.strip()[:80]}'")
                names.add(plain(fields[0]))
        if not names:
            fail(f"{files[0]} lists no instance")
        events = read_stage_log(files[1]) if len(files) > 1 else None
        stages.append((name, names, events))
    return stages


def repair_limits(stages, buffers):
    limit = {}
    stage_of = {}
    for instance in buffers:
        for name, names, events in stages:
            if instance in names:
                stage_of[instance] = name
                break
        else:
            fail(f"{instance} is in no stage database")
    for name, names, events in stages:
        new = sorted((int(NUMBERED.match(instance).group(2)), instance)
                     for instance in buffers if stage_of[instance] == name)
        if not new:
            continue
        if not events:
            fail(f"stage {name} adds {len(new)} repair buffers, and its log names no repair that inserted any")
        bounded = [event for event in events if event[1] is not None][:-1]
        last = events[-1][0]
        at = 0
        for label, count in bounded:
            if at >= len(new):
                break
            end = new[at][0] + count - 1
            while at < len(new) and new[at][0] <= end:
                limit[new[at][1]] = label
                at += 1
        for number, instance in new[at:]:
            limit[instance] = last
    for instance in buffers:
        if instance.startswith("wire"):
            limit[instance] = "wire length"
    return stage_of, limit


def repair_report(design, groups, power, own, options):
    stages = read_stages(options)
    buffers = [name for name, group in groups.items() if group == "repair_buffers"]
    stage_of, limit = repair_limits(stages, buffers)
    inside = {name for name, group in groups.items() if group in ("repair_buffers", "hold_buffers")}

    # Each tree of repair and hold buffers hangs from the net of one original driver.
    root_of = {}
    trees = defaultdict(list)
    for name in buffers:
        net = design.input_net(name)
        while True:
            driver = design.driver.get(net)
            if driver is None or driver[0] not in inside:
                break
            net = design.input_net(driver[0])
        root_of[name] = net
        trees[net].append(name)
    kinds = {}
    leaves_of = {}
    units = design.layout.units
    for net in trees:
        leaves = through_buffers(design, net, set(), False)
        leaves = [(instance, pin) for instance, pin in leaves]
        driver = design.driver.get(net, ("undriven", None))
        leaves_of[net] = (driver, leaves)
        instances = [instance for instance, pin in leaves + [driver] if instance not in (PORT, "undriven")]
        places = [design.layout.places[instance] for instance in instances if instance in design.layout.places]
        span = 0.0
        if places:
            xs = [x for x, y in places]
            ys = [y for x, y in places]
            span = (max(xs) - min(xs) + max(ys) - min(ys)) / units
        ported = driver[0] == PORT or PORT_BUFFER.match(driver[0] or "") or any(
            instance == PORT or PORT_BUFFER.match(instance) for instance, pin in leaves)
        if ported:
            kind = "port"
        elif any(design.is_macro(instance) for instance, pin in leaves) or design.is_macro(driver[0]):
            kind = "SRAM pins"
        elif len(leaves) >= HIGH_FANOUT:
            kind = f"fanout {HIGH_FANOUT} or more"
        elif span >= LONG_WIRE:
            kind = f"span {LONG_WIRE:.0f} um or more"
        else:
            kind = "short, low fanout"
        kinds[net] = (kind, len(leaves), span)

    def table(title, key):
        rows = defaultdict(lambda: [0, 0.0, 0.0, 0])
        for name in buffers:
            row = rows[key(name)]
            row[0] += 1
            row[1] += design.masters[design.master(name)].area
            row[2] += power[name][1][3]
            row[3] += 1 if own is not None and name in own else 0
        print(title)
        for label, row in sorted(rows.items(), key=lambda item: -item[1][0]):
            line = f"  {' / '.join(label):<70} {row[0]:>6} {row[1]:>8.1f} {row[2] * 1e3:>7.3f}"
            if own is not None:
                line += f" {row[3]:>6}"
            print(line)

    print()
    print(f"repair buffers: {len(buffers)} on {len(trees)} nets (columns: buffers, um2, mW"
          + (", of them the ECO's)" if own is not None else ")"))
    table("by stage and limit", lambda name: (stage_of[name], limit[name]))
    table("by limit", lambda name: (limit[name],))
    table("by net kind", lambda name: (kinds[root_of[name]][0],))
    table("by limit and net kind", lambda name: (limit[name], kinds[root_of[name]][0]))
    print("nets with the most repair buffers")
    ranked = sorted(trees, key=lambda net: -len(trees[net]))[:15]
    for net in ranked:
        driver, leaves = leaves_of[net]
        kind, count, span = kinds[net]
        source = driver[1] if driver[0] == PORT else f"{driver[0]}/{driver[1]}"
        families = Counter("port" if instance == PORT else FAMILY.split(design.master(instance))[0] + "/" + pin
                           for instance, pin in leaves)
        family, most = families.most_common(1)[0]
        print(f"  {len(trees[net]):>4} buffers  {count:>4} loads ({most} {family})  span {span:>6.1f} um  "
              f"{kind:<20} {source}")


# CROSS-CHECKS

def check_instances(design, power, netlist):
    cells = design.layout.cells
    missing = [name for name in cells if name not in power]
    extra = [name for name in power if name not in cells]
    if missing or extra:
        fail(f"{len(missing)} DEF instances not in the power table (such as {missing[:3]}), "
             f"{len(extra)} power table instances not in the DEF (such as {extra[:3]})")
    changed = [name for name, master in cells.items() if power[name][0] != master]
    if changed:
        fail(f"{len(changed)} instances have another cell in the power table, such as {changed[0]}")
    placed = {name for name, master in cells.items()
              if not design.masters[master].kind.startswith(("CORE WELLTAP", "CORE SPACER"))}
    missing = sorted(placed - set(netlist))
    extra = sorted(set(netlist) - placed)
    if missing or extra:
        fail(f"{len(missing)} DEF cells not in the netlist (such as {missing[:3]}), "
             f"{len(extra)} netlist cells not in the DEF (such as {extra[:3]})")
    changed = [name for name in placed if netlist[name] != cells[name]]
    if changed:
        fail(f"{len(changed)} instances have another cell in the netlist, such as {changed[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--report", action="append", required=True,
                        help="sign-off's report.json of the power and the placement checks")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the power corner")
    parser.add_argument("--config", action="append", default=[], help="TOML with [power] macro_mw")
    parser.add_argument("--activity", help="sign-off's activity/activity.tcl")
    parser.add_argument("--released", help="routed DEF of the release that an ECO starts from")
    parser.add_argument("--tolerance", type=float, default=0.005)
    parser.add_argument("--hold", action="store_true", help="hold buffer chains by end and clock")
    parser.add_argument("--stage", action="append", default=[],
                        help="NAME=INSTANCES[,LOG], in flow order, for the stage of each repair buffer")
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    liberty, voltage = read_liberty(arguments.liberty)
    layout = read_def(arguments.layout)
    netlist = read_netlist(arguments.netlist, masters)
    power = read_instance_power(arguments.instances)
    figures = read_figures(arguments.report)
    macro_mw = read_macro_power(arguments.config)
    rates = read_activity(arguments.activity) if arguments.activity else None
    released = set(read_def(arguments.released).cells) if arguments.released else None

    design = Design(layout, masters, liberty)
    check_instances(design, power, netlist)
    clocked, network = trace_clocks(design)
    roots = Counter(source.root for source in clocked.values())
    strays = [root for root in roots if ":" in root]
    if strays:
        fail(f"clock pins reach no port: {strays[:3]}")
    periods = {key[len("period_"):-len("_ns")]: value for key, value in figures.items()
               if key.startswith("period_") and key.endswith("_ns") and key != "period_ns"}
    moved, full_rate, pins = clock_pin_power(design, clocked, voltage, rates, periods)
    groups = classify(design, network, released)
    own = None if released is None else {name for name in layout.cells if name not in released}

    print(f"layout {arguments.layout}")
    print(f"clock roots: " + ", ".join(f"{root} {count} pins" for root, count in sorted(roots.items())))
    frequencies = {root: (rates[root] / 2 if rates and root in rates else 1e9 / periods.get(root, float("nan")))
                   for root in roots}
    print(f"supply {voltage} V; clocks " + ", ".join(f"{root} {value / 1e6:.1f} MHz"
                                                    for root, value in sorted(frequencies.items())))
    rows = rows_of(groups, design, power, moved, macro_mw, own)
    sums = print_table(rows, own, pins, full_rate)
    check_totals(rows, sums, figures, arguments.tolerance)
    flop_clocks(design, clocked, groups, power)
    if arguments.hold:
        hold_report(design, clocked, groups, power, own)
    if arguments.stage:
        repair_report(design, groups, power, own, arguments.stage)


if __name__ == "__main__":
    main()
