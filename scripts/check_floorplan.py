#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
TAP = "sky130_fd_sc_hd__tapvpwrvgnd_1"
UTILIZATION_TOLERANCE = 0.5   # percentage points
ASPECT_TOLERANCE = 0.005      # share of the ratio
CHANNEL_TOLERANCE = 0.01      # um
GRID = 0.005                  # manufacturing grid, um
TOP_EDGE_WINDOW = (0.8, 1.5)  # top edge above a line of the router's 6.9 um grid, um
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]

SIDES = {
    "south": ["fe_*", "ts_*", "rclk", "rrst_n"],
    "north": ["det_*", "dclk", "drst_n"],
    "west": ["axi_*", "irq", "cfgclk", "crst_n", "tclk", "test_mode", "scan_en", "scan_in*", "scan_out*"],
}
CENTRED = ("south", "north")
ORIENTATIONS = {"lo": "N", "hi": "FN"}  # R0 and MY
DOMAINS = {"r": "rclk", "d": "dclk", "c": "cfgclk"}

failures = []


def report(name, passed, detail):
    print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def stop(text):
    print(f"check_floorplan: FAIL {text}", flush=True)
    sys.exit(1)


# Settings

def read_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# LEF

def read_lef(paths, masters):
    for path in paths:
        if not path.exists():
            stop(f"LEF {path} is missing")
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = masters.setdefault(words[1], {"class": "", "size": (0.0, 0.0), "pins": {}})
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif macro is not None and len(words) == 2 and words[1] in masters and macro is masters[words[1]]:
                    macro = None


# DEF

def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        if not path.exists():
            stop(f"DEF {path} is missing")
        self.path = path
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.rows = []
        self.dbu = 1000
        self.die = None
        self.parse(path.read_text().split())
        for section, found in (("DIEAREA", self.die), ("ROWS", self.rows), ("COMPONENTS", self.components)):
            if not found:
                stop(f"{path.name} has no {section}")

    def parse(self, words):
        i = 0
        count = len(words)
        while i < count:
            word = words[i]
            if word == "UNITS" and words[i + 1] == "DISTANCE":
                self.dbu = int(words[i + 3])
                i += 4
            elif word == "DIEAREA":
                values = [int(w) for w in words[i + 1:i + 12] if w.lstrip("-").isdigit()]
                self.die = [v / self.dbu for v in values[:4]]
                i += 1
            elif word == "ROW":
                x, y = int(words[i + 3]), int(words[i + 4])
                repeat = int(words[i + 7])
                step = int(words[i + 11])
                self.rows.append((x / self.dbu, y / self.dbu, (x + repeat * step) / self.dbu))
                i += 12
            elif word == "COMPONENTS" and words[i + 2] == ";":
                i = self.parse_components(words, i + 3)
            elif word == "PINS" and words[i + 2] == ";":
                i = self.parse_pins(words, i + 3)
            elif word == "NETS" and words[i + 2] == ";":
                i = self.parse_nets(words, i + 3)
            else:
                i += 1

    def parse_components(self, words, i):
        while words[i] != "END":
            name, master = unescape(words[i + 1]), words[i + 2]
            entry = {"master": master, "place": None, "orient": None}
            i += 3
            while words[i] != ";":
                if words[i] in ("PLACED", "FIXED", "FIRM", "COVER"):
                    entry["place"] = (int(words[i + 2]) / self.dbu, int(words[i + 3]) / self.dbu)
                    entry["orient"] = words[i + 5]
                    entry["status"] = words[i]
                    i += 6
                else:
                    i += 1
            self.components[name] = entry
            i += 1
        return i + 2

    def parse_pins(self, words, i):
        while words[i] != "END":
            name = unescape(words[i + 1])
            entry = {"net": None, "layer": None, "place": None, "use": "SIGNAL"}
            i += 2
            while words[i] != ";":
                if words[i] == "NET":
                    entry["net"] = unescape(words[i + 1])
                elif words[i] == "USE":
                    entry["use"] = words[i + 1]
                elif words[i] == "LAYER":
                    entry["layer"] = words[i + 1]
                elif words[i] in ("PLACED", "FIXED", "FIRM"):
                    entry["place"] = (int(words[i + 2]) / self.dbu, int(words[i + 3]) / self.dbu)
                i += 1
            self.pins.setdefault(name, entry)
            i += 1
        return i + 2

    def parse_nets(self, words, i):
        while words[i] != "END":
            name = unescape(words[i + 1])
            connections = []
            i += 2
            while words[i] != ";":
                if words[i] == "(":
                    connections.append((unescape(words[i + 1]), unescape(words[i + 2])))
                    i += 4
                elif words[i] == "+":
                    while words[i] != ";":
                        i += 1
                else:
                    i += 1
            self.nets[name] = connections
            i += 1
        return i + 2


# Checks

def area(masters, master):
    width, height = masters[master]["size"]
    return width * height


def check_utilization(floorplan, masters, settings):
    cells = taps = macros = 0.0
    for entry in floorplan.components.values():
        master = entry["master"]
        if master not in masters:
            stop(f"master {master} is in no LEF")
        if masters[master]["class"].startswith("BLOCK"):
            macros += area(masters, master)
        elif master == TAP:
            taps += area(masters, master)
        else:
            cells += area(masters, master)
    x0 = min(row[0] for row in floorplan.rows)
    y0 = min(row[1] for row in floorplan.rows)
    x1 = max(row[2] for row in floorplan.rows)
    y1 = max(row[1] for row in floorplan.rows) + 2.72
    core = (x1 - x0) * (y1 - y0)
    utilization = 100.0 * (cells + taps + macros) / core
    target = 100.0 * float(settings["FLOORPLAN_UTILIZATION"])
    report("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
           f"{utilization:.2f}% at the floorplan (cells {cells:.0f}, taps {taps:.0f}, macros {macros:.0f} "
           f"over core {core:.0f} um2), target {target:.1f} +- {UTILIZATION_TOLERANCE}")
    return (x0, y0, x1, y1)


def check_outline(design, settings):
    x0, y0, x1, y1 = design.die
    aspect = (x1 - x0) / (y1 - y0)
    target = float(settings["FLOORPLAN_ASPECT"])
    report("outline", abs(aspect / target - 1) <= ASPECT_TOLERANCE,
           f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, aspect {aspect:.3f}, target {target:.1f}:1")


def check_macros(design, masters, settings, core):
    macros = {}
    for name, entry in design.components.items():
        if entry["master"] == SRAM:
            match = re.search(r"u_bank(\d+)_(lo|hi)(/|$)", name)
            if not match:
                report("macro names", False, f"{name} has no bank and half")
                continue
            macros[(int(match.group(1)), match.group(2))] = (name, entry)
    report("macro count", len(macros) == 8, f"{len(macros)} SRAMs, 8 expected")
    if not macros:
        return
    width, height = masters[SRAM]["size"]

    # Orientation
    wrong = [f"{name} {entry['orient']}" for (bank, half), (name, entry) in macros.items()
             if entry["orient"] != ORIENTATIONS[half]]
    report("macro orientation", not wrong,
           "low halves R0, high halves MY, write side south" if not wrong else "; ".join(wrong))

    # Row, order and channels
    order = sorted(macros.items(), key=lambda item: item[1][1]["place"][0])
    expected = sorted(macros.keys(), key=lambda key: (key[0], key[1] == "hi"))
    report("macro order", [key for key, _ in order] == expected,
           "bank 0 at the west, low half before high half in each bank")
    heights = {entry["place"][1] for _, (_, entry) in order}
    report("macro row", len(heights) == 1, f"bottom edges at {sorted(heights)} um")
    channel = float(settings["MACRO_ROW_CHANNEL"])
    gaps = [round(order[k + 1][1][1]["place"][0] - order[k][1][1]["place"][0] - width, 3)
            for k in range(len(order) - 1)]
    report("macro channels", all(abs(gap - channel) <= CHANNEL_TOLERANCE for gap in gaps),
           f"gaps {sorted(set(gaps))} um, {channel} um expected")
    west = order[0][1][1]["place"][0] - core[0]
    east = core[2] - order[-1][1][1]["place"][0] - width
    report("macro end gaps", min(west, east) >= channel - CHANNEL_TOLERANCE,
           f"west {west:.3f} um, east {east:.3f} um, at least {channel} um")

    # Grid and top edge
    off_grid = [name for _, (name, entry) in order
                if any(abs(value / GRID - round(value / GRID)) > 1e-6 for value in entry["place"])]
    report("macro grid", not off_grid, "every macro on the 0.005 um grid" if not off_grid else ", ".join(off_grid))
    step = float(settings["MACRO_TOP_GRID"])
    top = order[0][1][1]["place"][1] + height
    offset = top - step * int(top / step)
    report("macro top edge", TOP_EDGE_WINDOW[0] <= offset <= TOP_EDGE_WINDOW[1],
           f"{offset:.3f} um above the {step} um grid, window {TOP_EDGE_WINDOW}")

    # Keep-outs
    halo_x, halo_y = (float(value) for value in settings["MACRO_PLACE_HALO"].split())
    boxes = [(entry["place"][0] - halo_x, entry["place"][1] - halo_y,
              entry["place"][0] + width + halo_x, entry["place"][1] + height + halo_y)
             for _, (_, entry) in order]
    intruders = []
    for name, entry in design.components.items():
        master = entry["master"]
        if master == SRAM or entry["place"] is None or master not in masters:
            continue
        cell_width, cell_height = masters[master]["size"]
        x, y = entry["place"]
        for box in boxes:
            if x < box[2] and x + cell_width > box[0] and y < box[3] and y + cell_height > box[1]:
                intruders.append(name)
                break
    report("macro keep-outs", not intruders,
           f"no cell within {halo_x} um beside or {halo_y} um above and below a macro, channels empty"
           if not intruders else f"{len(intruders)} cells inside, such as {intruders[:3]}")


def check_pins(design, settings):
    x0, y0, x1, y1 = design.die
    centre = (x0 + x1) / 2
    span = float(settings["PIN_CENTRE_SPAN"])
    misplaced = []
    counts = {side: 0 for side in SIDES}
    for name, entry in design.pins.items():
        if entry["use"] in ("POWER", "GROUND"):
            continue
        side = next((side for side, patterns in SIDES.items()
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        if side is None or entry["place"] is None:
            misplaced.append(f"{name} (no side)")
            continue
        x, y = entry["place"]
        found = {"west": abs(x - x0) < 1.0, "north": abs(y - y1) < 1.0, "south": abs(y - y0) < 1.0}
        if not found.get(side) or (side in CENTRED and abs(x - centre) > span / 2):
            misplaced.append(f"{name} at ({x:.1f}, {y:.1f})")
        counts[side] += 1
    report("pin sides", not misplaced,
           ", ".join(f"{count} {side}" for side, count in counts.items())
           + ("" if not misplaced else f"; misplaced: {misplaced[:5]}"))
    supplies = [name for name, entry in design.pins.items() if entry["use"] in ("POWER", "GROUND")]
    report("supply pins", bool(supplies), f"{len(supplies)} supply ports ({', '.join(sorted(set(supplies)))})")


def check_layers(design, settings):
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    allowed = LAYERS[LAYERS.index(low):LAYERS.index(high) + 1]
    outside = sorted({entry["layer"] for entry in design.pins.values() if entry["layer"] not in allowed})
    report("routing layers", low == "met1" and high == "met5" and not outside,
           f"signals on {low} to {high}, pins on {sorted({e['layer'] for e in design.pins.values()})}")


def check_scan(design, masters, settings):
    # Index the nets
    net_of = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    pin_net = {name: entry["net"] for name, entry in design.pins.items()}

    def direction(inst, pin):
        master = design.components[inst]["master"]
        return masters[master]["pins"].get(pin, "INPUT")

    def driver(net):
        for inst, pin in design.nets.get(net, []):
            if inst != "PIN" and direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def single_input(inst):
        pins = [pin for pin, kind in masters[design.components[inst]["master"]]["pins"].items()
                if kind == "INPUT" and (inst, pin) in net_of]
        return pins[0] if len(pins) == 1 else None

    def domain_of(inst):
        pin = "CLK" if (inst, "CLK") in net_of else "CLK_N"
        for _ in range(64):
            net = net_of.get((inst, pin))
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            inst = source[0]
            match = re.search(r"(^|/)u_clock_mux_([rdc])(/|$)", inst)
            if match:
                return match.group(2)
            pin = "CLK" if (inst, "CLK") in net_of else single_input(inst)
            if pin is None:
                return None
        return None

    flops = [name for name, entry in design.components.items()
             if fnmatch.fnmatchcase(entry["master"], "sky130_fd_sc_hd__s*df*")]
    plain = [name for name, entry in design.components.items()
             if re.match(r"sky130_fd_sc_hd__e?df", entry["master"])]
    report("scan flops", not plain and bool(flops), f"{len(flops)} scan flops, {len(plain)} plain flops")
    domains = {flop: domain_of(flop) for flop in flops}
    lost = [flop for flop, domain in domains.items() if domain is None]
    report("clock domains", not lost,
           ", ".join(f"{DOMAINS[d]} {list(domains.values()).count(d)}" for d in DOMAINS)
           + ("" if not lost else f"; {len(lost)} without a domain, such as {lost[:2]}"))

    def first_stage(flop):
        if re.search(r"(^|/)stage(1|\[0\])", flop):
            return True
        net = net_of.get((flop, "D"))
        if net is None:
            return False
        if any(inst == "PIN" for inst, _ in design.nets.get(net, [])):
            return True
        source = driver(net)
        if source is None:
            return False
        master = design.components[source[0]]["master"]
        if "conb" in master:
            return True
        return source[0] in domains and domains[source[0]] != domains[flop]

    # Follow each chain from its scan_in port
    # Repair builds its trees of buffers and of inverter pairs, and hold repair puts delay cells
    # into the routed chains, so all of them are passed through.
    buffers = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+|inv|clkinv|bufinv)_")

    def through(inst):
        """Output pin and inversion of a buffer or inverter"""
        master = design.components[inst]["master"]
        if "inv_" in master:
            return "Y", 1
        return "X", 0
    def reach(net):
        """Scan data pins and nets behind a net, through buffers"""
        found, nets, stack = [], [], [net]
        while stack and len(nets) < 256:
            current = stack.pop()
            nets.append(current)
            for inst, pin in design.nets.get(current, []):
                if inst == "PIN" or direction(inst, pin) != "INPUT":
                    continue
                if pin == "SCD" and inst in domains:
                    found.append(inst)
                elif buffers.match(design.components[inst]["master"]) and (inst, through(inst)[0]) in net_of:
                    stack.append(net_of[(inst, through(inst)[0])])
        return found, nets

    chains = []
    seen = set()
    index = 0
    while f"scan_in[{index}]" in design.pins:
        net = pin_net[f"scan_in[{index}]"]
        out_net = pin_net.get(f"scan_out[{index}]")
        chain = []
        closed = False
        for _ in range(len(flops) + 1):
            found, nets = reach(net)
            if not chain and out_net in nets:
                break
            if chain and out_net in nets and not found:
                closed = True
                break
            if len(found) != 1 or found[0] in seen:
                break
            seen.add(found[0])
            chain.append(found[0])
            net = net_of.get((found[0], "Q"))
        chains.append((index, chain, closed))
        index += 1

    limit = int(settings["SCAN_CHAIN_LIMIT"])
    wanted = int(settings["SCAN_CHAINS"])
    open_chains = [index for index, chain, closed in chains if not closed]
    report("scan chain count", len(chains) == wanted and not open_chains,
           f"{len(chains)} chains from scan_in to scan_out, {wanted} expected"
           + ("" if not open_chains else f"; open: {open_chains}"))
    lengths = [len(chain) for _, chain, _ in chains]
    report("scan chain length", bool(lengths) and max(lengths) <= limit,
           f"{min(lengths, default=0)} to {max(lengths, default=0)} flops, limit {limit}")
    report("scan coverage", len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flops on a chain")
    mixed = [index for index, chain, _ in chains if len({domains.get(flop) for flop in chain}) > 1]
    report("scan domains", not mixed,
           "one clock domain in each chain" if not mixed else f"chains {mixed} cross domains")
    ends = [f"{index}: {chain[-1]}" for index, chain, _ in chains if chain and first_stage(chain[-1])]
    report("scan chain ends", not ends,
           "no chain ends on a synchronizer's first stage" if not ends else "; ".join(ends[:4]))

    # Trace every scan enable back to scan_en
    enables = [flop for flop in flops if (flop, "SCE") in net_of]
    root = pin_net.get("scan_en")
    cut = []
    for flop in enables:
        net = net_of[(flop, "SCE")]
        inversions = 0
        for _ in range(64):
            if net == root:
                break
            source = driver(net)
            if source is None or not buffers.match(design.components[source[0]]["master"]):
                break
            inversions += through(source[0])[1]
            net = net_of.get((source[0], "A"))
        if net != root or inversions % 2:
            cut.append(flop)
    report("scan enable", root is not None and not cut and len(enables) == len(flops),
           f"{len(enables) - len(cut)} of {len(enables)} SCE pins reach scan_en through buffers, uninverted"
           + ("" if not cut else f"; {len(cut)} do not, such as {cut[:2]}"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", default=os.environ.get("FLOORPLAN_DEF"), help="DEF after the power grid")
    parser.add_argument("--placed", default=os.environ.get("PLACED_DEF"), help="DEF after detailed placement")
    parser.add_argument("--settings", default="flow/config.mk")
    parser.add_argument("--sram-lef", default=os.environ.get("SRAM_LEF", f"build/sram/{SRAM}.lef"))
    args = parser.parse_args()
    if not args.floorplan or not args.placed:
        stop("give --floorplan and --placed, or FLOORPLAN_DEF and PLACED_DEF")

    settings_path = Path(args.settings)
    if not settings_path.exists():
        stop(f"settings {settings_path} are missing")
    settings = read_settings(settings_path)
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd" / "lef"
    masters = {}
    read_lef([platform / "sky130_fd_sc_hd_merged.lef", Path(args.sram_lef)], masters)
    print(f"check_floorplan: {len(masters)} masters from LEF", flush=True)

    print(f"check_floorplan: reading {args.floorplan}", flush=True)
    floorplan = Design(Path(args.floorplan))
    core = check_utilization(floorplan, masters, settings)
    del floorplan

    print(f"check_floorplan: reading {args.placed}", flush=True)
    placed = Design(Path(args.placed))
    check_outline(placed, settings)
    check_macros(placed, masters, settings, core)
    check_pins(placed, settings)
    check_layers(placed, settings)
    check_scan(placed, masters, settings)

    if failures:
        print(f"check_floorplan: {len(failures)} checks failed: {', '.join(failures)}", flush=True)
        sys.exit(1)
    print("check_floorplan: all checks passed", flush=True)


if __name__ == "__main__":
    main()
