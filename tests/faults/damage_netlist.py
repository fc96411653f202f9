#!/usr/bin/env python3
"""Deliberate test bugs in a gate-level netlist"""

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "COUT", "SUM", "HI", "LO", "GCLK")
CLOCK_PINS = ("CLK", "CLK_N", "GATE")
RESET_PINS = ("RESET_B", "SET_B")
CONE_DEPTH = 8
REPEATER = re.compile(r"__(buf|inv|clkbuf|clkinv|dlygate\w*|clkdlybuf\w*)_\d+$")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_statements(path):
    """Return the statements of the netlist and the cells among them"""
    with open(path) as handle:
        statements = handle.read().split(";")
    cells = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if match and "//" not in statement and "/*" not in statement:
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3)) if net.strip()}
            cells[index] = (match.group(1), net_name(match.group(2)), pins)
    if not cells:
        sys.exit(f"damage_netlist: no cell instance in {path}")
    return statements, cells


def tie(statement, pin, value):
    """Connect one pin of an instance statement to a constant"""
    changed, count = re.subn(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", f".{pin}({value})", statement)
    if count != 1:
        sys.exit(f"damage_netlist: pin {pin} found {count} times in one instance")
    return changed


def scan_enable_low(statements, cells):
    """Tie the scan enable of the first scan flop of a chain low"""
    # Spare flops stand on no chain, so the fault goes on the first other scan flop
    index = next((index for index, (_, name, pins) in cells.items()
                  if "SCE" in pins and "SCD" in pins and not name.startswith("spare_")), None)
    if index is None:
        sys.exit("damage_netlist: no scan flop on a chain in the netlist")
    statements[index] = tie(statements[index], "SCE", "1'b0")
    print(f"damage_netlist: SCE of {cells[index][1]} tied to 0")


def reset_lost(statements, cells, port):
    """Tie the asynchronous reset high on every flop within a few cells of an output port"""
    driver = {}
    for index, (_, _, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = index
    flops = set()
    seen = set()
    front = [port]
    for _ in range(CONE_DEPTH):
        following = []
        while front:
            net = front.pop()
            if net in seen or net not in driver:
                continue
            seen.add(net)
            index = driver[net]
            master, _, pins = cells[index]
            inputs = [net for pin, net in pins.items() if pin not in OUTPUT_PINS + CLOCK_PINS + RESET_PINS]
            # Buffers and inverters that repair adds do not count to the depth
            if REPEATER.search(master):
                front += inputs
                continue
            if any(pin in pins for pin in RESET_PINS):
                flops.add(index)
            following += inputs
        front = following
    if not flops:
        sys.exit(f"damage_netlist: no flop with an asynchronous reset drives {port} within {CONE_DEPTH} cells")
    for index in sorted(flops):
        pin = next(pin for pin in RESET_PINS if pin in cells[index][2])
        statements[index] = tie(statements[index], pin, "1'b1")
        print(f"damage_netlist: {pin} of {cells[index][1]} tied to 1")


def main():
    parser = argparse.ArgumentParser(description="Plant a deliberate test bug in a netlist, in place")
    parser.add_argument("fault", choices=["scan-enable-low", "reset-lost"])
    parser.add_argument("netlist")
    parser.add_argument("--port", default="axi_bvalid", help="output port whose flops lose their reset")
    args = parser.parse_args()
    if not os.path.isfile(args.netlist):
        sys.exit(f"damage_netlist: missing netlist {args.netlist}")

    # Read the netlist
    statements, cells = read_statements(args.netlist)
    print(f"damage_netlist: read {len(cells)} cells from {args.netlist}")

    # Plant the fault and write the netlist back
    if args.fault == "scan-enable-low":
        scan_enable_low(statements, cells)
    else:
        reset_lost(statements, cells, args.port)
    with open(args.netlist, "w") as handle:
        handle.write(";".join(statements))
    print(f"damage_netlist: wrote {args.netlist}")


if __name__ == "__main__":
    main()
