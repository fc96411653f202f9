#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists"""
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
BUFFERS = ("sky130_fd_sc_hd__buf_", "sky130_fd_sc_hd__clkbuf_")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", re.S)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_liberty(paths):
    """Return each cell's pin directions and whether it holds state"""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"pins": {}, "state": False}
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin is not None:
                    cells[cell]["pins"][pin] = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    cells[cell]["state"] = True
                if re.match(r"\s*is_macro_cell\s*:\s*true", line):
                    cells[cell]["state"] = True
    return cells


class Netlist:
    """One flat netlist: ports, instances and the driver and loads of each net"""

    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule")):
                continue
            if statement.startswith("assign"):
                raise SystemExit(f"eco_patch: assignment in {path} is not handled: {statement[:80]}")
            match = DECLARATION.match(statement)
            if match:
                names = [net_name(name) for name in re.split(r",\s*", match.group(5).strip())]
                if match.group(1) == "wire":
                    continue
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    (self.inputs if match.group(1) == "input" else self.outputs).update(bits)
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise SystemExit(f"eco_patch: cannot read statement in {path}: {statement[:80]}")
            master = match.group(1)
            if master not in cells:
                raise SystemExit(f"eco_patch: no Liberty cell {master} in {path}")
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3)) if net.strip()}
            self.instances[net_name(match.group(2))] = (master, pins)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for port in self.outputs:
            self.loads[port].append(("port", port))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = cells[master]["pins"].get(pin)
                if direction is None:
                    raise SystemExit(f"eco_patch: {master} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def holds_state(self, name):
        return self.cells[self.instances[name][0]]["state"]

    def is_constant(self, name):
        return not any(direction == "input" for direction in self.cells[self.instances[name][0]]["pins"].values())


def changed_endpoints(old, new):
    """Find the state pins and output ports whose logic reaches a new register"""
    added = sorted(name for name in new.instances if name not in old.instances and new.holds_state(name))
    removed = sorted(name for name in old.instances if name not in new.instances and old.holds_state(name))
    for name in added + removed:
        print(f"eco_patch: register {'added' if name in added else 'removed'}: {name}")
    endpoints = set()
    seen = set()
    queue = [net for name in added for pin, net in new.instances[name][1].items()
             if new.cells[new.instances[name][0]]["pins"][pin] == "output"]
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in new.loads[net]:
            if load == "port":
                endpoints.add(("port", pin))
            elif new.holds_state(load):
                endpoints.add((load, pin))
            else:
                queue.extend(out for out_pin, out in new.instances[load][1].items()
                             if new.cells[new.instances[load][0]]["pins"][out_pin] == "output")
    for name in added:
        master, pins = new.instances[name]
        for pin, net in pins.items():
            if new.cells[master]["pins"][pin] == "input" and pin != "CLK":
                endpoints.add((name, pin))
    return added, removed, sorted(endpoints)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="flat netlist the layout was built from")
    parser.add_argument("--new", required=True, help="flat netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, help="Tcl file with the patch")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    print(f"eco_patch: {len(cells)} Liberty cells")
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    print(f"eco_patch: {len(old.instances)} instances before, {len(new.instances)} after")
    added, removed, endpoints = changed_endpoints(old, new)
    if not added:
        raise SystemExit("eco_patch: no register was added, so this method finds no changed logic")
    if removed:
        raise SystemExit("eco_patch: registers were removed, which this patch does not handle")
    for instance, pin in endpoints:
        print(f"eco_patch: changed input {instance}/{pin}" if instance != "port" else f"eco_patch: changed output {pin}")

    # Copy the fan-in cone of every changed input
    gates = {}
    nets = {}
    leaves = set()

    same = {}

    def same_net(new_net, old_net):
        """Tell whether two nets are driven by the same logic under the same names"""
        new_driver = new.driver.get(new_net)
        old_driver = old.driver.get(old_net)
        if new_driver is None or old_driver is None or new_driver[1] != old_driver[1]:
            return False
        if new_driver[0] == "port" or old_driver[0] == "port":
            return new_driver == old_driver
        return new_driver[0] == old_driver[0] and (new.holds_state(new_driver[0]) or unchanged(new_driver[0]))

    def unchanged(name):
        """Tell whether a gate stands in the old netlist with the same cell and inputs"""
        if name not in same:
            same[name] = False
            if name in old.instances and old.instances[name][0] == new.instances[name][0]:
                master, pins = new.instances[name]
                old_pins = old.instances[name][1]
                same[name] = all(cells[master]["pins"][pin] == "output" or
                                 (pin in old_pins and same_net(net, old_pins[pin]))
                                 for pin, net in pins.items())
        return same[name]

    def token(net):
        """Name a net of the new netlist as the patch sees it"""
        if net in nets:
            return nets[net]
        kind, pin = new.driver.get(net, (None, None))
        if kind is None:
            raise SystemExit(f"eco_patch: net {net} has no driver")
        if kind == "port":
            leaves.add(f"port:{pin}")
            return f"port:{pin}"
        if new.holds_state(kind):
            leaves.add(f"pin:{kind}/{pin}")
            return f"pin:{kind}/{pin}"
        master, pins = new.instances[kind]
        if master.startswith(BUFFERS):
            return token(pins["A"])
        if unchanged(kind):
            leaves.add(f"pin:{kind}/{pin}")
            return f"pin:{kind}/{pin}"
        gate = f"{args.prefix}_{'tie_' if new.is_constant(kind) else ''}{len(gates)}"
        connections = {}
        gates[kind] = (gate, master, connections)
        for gate_pin, gate_net in pins.items():
            if cells[master]["pins"][gate_pin] == "output":
                nets[gate_net] = f"net:{args.prefix}_net_{len(nets)}"
                connections[gate_pin] = nets[gate_net]
        for gate_pin, gate_net in pins.items():
            if cells[master]["pins"][gate_pin] != "output":
                connections[gate_pin] = token(gate_net)
        return nets[net]

    sys.setrecursionlimit(100000)
    changes = []
    for instance, pin in endpoints:
        if instance == "port":
            changes.append(("port", pin, token(pin)))
        else:
            changes.append((instance, pin, token(new.instances[instance][1][pin])))

    # Write the patch
    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/eco_patch.py from {args.old} and {args.new}\n")
        out.write("set ::eco_registers {\n")
        for name in added:
            master, pins = new.instances[name]
            siblings = sorted(load for load, load_pin in new.loads[pins["CLK"]]
                              if load_pin == "CLK" and load in old.instances)
            if not siblings:
                raise SystemExit(f"eco_patch: no register of the old netlist shares the clock of {name}")
            out.write(f"  {{{{{name}}} {master} {{{' '.join('{' + sibling + '}' for sibling in siblings)}}}}}\n")
        out.write("}\n")
        out.write("set ::eco_gates {\n")
        for original, (gate, master, pins) in sorted(gates.items(), key=lambda item: item[1][0]):
            connections = " ".join(f"{pin} {{{value}}}" for pin, value in sorted(pins.items()))
            out.write(f"  {{{gate} {master} {{{connections}}} {{{original}}}}}\n")
        out.write("}\n")
        out.write("set ::eco_changes {\n")
        for instance, pin, value in changes:
            out.write(f"  {{{{{instance}}} {pin} {{{value}}}}}\n")
        out.write("}\n")
    print(f"eco_patch: {len(added)} registers, {len(gates)} gates, {len(changes)} changed inputs, "
          f"{len(leaves)} leaves, written to {args.out}")


if __name__ == "__main__":
    main()
