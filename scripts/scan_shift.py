#!/usr/bin/env python3
"""Scan chain tracing for the shift simulation"""

import argparse
import os
import re
import sys
from collections import defaultdict

CELL_PREFIX = "sky130_fd_sc_hd__"
FOLLOWING = re.compile(r"^(buf|clkbuf|dlygate|dlymetal|clkdlybuf|bufbuf|probec?_p)")
INVERTING = re.compile(r"^(inv|clkinv|clkinvlp|bufinv)_")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGNMENT = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
PORTS = 16
TIE = "conb_1"
SPARE_PREFIX = "spare_"


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    """Return the instances and the assignments of the top module"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    assignments = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "input", "output", "wire", "endmodule")):
            continue
        match = ASSIGNMENT.match(statement)
        if match:
            assignments.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = INSTANCE.match(statement)
        if match and match.group(1).startswith(CELL_PREFIX):
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3)) if net.strip()}
            instances.append((match.group(1)[len(CELL_PREFIX):], net_name(match.group(2)), pins))
    return instances, assignments


def tied_spares(instances):
    """Return the spare flops whose SCE and SCD are both on a net driven by a tie cell

    Spare flops stand on no chain. One that is put to use loses its tied scan pins and must then
    be on a chain like any other scan flop.
    """
    tied = {net for cell, _, pins in instances if cell == TIE for pin, net in pins.items() if pin in ("HI", "LO")}
    return {name for cell, name, pins in instances
            if name.startswith(SPARE_PREFIX) and pins.get("SCE") in tied and pins.get("SCD") in tied}


def build_graph(instances, assignments, spares):
    """Map each net to what it drives along a scan path"""
    loads = defaultdict(list)
    flops = {}
    for cell, name, pins in instances:
        if name in spares:
            continue
        if "SCD" in pins and "SCE" in pins:
            flops[name] = (cell, pins)
            loads[pins["SCD"]].append(("flop", name, 0))
        elif FOLLOWING.match(cell) and "A" in pins and "X" in pins:
            loads[pins["A"]].append(("net", pins["X"], 0))
        elif INVERTING.match(cell) and "A" in pins and "Y" in pins:
            loads[pins["A"]].append(("net", pins["Y"], 1))
    for target, source in assignments:
        loads[source].append(("net", target, 0))
    for index in range(PORTS):
        loads[f"scan_out[{index}]"].append(("port", index, 0))
    return loads, flops


def next_stops(loads, net):
    """Follow buffers and inverters from a net to the scan inputs and ports that it reaches"""
    stops = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inverted = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for kind, target, flips in loads.get(net, []):
            if kind == "net":
                queue.append((target, inverted ^ flips))
            else:
                stops.append((kind, target, inverted))
    return stops


def shift_cycles(edges):
    """Return the tclk cycles from a bit on scan_in to the same bit on scan_out

    The testbench drives scan_in after a rising edge and samples scan_out before the next one.
    A rising-edge flop takes the bit at the next rising edge, a falling-edge flop at the next
    falling edge, so a falling-edge flop ahead of a rising-edge one costs half a cycle.
    """
    time = 0.0
    for falling in edges:
        time = (int(time) + 0.5 if time - int(time) < 0.5 else int(time) + 1.5) if falling else int(time) + 1.0
    return int(time)


def trace(loads, flops):
    chains = []
    for index in range(PORTS):
        members = []
        inverted = 0
        net = f"scan_in[{index}]"
        while True:
            stops = next_stops(loads, net)
            if len(stops) != 1:
                names = ", ".join(str(stop[1]) for stop in stops[:4]) or "nothing"
                sys.exit(f"scan_shift: chain {index} forks or ends after {len(members)} flops at net {net} "
                         f"(reaches {names})")
            kind, target, flips = stops[0]
            inverted ^= flips
            if kind == "port":
                if target != index:
                    sys.exit(f"scan_shift: scan_in[{index}] comes out at scan_out[{target}]")
                break
            if target in members:
                sys.exit(f"scan_shift: chain {index} loops at {target}")
            members.append(target)
            if len(members) > len(flops):
                sys.exit(f"scan_shift: chain {index} does not end")
            net = flops[target][1].get("Q")
            if net is None:
                sys.exit(f"scan_shift: {target} in chain {index} has no Q net")
        edges = ["CLK_N" in flops[name][1] for name in members]
        chains.append({"index": index, "members": members, "inverted": inverted,
                       "cycles": shift_cycles(edges), "falling": sum(edges)})
    return chains


def write_outputs(args, chains, flop_count):
    # Check the simulation sources
    cells = os.path.join(args.pdk_root, "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    sram = os.path.join(args.pdk_root, "sky130A/libs.ref/sky130_sram_macros/verilog",
                        "sky130_sram_2kbyte_1rw1r_32x512_8.v")
    sources = [os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v"), sram,
               args.netlist, args.testbench]
    for source in sources:
        if not os.path.isfile(source):
            sys.exit(f"scan_shift: missing source {source}")
    os.makedirs(args.out, exist_ok=True)
    generated = f"Generated by scripts/scan_shift.py from {args.netlist}; do not edit"

    # Write the chain table for the testbench
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as handle:
        handle.write(f"// {generated}\n")
        lengths = ", ".join(str(len(chain["members"])) for chain in chains)
        cycles = ", ".join(str(chain["cycles"]) for chain in chains)
        inverted = "".join(str(chain["inverted"]) for chain in reversed(chains))
        handle.write(f"localparam int CHAIN_LENGTH [{PORTS}] = '{{{lengths}}};\n")
        handle.write(f"localparam int CHAIN_CYCLES [{PORTS}] = '{{{cycles}}};\n")
        handle.write(f"localparam logic [{PORTS - 1}:0] CHAIN_INVERTED = {PORTS}'b{inverted};\n")
        handle.write(f"localparam int CHAIN_FLOPS = {flop_count};\n")

    # List the chain members
    with open(os.path.join(args.out, "scan_chains.txt"), "w") as handle:
        handle.write(f"# {generated}\n")
        for chain in chains:
            handle.write(f"chain {chain['index']} length {len(chain['members'])} cycles {chain['cycles']} "
                         f"inverted {chain['inverted']}\n")
            for name in chain["members"]:
                handle.write(f"  {name}\n")

    # Write the source list for the simulator
    # UNIT_DELAY gives the cell models' flops and latches 1 ns of delay and their gates none, so
    # no clock tree in the netlist can race its own data.
    with open(os.path.join(args.out, "scan_shift.f"), "w") as handle:
        handle.write(f"// {generated}\n")
        handle.write("+define+FUNCTIONAL\n+define+UNIT_DELAY=#1\n")
        handle.write(f"+incdir+{os.path.abspath(args.out)}\n")
        for source in sources:
            handle.write(os.path.abspath(source) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write the shift test's inputs")
    parser.add_argument("--netlist", required=True, help="final netlist, flat Verilog")
    parser.add_argument("--testbench", default="tests/scan_shift_tb.sv")
    parser.add_argument("--out", required=True, help="folder for the chain table and the source list")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--unscanned", help="spare assignment table whose spare flops are registers on no chain")
    args = parser.parse_args()
    if not os.path.isfile(args.netlist):
        sys.exit(f"scan_shift: missing netlist {args.netlist}")

    # Trace the chains
    print(f"scan_shift: reading {args.netlist}")
    instances, assignments = read_netlist(args.netlist)
    spares = tied_spares(instances)
    tied_count = len(spares)
    if args.unscanned:
        # Spare flops that a metal-only change put to use stay off the chains (specification,
        # section Spare cells): each must be in the netlist, and is listed
        if not os.path.isfile(args.unscanned):
            sys.exit(f"scan_shift: missing table {args.unscanned}")
        names = {name for _, name, _ in instances}
        used = []
        for line in open(args.unscanned):
            words = line.rstrip("\n").split("\t")
            if line.startswith("#") or len(words) < 3 or words[2] != "sdfrtp":
                continue
            if words[1] not in names:
                sys.exit(f"scan_shift: unscanned flop {words[1]} of {args.unscanned} is not in the netlist")
            used.append(words[1])
        if not used:
            sys.exit(f"scan_shift: {args.unscanned} lists no spare flop")
        spares |= set(used)
        print(f"scan_shift: {len(used)} spare flops in use listed as unscanned: {', '.join(sorted(used))}")
    loads, flops = build_graph(instances, assignments, spares)
    print(f"scan_shift: {len(instances)} cells, {len(flops)} scan flops, {tied_count} spare flops left out "
          f"with SCE and SCD tied off")
    if not flops:
        sys.exit("scan_shift: the netlist holds no scan flop")
    chains = trace(loads, flops)
    for chain in chains:
        print(f"scan_shift: chain {chain['index']:2d}, {len(chain['members']):4d} flops, "
              f"{chain['falling']} on the falling edge, shift {chain['cycles']} cycles, "
              f"{'inverted' if chain['inverted'] else 'not inverted'}")

    # Check that every scan flop is on a chain
    chained = sum(len(chain["members"]) for chain in chains)
    if chained != len(flops):
        sys.exit(f"scan_shift: {len(flops) - chained} of {len(flops)} scan flops are on no chain")
    print(f"scan_shift: all {chained} scan flops are on the {PORTS} chains")
    write_outputs(args, chains, chained)


if __name__ == "__main__":
    main()
