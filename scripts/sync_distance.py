#!/usr/bin/env python3
"""Synchronizer stage distances."""

import argparse
import os
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from mtbf import STAGE, SYNCHRONIZERS  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
DEF = ROOT / "build/flow/final/batiste_fst.def"
PDK = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "sky130A"
LEF = PDK / "libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


class Failure(Exception):
    pass


def say(text):
    print(text, flush=True)


def require(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


def read_lef(path):
    macros = {}
    name = pin = None
    with open(require(path)) as lef:
        for line in lef:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                macros[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] in ("DIRECTION", "USE") and pin:
                macros[name]["pins"][pin][words[0].lower()] = words[1]
            elif words[0] == "END" and words[1] == pin:
                pin = None
            elif words[0] == "END" and words[1] == name:
                name = None
    if not macros:
        raise Failure(f"{path}: no macros")
    return macros


def statements(lines):
    text = []
    for line in lines:
        if line.startswith("END "):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def skip_to(design, keyword):
    for line in design:
        words = line.split()
        if words and words[0] == keyword:
            return words
    raise Failure(f"{design.name}: no {keyword} section")


def read_def(path):
    components, nets = {}, {}
    with open(require(path)) as design:
        units = float(skip_to(design, "UNITS")[3])

        # Read the placed cells
        say(f"  components ({skip_to(design, 'COMPONENTS')[1]})")
        for statement in statements(design):
            fields = statement.split()
            placement = PLACEMENT.search(statement)
            if fields[0] == "-" and placement:
                x, y, orientation = placement.groups()
                components[unescape(fields[1])] = {"cell": fields[2], "x": int(x), "y": int(y),
                                                   "orientation": orientation, "pins": {}}

        # Keep each net's connections, which come ahead of its routing
        say(f"  nets ({skip_to(design, 'NETS')[1]})")
        net = None
        for line in design:
            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                net = unescape(stripped.split()[1])
                nets[net] = []
            if net is None:
                continue
            head = "" if stripped.startswith("+") else stripped.split(" + ")[0]
            nets[net].extend((unescape(instance), pin) for instance, pin in CONNECTION.findall(head))
            if stripped.startswith("+") or " + " in stripped or stripped.rstrip().endswith(";"):
                net = None

    for name, connections in nets.items():
        for instance, pin in connections:
            if instance in components:
                components[instance]["pins"][pin] = name
    return units, components, nets


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, units, components, nets, macros):
        self.units = units
        self.components = components
        self.nets = nets
        self.macros = macros

    def direction(self, instance, pin):
        macro = self.macros.get(self.components[instance]["cell"])
        if macro is None or pin not in macro["pins"]:
            return None
        return macro["pins"][pin]["direction"]

    def centre(self, instance):
        component = self.components[instance]
        width, height = self.macros.get(component["cell"], {"size": (0.0, 0.0)})["size"]
        if component["orientation"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"] / self.units + width / 2, component["y"] / self.units + height / 2

    def distance(self, first, second):
        (x1, y1), (x2, y2) = self.centre(first), self.centre(second)
        return abs(x1 - x2) + abs(y1 - y2)

    def signal_inputs(self, instance):
        macro = self.macros.get(self.components[instance]["cell"], {"pins": {}})
        return [pin for pin, info in macro["pins"].items()
                if info["direction"] == "INPUT" and info["use"] in ("SIGNAL", "CLOCK")]

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if instance != "PIN" and self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None, None

    def trace(self, instance, pin):
        cells = []
        net = self.components[instance]["pins"].get(pin)
        if net is None:
            raise Failure(f"{instance} has no net on {pin}")

        # Walk back through buffers and inverters to the cell that drives the input
        while True:
            driver, _ = self.driver(net)
            if driver is None:
                return None, cells, net
            inputs = self.signal_inputs(driver)
            if len(inputs) != 1 or "CLK" in inputs:
                return driver, cells, net
            cells.append(driver)
            net = self.components[driver]["pins"].get(inputs[0])
            if net is None:
                raise Failure(f"{driver} has no net on {inputs[0]}")


def find_flops(layout):
    expected = {base: stages for base, _, _, _, stages in SYNCHRONIZERS}
    found = {}
    for name, component in layout.components.items():
        match = STAGE.match(name)
        if not match or "CLK" not in layout.macros.get(component["cell"], {"pins": {}})["pins"]:
            continue
        base = match["base"]
        if base not in expected:
            raise Failure(f"flop {name} belongs to no synchronizer of scripts/mtbf.py")
        if match["number"]:
            stage, bit = int(match["number"]) - 1, 0
        else:
            stage, bit = int(match["index"]), int(match["bit"] or 0)
        found.setdefault(base, {}).setdefault(stage, {})[bit] = name
    for base, stages in expected.items():
        if base not in found:
            raise Failure(f"no placed flop of synchronizer {base}")
        placed = sorted(found[base])
        if placed != list(range(stages)):
            raise Failure(f"{base}: placed flops in stages {[stage + 1 for stage in placed]}, "
                          f"expected 1 to {stages}")
        bits = set().union(*found[base].values())
        for stage, flops in sorted(found[base].items()):
            missing = sorted(bits - set(flops))
            if missing:
                raise Failure(f"{base}: no placed flop for bit {missing[0]} in stage {stage + 1}")
    return found


def cell_summary(layout, cells):
    counts = {}
    for cell in cells:
        kind = layout.components[cell]["cell"].replace("sky130_fd_sc_hd__", "")
        counts[kind] = counts.get(kind, 0) + 1
    return ", ".join(f"{kind} x{count}" if count > 1 else kind for kind, count in sorted(counts.items()))


def measure(layout, flops):
    hops = []
    first = flops[0]

    # Trace each first stage back to its source flop
    sources = {}
    for bit, flop in first.items():
        driver, cells, _ = layout.trace(flop, "D")
        sources[bit] = (driver, cells)
    # Count a falling-edge flop (CLK_N) as a source, as the fill counts have one
    if all(driver and {"CLK", "CLK_N"} & set(layout.signal_inputs(driver)) for driver, _ in sources.values()):
        hops.append({"hop": "source to 1", "pairs": {bit: (driver, first[bit], cells)
                                                     for bit, (driver, cells) in sources.items()}})
    else:
        kinds = {layout.components[driver]["cell"] if driver else None for driver, _ in sources.values()}
        names = sorted(kind.replace("sky130_fd_sc_hd__", "") if kind else "a port" for kind in kinds)
        hops.append({"hop": "source to 1", "note": f"no source flop, D from {', '.join(names)}"})

    # Check that each stage takes the one before it
    for stage in range(1, len(flops)):
        pairs = {}
        for bit, flop in flops[stage].items():
            driver, cells, net = layout.trace(flop, "D")
            if driver != flops[stage - 1][bit]:
                raise Failure(f"{flop}: D net {net} is driven by {driver}, not by {flops[stage - 1][bit]}")
            pairs[bit] = (driver, flop, cells)
        hops.append({"hop": f"{stage} to {stage + 1}", "pairs": pairs})

    # Measure each hop between cell centres
    for hop in hops:
        if "pairs" not in hop:
            continue
        distances = {bit: layout.distance(start, end) for bit, (start, end, _) in hop["pairs"].items()}
        worst = max(distances, key=distances.get)
        between = [cell for _, _, cells in hop["pairs"].values() for cell in cells]
        hop.update(largest=distances[worst], bit=worst, typical=statistics.median(distances.values()),
                   cells=cell_summary(layout, between))
    return hops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="design", default=DEF, type=Path)
    parser.add_argument("--lef", default=LEF, type=Path)
    parser.add_argument("--limit", default=50.0, type=float, help="distance in um that flags a hop")
    arguments = parser.parse_args()

    say(f"reading {arguments.lef}")
    macros = read_lef(arguments.lef)
    say(f"reading {arguments.design}")
    layout = Layout(*read_def(arguments.design), macros)
    say(f"  {len(layout.components)} placed cells, {len(layout.nets)} nets")
    flops = find_flops(layout)

    # Trace every synchronizer
    rows, delayed = [], {}
    for base, _, _, clock, stages in SYNCHRONIZERS:
        bits = len(flops[base][0])
        say(f"tracing {base}: {bits} bits, {stages} stages on {clock}")
        clocks = [layout.driver(layout.components[flop]["pins"].get("CLK"))[0] or ""
                  for flop in flops[base][0].values()]
        delayed[base] = sum(driver.startswith("eco_sync_delay") for driver in clocks)
        rows.extend(dict(hop, base=base, bits=bits) for hop in measure(layout, flops[base]))

    # Print the table
    say("")
    say(f"{'synchronizer':42} {'hop':12} {'bits':>4} {'largest um':>10} {'bit':>4} {'typical um':>10}  "
        "cells on the path")
    far = []
    for row in rows:
        if "pairs" not in row:
            say(f"{row['base']:42} {row['hop']:12} {row['bits']:>4} {'-':>10} {'-':>4} {'-':>10}  "
                f"{row['note']}")
            continue
        flag = " *" if row["largest"] > arguments.limit else "  "
        say(f"{row['base']:42} {row['hop']:12} {row['bits']:>4} {row['largest']:10.1f} {row['bit']:>4} "
            f"{row['typical']:10.1f}{flag}{row['cells'] or 'none'}")
        if row["largest"] > arguments.limit and row["hop"] != "source to 1":
            far.append(row)
    say("")
    say("first stages clocked through eco_sync_delay cells: "
        + (", ".join(f"{base} {count}" for base, count in delayed.items() if count) or "none"))
    say(f"* over {arguments.limit:g} um")
    if far:
        say("stages over the limit: " + ", ".join(f"{row['base']} {row['hop']} bit {row['bit']} "
                                                    f"{row['largest']:.1f} um" for row in far))
    else:
        say(f"every synchronizer keeps its stages within {arguments.limit:g} um")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"sync_distance: {error}", file=sys.stderr)
        sys.exit(1)
