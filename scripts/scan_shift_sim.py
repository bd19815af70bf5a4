#!/usr/bin/env python3

import argparse
import random
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


def plain(name):
    """A name as the layout database and the netlist both spell it, without escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def read_netlist(path):
    text = Path(path).read_text()
    start = text.index("module ")
    instances = {}
    loads = {}
    for master, name, body in INSTANCE.findall(text[start:]):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net}
        instances[plain(name)] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((plain(name), pin))
    assigns = {plain(target): plain(source) for target, source in ASSIGN.findall(text)}
    for target, source in assigns.items():
        loads.setdefault(source, []).append(("assign", target))
    return instances, loads


def read_chains(path):
    """chain N CLOCK COUNT FIRST LAST [MEMBERS...] from the stitching report."""
    chains = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) < 6 or words[0] != "chain":
            continue
        members = [plain(word) for word in words[6:]]
        chains.append({"index": int(words[1]), "clock": words[2], "count": int(words[3]),
                       "first": plain(words[4]), "last": plain(words[5]), "members": members})
    return chains


def next_stage(net, index, instances, loads):
    """The scan input or port that a net reaches through buffers and inverters, with the inversions on the way."""
    found = []
    queue = [(net, 0)]
    seen = {net}
    while queue:
        net, inversions = queue.pop(0)
        if net == f"scan_out[{index}]":
            found.append(("port", net, inversions))
        for inst, pin in loads.get(net, []):
            if inst == "assign":
                if pin not in seen:
                    seen.add(pin)
                    queue.append((pin, inversions))
                continue
            master, pins = instances[inst]
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", inst, inversions))
            elif re.match(r"(BUF|HB|INV|CKINVDC)", master) and pin == "A" and pins.get("Y") not in seen:
                seen.add(pins.get("Y"))
                queue.append((pins.get("Y"), inversions + bool(re.match(r"(INV|CKINVDC)", master))))
    return found


def trace(index, instances, loads):
    """Scan flops from scan_in[index] to scan_out[index], with the inversions in front of each."""
    net = f"scan_in[{index}]"
    inversions = 0
    order = []
    seen = set()
    while True:
        found = next_stage(net, index, instances, loads)
        if not found:
            return order, inversions, f"cut after {order[-1][0] if order else 'the scan input'} (net {net})"
        if len(found) > 1:
            return order, inversions, f"fork after {order[-1][0] if order else 'the scan input'} (net {net})"
        kind, target, extra = found[0]
        inversions += extra
        if kind == "port":
            return order, inversions, None
        if target in seen:
            return order, inversions, f"loop at {target}"
        seen.add(target)
        order.append((target, inversions))
        inversions += 1
        net = instances[target][1].get("QN")
        if net is None:
            return order, inversions, f"cut at {target}, whose output is open"


def main():
    parser = argparse.ArgumentParser(description="Scan shift testbench for every chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the stitching step")
    parser.add_argument("--out", required=True, help="folder for the testbench")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    instances, loads = read_netlist(args.netlist)
    chains = read_chains(args.chains)
    if not chains:
        print(f"scan_shift_sim: FAIL: no chain in {args.chains}")
        return 1

    # STRUCTURE AGAINST THE REPORT
    faults = []
    for chain in chains:
        order, inversions, cut = trace(chain["index"], instances, loads)
        names = [name for name, _ in order]
        chain["order"] = order
        chain["out_inversions"] = inversions
        expected = chain["members"] or None
        if cut:
            faults.append(f"chain {chain['index']}: {cut}")
        if len(order) != chain["count"]:
            faults.append(f"chain {chain['index']}: {len(order)} flops traced, {chain['count']} stitched")
        if names and (names[0] != chain["first"] or names[-1] != chain["last"]):
            faults.append(f"chain {chain['index']}: runs {names[0]} to {names[-1]}, "
                          f"stitched {chain['first']} to {chain['last']}")
        if expected and names != expected:
            faults.append(f"chain {chain['index']}: order differs from the stitching report")
        # the simulation expects the stitched length and order where the trace fell short
        if cut or len(order) != chain["count"]:
            chain["length"] = chain["count"]
        else:
            chain["length"] = len(order)

    # TESTBENCH
    generator = random.Random(args.seed)
    cycles = max(chain["length"] for chain in chains) + 16
    lines = [
        "// Scan shift through every chain of the netlist, written by scan_shift_sim.py.",
        "`timescale 1ps / 1ps",
        "",
        "module scan_shift_sim;",
        "",
        "  logic clock = 1'b0;",
        "  always #5000 clock = ~clock;",
        "",
        "  wire clk_core = clock;",
        "  wire clk_rx = clock;",
        "  wire clk_reg = clock;",
        "  logic rst_core_n = 1'b1;",
        "  logic rst_reg_n = 1'b1;",
        "  logic rst_rx_n = 1'b1;",
        "  logic scan_en = 1'b1;",
        "  logic [18:0] scan_in = '0;",
        "  wire [18:0] scan_out;",
    ]
    inputs = {"cmp_valid": 1, "cmp_data": 512, "cmp_side": 64, "rdreq_ready": 1, "ack_valid": 1,
              "ack_data": 128, "egr_ready": 1, "rx_in_valid": 1, "rx_in_data": 576, "reg_psel": 1,
              "reg_penable": 1, "reg_pwrite": 1, "reg_paddr": 12, "reg_pwdata": 32}
    outputs = {"cmp_ready": 1, "rdreq_valid": 1, "rdreq_data": 96, "ack_ready": 1, "egr_valid": 1,
               "egr_sop": 1, "egr_eop": 1, "egr_data": 512, "egr_hdr": 128, "rx_out_valid": 1,
               "rx_out_data": 576, "reg_prdata": 32, "reg_pready": 1, "reg_pslverr": 1}
    for name, width in inputs.items():
        lines.append(f"  logic {'' if width == 1 else f'[{width - 1}:0] '}{name} = '0;")
    for name, width in outputs.items():
        lines.append(f"  wire {'' if width == 1 else f'[{width - 1}:0] '}{name};")
    lines += ["", "  rrg dut (.*);", "", "  int errors = 0;", "  int chain_errors [19] = '{default: 0};", "  int failed = 0;", ""]

    for chain in chains:
        bits = [generator.randint(0, 1) for _ in range(cycles)]
        chain["bits"] = bits
        pattern = "".join(str(bit) for bit in reversed(bits))
        lines.append(f"  localparam logic [{cycles - 1}:0] PATTERN_{chain['index']} = {cycles}'b{pattern};")

    lines += ["", "  initial begin"]
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    for chain in chains:
        lines.append(f"      scan_in[{chain['index']}] = PATTERN_{chain['index']}[cycle];")
    lines += ["      @(posedge clock);", "      @(negedge clock);"]
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        parity = chain["out_inversions"] % 2 if chain["order"] else length % 2
        lines.append(f"      if (cycle >= {length - 1} && scan_out[{index}] !== "
                     f"(PATTERN_{index}[cycle - {length - 1}] ^ 1'b{parity})) begin")
        lines.append(f"        errors++;")
        lines.append(f"        chain_errors[{index}]++;")
        lines.append(f"        if (errors <= 40) $error(\"chain {index}: scan_out is %b after shift %0d\", "
                     f"scan_out[{index}], cycle);")
        lines.append("      end")
    lines.append("    end")

    # Each flop now holds the bit shifted in (cycles - 1 - position) cycles ago. Positions
    # are those of the stitching report where it lists the members, else those traced.
    lines.append("    // FLOP CONTENTS")
    for chain in chains:
        index = chain["index"]
        traced = dict(chain["order"])
        order = chain["order"]
        if chain["members"]:
            order = [(name, traced.get(name, position)) for position, name in enumerate(chain["members"])]
        for position, (name, inversions) in enumerate(order):
            value = chain["bits"][cycles - 1 - position] ^ ((inversions + 1) % 2)
            lines.append(f"    if (dut.{escaped(name)}.QN !== 1'b{value}) begin errors++; chain_errors[{index}]++; "
                         f"if (errors <= 40) $error(\"chain {index}: flop {position} ({name}) holds %b\", "
                         f"dut.{escaped(name)}.QN); end")
    lines.append(f"    $display(\"scan_shift_sim: {len(chains)} chains, {cycles} shifts, %0d mismatches\", errors);")
    lines.append("    foreach (chain_errors[chain]) if (chain_errors[chain] > 0) failed++;")
    lines.append(f"    if (errors == 0) $display(\"{len(chains)} passed, 0 failed\");")
    lines.append(f"    else $fatal(1, \"%0d passed, %0d failed\", {len(chains)} - failed, failed);")
    lines += ["    $finish;", "  end", "", "endmodule", ""]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_shift_tb.sv").write_text("\n".join(lines))
    for chain in chains:
        print(f"chain {chain['index']} {chain['clock']}: {len(chain['order'])} flops traced, "
              f"{chain['count']} stitched, {chain['out_inversions']} inversions to scan_out")
    for fault in faults:
        print(f"scan_shift_sim: FAIL: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
