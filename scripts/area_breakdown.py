#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict

TOLERANCE_UM2 = 0.1
ENABLE_LOADS = 32
# The slot vectors of the loop stage fan out to all eight bitmap banks (rtl/rrg_sel_repeat.sv).
WINDOW = re.compile(r"^u_sel_repeat\.op_(first|start|old|sack|single)_(above|at)\[")
# The rrg_reset_sync instances of rtl/rrg.sv.
RESET_UNITS = ("u_core_reset", "u_reg_reset", "u_core_up")


def fail(message):
    print(f"area_breakdown: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# FACTS

FIELDS = {
    "design": 8, "cell": 5, "macro": 3, "physical": 4, "master": 2, "repair": 16, "trials": 7,
    "hold": 10, "delay": 3, "hold_time": 1,
}


def read_facts(path, role):
    facts = defaultdict(list)
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind, values = fields[0], fields[1:]
            if kind not in FIELDS or len(values) != FIELDS[kind]:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            facts[kind].append(values)
    if len(facts["design"]) != 1:
        fail(f"{path} has no design line, so its {role} pass did not finish")
    if facts["design"][0][1] != role:
        fail(f"{path} is of the {facts['design'][0][1]} pass, not the {role} pass")
    return facts


# TABLES

def number(value, digits=1):
    if isinstance(value, float):
        return f"{value:,.{digits}f}"
    if isinstance(value, int):
        return f"{value:,}"
    return str(value)


def table(title, header, rows):
    cells = [[number(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in [header] + cells) for column in range(len(header))]

    def line(row):
        text = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(text).rstrip()

    print()
    print(title)
    print(line(header))
    for row in cells:
        print(line(row))


def size_of(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def threshold_of(master):
    match = re.search(r"_ASAP7_75t_(\w+)$", master)
    return match.group(1) if match else ""


# CELL AREA BY GROUP

GROUPS = [
    ("scan_flop", "Scan flops"),
    ("flop", "Other flops"),
    ("clock_gate", "Clock gates"),
    ("clock_tree", "Clock tree buffers and inverters"),
    ("repair", "Repair buffers"),
    ("hold", "Hold buffers"),
    ("port_buffer", "Port buffers"),
    ("scan_enable", "Scan enable tree"),
]

FAMILIES = [
    ("inverters", r"^(INV|CKINV)"),
    ("buffers", r"^(BUF|HB)"),
    ("NAND and NOR", r"^(NAND|NOR)\d"),
    ("AOI and OAI", r"^(AOI|OAI)\d"),
    ("AND and OR", r"^(AND|OR)\d"),
    ("AO and OA", r"^(AO|OA)\d"),
    ("XOR, XNOR, majority, adders", r"^(XOR|XNOR|MAJ|FA|HA)"),
    ("tie cells", r"^TIE"),
]


def family_of(master):
    for name, pattern in FAMILIES:
        if re.match(pattern, master):
            return name
    return "other"


def area_table(design, facts):
    total_area = float(design[4])
    total_count = int(design[5])
    rows = defaultdict(lambda: [0, 0.0])
    for name, master, area, group, prefix in facts["cell"]:
        key = group if group != "logic" else "logic " + family_of(master)
        rows[key][0] += 1
        rows[key][1] += float(area)
    count = sum(row[0] for row in rows.values())
    area = sum(row[1] for row in rows.values())
    if count != total_count or abs(area - total_area) > TOLERANCE_UM2:
        fail(f"the groups hold {count} cells and {area:.4f} um2, the design {total_count} cells and "
             f"{total_area:.4f} um2")
    known = {key for key, title in GROUPS} | {"logic " + name for name, pattern in FAMILIES} | {"logic other"}
    if set(rows) - known:
        fail(f"cells of unknown groups {sorted(set(rows) - known)}")

    out = []
    for key, title in GROUPS:
        count, area = rows.get(key, [0, 0.0])
        out.append([title, count, area, f"{100 * area / total_area:.1f}"])
    logic = [rows.get("logic " + name, [0, 0.0]) for name, pattern in FAMILIES + [("other", "")]]
    logic_count = sum(row[0] for row in logic)
    logic_area = sum(row[1] for row in logic)
    out.append(["Logic", logic_count, logic_area, f"{100 * logic_area / total_area:.1f}"])
    for (name, pattern), (count, area) in zip(FAMILIES + [("other", "")], logic):
        out.append([f"  {name}", count, area, f"{100 * area / total_area:.1f}"])
    out.append(["Total standard cells", total_count, total_area, "100.0"])
    table("Cell area by group (um2)", ["group", "cells", "um2", "%"], out)
    rebuilt = [float(area) for name, master, area, group, prefix in facts["cell"] if prefix == "remap"]
    print(f"Logic holds {len(rebuilt):,} cells ({sum(rebuilt):,.1f} um2) that setup repair rebuilt (remap).")
    print(f"The groups add up to {sum(r[1] for r in rows.values()):,.4f} um2 against the design's "
          f"{total_area:,.4f} um2 (within {TOLERANCE_UM2} um2).")

    outside = defaultdict(lambda: [0, 0.0])
    for name, master, area, kind in facts["physical"]:
        outside[kind][0] += 1
        outside[kind][1] += float(area)
    for name, master, area in facts["macro"]:
        outside["macro"][0] += 1
        outside["macro"][1] += float(area)
    table("Outside the cell area", ["cells", "count", "um2"],
          [["Taps and endcaps", *outside["tap"]], ["Fill and decap", *outside["fill"]],
           ["SRAM macros", *outside["macro"]]])

    prefixes = defaultdict(lambda: [0, 0.0])
    for name, master, area, group, prefix in facts["cell"]:
        if re.match(r"^(BUF|HB|INV|CKINV)", master):
            prefixes[(prefix, group)][0] += 1
            prefixes[(prefix, group)][1] += float(area)
    table("Buffer and inverter instances by name prefix", ["prefix", "group", "cells", "um2"],
          [[prefix, group, count, area]
           for (prefix, group), (count, area) in sorted(prefixes.items(), key=lambda item: -item[1][1])])


# REPAIR BUFFERS

LIMITS = ["placement", "transition", "capacitance", "fanout", "wire length", "setup"]
PREFIX_LIMITS = {
    "load_slew": "transition", "max_cap": "capacitance", "wire": "wire length", "max_length": "wire length",
    "rebuffer": "setup", "split": "setup", "gain": "setup",
}
NET_GROUPS = [
    ("enable", f"{ENABLE_LOADS}+ loads"), ("window", "window"), ("port", "port"), ("reset", "reset"),
    ("other", "other"),
]


def net_group(kind, driver, loads, outward):
    if kind == "port" or outward:
        return "port"
    if WINDOW.match(driver):
        return "window"
    if driver.startswith(tuple(unit + "." for unit in RESET_UNITS)):
        return "reset"
    if loads >= ENABLE_LOADS:
        return "enable"
    return "other"


class Repair:
    def __init__(self, values):
        (self.name, self.master, area, self.prefix, number, kind, self.driver, loads, outward, self.smallest,
         smallest_area, slew_before, slew_after, slack_before, slack_after, self.method) = values
        self.area = float(area)
        self.number = int(number)
        self.loads = int(loads)
        self.group = net_group(kind, self.driver, self.loads, outward == "1")
        self.smallest_area = float(smallest_area)
        self.slew_before = float(slew_before)
        self.slew_after = float(slew_after)
        self.slack_after = float(slack_after)
        self.limit = None


def read_repairs(facts):
    repairs = [Repair(values) for values in facts["repair"]]
    # The resizer numbers every new instance from one counter. Timing-driven placement makes
    # the first rebuffer buffers, and the first load_slew buffer comes from the design repair
    # that follows it, so a rebuffer numbered below that is the placement's own.
    first_repair = min((repair.number for repair in repairs if repair.prefix == "load_slew"), default=None)
    for repair in repairs:
        if repair.prefix not in PREFIX_LIMITS:
            fail(f"repair buffer {repair.name} has a prefix of no known limit")
        repair.limit = PREFIX_LIMITS[repair.prefix]
        if repair.prefix == "rebuffer":
            if first_repair is None:
                fail("no load_slew buffer dates the rebuffer buffers")
            if repair.number < first_repair:
                repair.limit = "placement"
    return repairs, first_repair


def repair_tables(repairs, first_repair):
    cells = defaultdict(lambda: [0, 0.0])
    for repair in repairs:
        for key in ((repair.limit, repair.group), (repair.limit, "total"), ("total", repair.group),
                    ("total", "total")):
            cells[key][0] += 1
            cells[key][1] += repair.area
    header = ["limit"]
    for key, title in NET_GROUPS + [("total", "total")]:
        header += [title, "um2"]
    rows = []
    for limit in LIMITS + ["total"]:
        row = [limit]
        for key, title in NET_GROUPS + [("total", "total")]:
            row += cells[(limit, key)]
        rows.append(row)
    table("Repair buffers by limit and net group (cells, um2)", header, rows)
    print(f"Limits by prefix: rebuffer numbered below {first_repair} (the first load_slew) is placement, "
          "later rebuffer, split and gain setup, load_slew transition, max_cap capacitance, wire and "
          "max_length wire length. No prefix stands for fanout.")

    sizes = defaultdict(lambda: [0, 0.0])
    areas = {}
    for repair in repairs:
        size = size_of(repair.master)
        areas[size] = repair.area
        for key in ((size, repair.limit), (size, "total")):
            sizes[key][0] += 1
            sizes[key][1] += repair.area
    order = sorted(areas, key=lambda size: (not re.match(r"^(BUF|HB)", size), areas[size], size))
    header = ["size"]
    for limit in LIMITS + ["total"]:
        header += [limit, "um2"]
    rows = []
    for size in order:
        row = [size]
        for limit in LIMITS + ["total"]:
            row += sizes[(size, limit)]
        rows.append(row)
    table("Repair buffers by size and limit (cells, um2)", header, rows)

    nets = defaultdict(lambda: [0, 0.0, 0, ""])
    for repair in repairs:
        net = nets[repair.driver]
        net[0] += 1
        net[1] += repair.area
        net[2] = repair.loads
        net[3] = repair.group
    top = sorted(nets.items(), key=lambda item: -item[1][0])[:15]
    table("Nets with the most repair buffers", ["driver", "group", "loads", "buffers", "um2"],
          [[driver, group, loads, count, area] for driver, (count, area, loads, group) in top])


def smallest_tables(repairs, facts):
    buffers, trials, full, seconds, slew_limit, slack_bar, slack_band = facts["trials"][0]
    slack_bar = float(slack_bar)
    rows = []
    for limit in LIMITS + ["total"]:
        chosen = [repair for repair in repairs if limit in ("total", repair.limit)]
        smaller = [repair for repair in chosen if repair.smallest_area < repair.area - 1e-6]
        kept = [repair for repair in smaller if repair.slack_after >= slack_bar]
        rows.append([limit, len(chosen), sum((repair.area for repair in chosen), 0.0), len(smaller),
                     sum((repair.area - repair.smallest_area for repair in smaller), 0.0), len(kept),
                     sum((repair.area - repair.smallest_area for repair in kept), 0.0)])
    table(f"Smallest size that keeps every slew within {float(slew_limit):.0f} ps at SS, one buffer at a time",
          ["limit", "buffers", "um2", "smaller", "saved um2", f"slack >= +{slack_bar:.0f} ps", "saved um2"], rows)

    rows = []
    for key, title in NET_GROUPS:
        chosen = [repair for repair in repairs if repair.group == key]
        smaller = [repair for repair in chosen if repair.smallest_area < repair.area - 1e-6]
        kept = [repair for repair in smaller if repair.slack_after >= slack_bar]
        rows.append([title, len(chosen), len(smaller), sum((repair.area - repair.smallest_area for repair in smaller), 0.0),
                     len(kept), sum((repair.area - repair.smallest_area for repair in kept), 0.0)])
    table("Smallest size by net group", ["net group", "buffers", "smaller", "saved um2",
                                         f"slack >= +{slack_bar:.0f} ps", "saved um2"], rows)

    moves = Counter()
    saved = defaultdict(float)
    for repair in repairs:
        if repair.smallest_area < repair.area - 1e-6:
            key = (size_of(repair.master), size_of(repair.smallest))
            moves[key] += 1
            saved[key] += repair.area - repair.smallest_area
    table("Size changes, the most common", ["from", "to", "buffers", "saved um2"],
          [[old, new, count, saved[(old, new)]] for (old, new), count in moves.most_common(20)])

    over = sum(1 for repair in repairs if repair.slew_before > float(slew_limit))
    methods = Counter(repair.method for repair in repairs if repair.smallest_area < repair.area - 1e-6)
    print(f"{int(buffers):,} repair buffers, {int(trials):,} trials in {float(seconds):.1f} s, {over} over "
          f"{float(slew_limit):.0f} ps before any trial. The slack after a trial is the slack before less the "
          f"rise in arrival at the output pin ({methods['arrival']:,} buffers), or a full slack query within "
          f"{float(slack_band):.0f} ps of the bar ({methods['full']:,} buffers). The savings do not add up "
          "exactly, since each buffer was tried with all others at their own sizes.")


# HOLD BUFFERS

def unit_of(name, port):
    if port:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    if "/" in name:
        name = name.rsplit("/", 1)[0]
    match = re.match(r"^(.*)\.g_slice\[\d+\]\.value\[\d+\]", name)
    if match:
        return match.group(1)
    name = re.sub(r"\.u_macro$", "", name)
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def starred(unit):
    return re.sub(r"\[\d+\]", "[*]", unit)


class Hold:
    def __init__(self, values):
        (self.name, self.master, area, self.chain, self.next, self.endpoint, self.end_kind, self.launch,
         self.relation, slack) = values
        self.area = float(area)
        self.slack = float(slack) if slack not in ("-", "unconstrained") else None
        self.capture_unit = unit_of(self.endpoint, self.end_kind == "output port") if self.endpoint != "-" else "-"
        self.launch_unit = unit_of(self.launch, self.relation == "input port") if self.launch != "-" else "-"


COMPLETION_CHAIN = (
    [("port cmp_data", "u_cmp_ingress.u_beat_0"), ("u_cmp_ingress.u_beat_0", "u_cmp_ingress.g_beat[1].u_beat")]
    + [(f"u_cmp_ingress.g_beat[{stage - 1}].u_beat", f"u_cmp_ingress.g_beat[{stage}].u_beat") for stage in range(2, 7)]
    + [("u_cmp_ingress.g_beat[6].u_beat", "u_egress.u_stage"), ("u_egress.u_stage", "u_egress.u_skid"),
       ("u_egress.u_stage", "u_egress.u_out"), ("u_egress.u_skid", "u_egress.u_out"),
       ("u_egress.u_out", "port egr_data"), ("u_egress.u_out", "port egr_hdr")])

ACK_CHAIN = [("port ack_data", "u_sel_repeat.u_skid"), ("port ack_data", "u_sel_repeat.u_record"),
             ("u_sel_repeat.u_skid", "u_sel_repeat.u_record"), ("u_sel_repeat.u_record", "*")]

RELATIONS = ["same leaf", "same clock gate", "different clock gates", "gated and free-running",
             "free-running, other leaves", "input port", "output port", "other clock", "unconstrained"]


def hold_tables(facts):
    holds = [Hold(values) for values in facts["hold"]]
    if not holds:
        fail("the fast pass found no hold buffer")

    groups = defaultdict(lambda: [0, 0.0, set(), set()])
    for hold in holds:
        if hold.end_kind == "output port":
            key = ("output ports", hold.end_kind)
        else:
            key = (starred(hold.capture_unit), hold.end_kind)
        groups[key][0] += 1
        groups[key][1] += hold.area
        groups[key][2].add(hold.chain)
        groups[key][3].add(hold.endpoint)
    ranked = sorted(groups.items(), key=lambda item: -item[1][0])
    rows = [[unit, kind, len(chains), len(ends), count, area] for (unit, kind), (count, area, chains, ends) in ranked[:25]]
    rest = ranked[25:]
    if rest:
        rows.append([f"{len(rest)} other groups", "", sum(len(item[1][2]) for item in rest),
                     sum(len(item[1][3]) for item in rest), sum(item[1][0] for item in rest),
                     sum(item[1][1] for item in rest)])
    rows.append(["Total", "", len({hold.chain for hold in holds}), len({hold.endpoint for hold in holds}),
                 len(holds), sum(hold.area for hold in holds)])
    table("Hold buffers by endpoint group at FF", ["endpoint group", "pin", "chains", "ends", "buffers", "um2"], rows)

    kinds = ["flop D", "flop SI", "SRAM pin"]
    relations = defaultdict(lambda: [0, 0.0, Counter()])
    for hold in holds:
        relations[hold.relation][0] += 1
        relations[hold.relation][1] += hold.area
        relations[hold.relation][2][hold.end_kind if hold.end_kind in kinds else "other"] += 1
    unknown = set(relations) - set(RELATIONS)
    if unknown:
        fail(f"hold buffers of unknown clock relations {sorted(unknown)}")
    rows = [[relation, relations[relation][0], relations[relation][1]]
            + [relations[relation][2][kind] for kind in kinds + ["other"]] for relation in RELATIONS]
    rows.append(["Total", len(holds), sum(hold.area for hold in holds)]
                + [sum(relations[relation][2][kind] for relation in RELATIONS) for kind in kinds + ["other"]])
    table("Hold buffers by launch and capture clock at FF", ["relation", "buffers", "um2", "to D", "to SI",
                                                             "to SRAM", "other"], rows)

    for title, chain in (("Completion data chain", COMPLETION_CHAIN), ("Ack record chain", ACK_CHAIN)):
        rows = []
        for launch, capture in chain:
            chosen = [hold for hold in holds if hold.launch_unit == launch
                      and (capture == "*" or hold.capture_unit == capture)]
            if capture == "*":
                chosen = [hold for hold in chosen if hold.capture_unit != launch]
                capture = "any other end"
            ends = {hold.endpoint for hold in chosen}
            rows.append([launch, capture, len(ends), len(chosen), sum((hold.area for hold in chosen), 0.0),
                         min((hold.slack for hold in chosen if hold.slack is not None), default="-")])
        table(f"{title}: hold buffers at each boundary at FF",
              ["launch", "capture", "ends", "buffers", "um2", "worst slack ps"], rows)
    return holds


# SIZE CLASSES

GATE = re.compile(r"^(NAND|NOR|AOI|OAI)(\d+)(x\w+?)_ASAP7_75t_(\w+)$")


def size_class_tables(facts, fast, holds):
    masters = {name: float(area) for name, area in facts["master"]}
    classes = defaultdict(lambda: [0, 0.0])
    twins = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, master, area, group, prefix in facts["cell"]:
        match = GATE.match(master)
        if not match:
            continue
        base = match.group(1) + match.group(2)
        classes[(base, match.group(3))][0] += 1
        classes[(base, match.group(3))][1] += float(area)
        if match.group(3) != "x1":
            continue
        row = twins[base]
        row[0] += 1
        row[1] += float(area)
        for index, twin in ((2, "xp33"), (3, "xp5")):
            twin_area = masters.get(f"{base}{twin}_ASAP7_75t_{match.group(4)}")
            if twin_area is not None:
                row[index] += max(0.0, float(area) - twin_area)
    table("NAND, NOR, AOI and OAI gates by size", ["gate", "size", "cells", "um2"],
          [[base, size, count, area] for (base, size), (count, area) in sorted(classes.items())])
    rows = [[base, count, area, xp33, xp5, max(xp33, xp5)] for base, (count, area, xp33, xp5) in sorted(twins.items())]
    rows.append(["Total", sum(row[1] for row in rows), sum(row[2] for row in rows), sum(row[3] for row in rows),
                 sum(row[4] for row in rows), sum(row[5] for row in rows)])
    table("Saving if every x1 gate took its xp33 or xp5 twin (upper bound, um2)",
          ["gate", "x1 cells", "x1 um2", "as xp33", "as xp5", "best"], rows)

    # HOLD DELAY CELLS
    delays = {size: float(delay) for size, delay, count in fast["delay"]}
    if "BUFx2" not in delays:
        fail("the fast pass measured no BUFx2 hold buffer")
    unit = delays["BUFx2"]
    cells = {}
    rows = []
    for size in ("BUFx2", "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"):
        if size not in delays:
            fail(f"the fast pass measured no {size} trial")
        covers = max(1, int(delays[size] / unit + 1e-9))
        cells[size] = covers
        rows.append([size, f"{delays[size]:.1f}", covers, f"{masters[f'{size}_ASAP7_75t_R']:.5f}"])
    table("Hold delay cells: early delay at FF as tried on the BUFx2 hold buffers",
          ["cell", "delay ps", "BUFx2 covered", "um2 (R)"], rows)

    successor = {}
    predecessor = set()
    by_name = {hold.name: hold for hold in holds}
    for hold in holds:
        after = by_name.get(hold.next)
        if size_of(hold.master) == "BUFx2" and after is not None and size_of(after.master) == "BUFx2":
            successor[hold.name] = after.name
            predecessor.add(after.name)
    runs = Counter()
    for hold in holds:
        if size_of(hold.master) != "BUFx2" or hold.name in predecessor:
            continue
        length = 1
        name = hold.name
        while name in successor:
            name = successor[name]
            length += 1
        runs[(length, threshold_of(hold.master))] += 1

    # Cheapest mix of cells that covers a run of BUFx2 delays.
    def cheapest(length, threshold):
        best = [(0.0, ())] + [None] * length
        for covered in range(1, length + 1):
            for size, covers in cells.items():
                before = best[max(0, covered - covers)]
                area = before[0] + masters[f"{size}_ASAP7_75t_{threshold}"]
                if best[covered] is None or area < best[covered][0] - 1e-9:
                    best[covered] = (area, before[1] + (size,))
        return best[length]

    rows = defaultdict(lambda: [0, 0, 0.0, 0.0, Counter()])
    for (length, threshold), count in runs.items():
        area, mix = cheapest(length, threshold)
        key = str(length) if length < 6 else "6 or more"
        row = rows[key]
        row[0] += count
        row[1] += count * length
        row[2] += count * length * masters[f"BUFx2_ASAP7_75t_{threshold}"]
        row[3] += count * area
        for size in mix:
            row[4][size] += count
    out = []
    for key in sorted(rows, key=lambda key: int(key.split()[0])):
        count, buffers, now, after, mix = rows[key]
        out.append([key, count, buffers, now, after, now - after,
                    " ".join(f"{number}x{size}" for size, number in sorted(mix.items()))])
    out.append(["Total", sum(row[1] for row in out), sum(row[2] for row in out), sum(row[3] for row in out),
                sum(row[4] for row in out), sum(row[5] for row in out), ""])
    table("Estimate: runs of BUFx2 hold buffers in series as hold delay cells",
          ["run length", "runs", "BUFx2", "um2 now", "um2 as HB", "saved um2", "cells"], out)
    print("A run is a series of BUFx2 hold buffers that each drive the next alone. Each cell counts as the whole "
          "number of BUFx2 delays it covers, so a run keeps at least its delay. Loads, slews and the other "
          "corners are not checked.")


def main():
    parser = argparse.ArgumentParser(description="Tables of the area breakdown from the layout tool's facts.")
    parser.add_argument("slow", help="facts of the SS pass")
    parser.add_argument("fast", help="facts of the FF pass")
    options = parser.parse_args()
    slow = read_facts(options.slow, "slow")
    fast = read_facts(options.fast, "fast")
    design = slow["design"][0]
    fast_design = fast["design"][0]
    if fast_design[0] != design[0] or fast_design[4] != design[4]:
        fail(f"the passes read different layouts ({design[0]}, {fast_design[0]})")

    print(f"Area breakdown of {design[0]}, parasitics from {design[3]}; SS pass {design[7]} s, "
          f"FF pass {fast_design[7]} s ({fast['hold_time'][0][0]} s for the hold buffers)")
    area_table(design, slow)
    repairs, first_repair = read_repairs(slow)
    repair_tables(repairs, first_repair)
    smallest_tables(repairs, slow)
    holds = hold_tables(fast)
    size_class_tables(slow, fast, holds)


if __name__ == "__main__":
    main()
