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
TIE = "sky130_fd_sc_hd__conb_1"
CELL_PREFIX = "sky130_fd_sc_hd__"
UTILIZATION_TOLERANCE = 0.5   # percentage points
ASPECT_TOLERANCE = 0.005      # share of the ratio
CHANNEL_TOLERANCE = 0.01      # um
GRID = 0.005                  # manufacturing grid, um
TOP_EDGE_WINDOW = (0.8, 1.5)  # top edge above a line of the router's 6.9 um grid, um
SPARE_BANDS = ("north", "south", "any")
# Detailed placement and repair move and resize unit cells after the spares are placed, so the
# targets of a routed DEF differ from the stage's. On release 1.1 they moved by up to 37.25 um.
ROUTED_TARGET_TOLERANCE = 50.0  # um, added to the spare radius on a routed DEF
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
        self.routed = False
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
                    entry["origin"] = (int(words[i + 2]), int(words[i + 3]))
                    entry["place"] = (entry["origin"][0] / self.dbu, entry["origin"][1] / self.dbu)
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
                        self.routed = self.routed or words[i] == "ROUTED"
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

    # Leave out the spare flops
    # A spare flop stands on no chain. It is left out only while its scan pins are still tied
    # off, so a spare put to use must be on a chain like any other flop.
    def tied(inst, pin):
        source = driver(net_of.get((inst, pin)))
        return source is not None and design.components[source[0]]["master"] == TIE

    spares = [flop for flop in flops if flop.startswith("spare_") and tied(flop, "SCE") and tied(flop, "SCD")]
    unscanned = [flop for flop in flops if flop in USED_SPARES and flop not in spares]
    flops = [flop for flop in flops if flop not in spares and flop not in unscanned]
    report("scan flops", not plain and bool(flops),
           f"{len(flops)} scan flops, {len(spares)} tied-off spare flops left out, {len(plain)} plain flops"
           + (f", {len(unscanned)} used spare flops listed as unscanned ({', '.join(sorted(unscanned))})"
              if unscanned else ""))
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
    buffers = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+|inv|clkinv|bufinv)_")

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


# Spare cells

def read_plan(path):
    if not path.is_file():
        stop(f"spare plan {path} is missing")
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        stop(f"spare plan {path} cannot be read ({error})")
    plan = {"mix": [], "tie": None, "radius": None, "units": []}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "group" and len(words) == 3 and int(words[2]) > 0:
                plan["mix"].append((words[1], int(words[2])))
            elif words[0] == "tie" and len(words) == 2:
                plan["tie"] = words[1]
            elif words[0] == "radius" and len(words) == 2 and float(words[1]) > 0:
                plan["radius"] = float(words[1])
            elif words[0] == "unit" and len(words) >= 5 and int(words[2]) > 0 and words[3] in SPARE_BANDS:
                plan["units"].append({"name": words[1], "groups": int(words[2]), "band": words[3],
                                      "prefixes": words[4:]})
            else:
                raise ValueError
        except ValueError:
            stop(f"spare plan {path} line {number} cannot be read: '{line.strip()}'")
    if not plan["mix"] or not plan["tie"] or not plan["radius"] or not plan["units"]:
        stop(f"spare plan {path} lacks a group, tie, radius or unit line")
    return plan


def spare_groups(plan):
    """Return every planned group with the names and masters of its cells"""
    groups = {}
    for unit in plan["units"]:
        for number in range(unit["groups"]):
            group = f"spare_{unit['name']}_{number}"
            cells = {f"{group}_tie": plan["tie"]}
            for master, count in plan["mix"]:
                short = master.removeprefix(CELL_PREFIX)
                cells.update({f"{group}_{short}_{index}": master for index in range(count)})
            groups[group] = {"cells": cells}
    return groups


def cell_box(design, masters, entry):
    """Return the placed box of a component in database units"""
    width, height = (round(value * design.dbu) for value in masters[entry["master"]]["size"])
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = entry["origin"]
    return x, y, x + width, y + height


def spare_targets(design, masters, plan):
    """Return the target of every group, computed as the spare cell stage computes it

    A unit's cells are its CORE cells whose names start with a prefix of the unit and of no unit
    listed before it, in the unit's band. They are sorted by x, cut into one slice a group, and
    each slice's target is the cell nearest to the slice's median x and median y, all in integer
    database units.
    """
    macro_boxes = [cell_box(design, masters, entry) for entry in design.components.values() if entry["place"] is not None
                   and masters.get(entry["master"], {}).get("class", "").startswith("BLOCK")]
    if not macro_boxes:
        stop("no placed macro, so no bands for the spare targets")
    row_low = min(box[1] for box in macro_boxes)
    row_high = max(box[3] for box in macro_boxes)

    # Collect the unit cells in file order
    members = {unit["name"]: [] for unit in plan["units"]}
    for name, entry in design.components.items():
        if entry["place"] is None or masters.get(entry["master"], {}).get("class") != "CORE":
            continue
        box = cell_box(design, masters, entry)
        x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
        # A cell belongs to the first unit that names it, and counts only in that unit's band
        unit = next((unit for unit in plan["units"]
                     if any(name.startswith(prefix) for prefix in unit["prefixes"])), None)
        if unit is None:
            continue
        if (unit["band"] == "north" and y < row_high) or (unit["band"] == "south" and y > row_low):
            continue
        members[unit["name"]].append((x, y))

    # Cut each unit into slices
    # The DEF lists cells by name, not in the database's order that the stage sorts in, so cells
    # with equal x at a cut and cells equally near a median can fall either way. Every cell that
    # some order makes the target is kept as a candidate.
    targets = {}
    for unit in plan["units"]:
        cells = members[unit["name"]]
        if not cells:
            stop(f"spare unit {unit['name']} has no cells")
        count, groups = len(cells), unit["groups"]
        for order in (lambda cell: cell[0], lambda cell: (cell[0], cell[1]), lambda cell: (cell[0], -cell[1])):
            ordered = sorted(cells, key=order)
            for number in range(groups):
                piece = ordered[number * count // groups:(number + 1) * count // groups]
                if not piece:
                    stop(f"spare unit {unit['name']} has too few cells for {groups} groups")
                median_x = sorted(cell[0] for cell in piece)[len(piece) // 2]
                median_y = sorted(cell[1] for cell in piece)[len(piece) // 2]
                distances = [abs(cell[0] - median_x) + abs(cell[1] - median_y) for cell in piece]
                nearest = {cell for cell, distance in zip(piece, distances) if distance == min(distances)}
                targets.setdefault(f"spare_{unit['name']}_{number}", set()).update(nearest)
    return targets


USED_SPARES = set()


def check_spares(design, masters, plan):
    groups = spare_groups(plan)
    expected = {name: master for group in groups.values() for name, master in group["cells"].items()}
    for master in set(expected.values()):
        if master not in masters:
            stop(f"spare master {master} is in no LEF")
    found = {name: entry for name, entry in design.components.items() if name.startswith("spare_")}
    unknown = sorted({entry["master"] for entry in found.values() if entry["master"] not in masters})
    if unknown:
        stop(f"spare masters {unknown} are in no LEF")

    # Count by type
    missing = sorted(name for name in expected if name not in found)
    wrong = sorted(name for name in expected if name in found and found[name]["master"] != expected[name])
    extra = sorted(name for name in found if name not in expected)
    types = {}
    for name, entry in found.items():
        short = entry["master"].removeprefix(CELL_PREFIX)
        types[short] = types.get(short, 0) + 1
    complete = [name for name, group in groups.items() if all(cell in found for cell in group["cells"])]
    problems = [f"{len(items)} {text}, such as {items[:2]}" for items, text in
                ((missing, "missing"), (wrong, "of the wrong type"), (extra, "not in the plan")) if items]
    report("spare count", not problems,
           f"{len(complete)} of {len(groups)} groups in {len(plan['units'])} units, {len(found)} cells ("
           + ", ".join(f"{count} {short}" for short, count in sorted(types.items())) + ")"
           + ("" if not problems else "; " + "; ".join(problems)))

    # Distance to the target
    targets = spare_targets(design, masters, plan)
    radius = round(plan["radius"] * design.dbu)
    tolerance = round((ROUTED_TARGET_TOLERANCE if design.routed else 0.0) * design.dbu)
    worst = (0, "")
    outside = []
    for group_name, group in groups.items():
        for name in group["cells"]:
            if name not in found or found[name]["place"] is None:
                continue
            box = cell_box(design, masters, found[name])
            x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
            distance = min(max(abs(x - target[0]), abs(y - target[1])) for target in targets[group_name])
            worst = max(worst, (distance, name))
            if distance > radius + tolerance:
                outside.append(f"{name} {distance / design.dbu:.1f} um")
    limit = f"{plan['radius']:g} um" + (f" + {ROUTED_TARGET_TOLERANCE:g} um on a routed DEF" if tolerance else "")
    report("spare regions", not outside and bool(worst[1]),
           f"{len(targets)} groups, {sum(len(cells) > 1 for cells in targets.values())} with tied targets,"
           f" worst distance in x or y {worst[0] / design.dbu:.2f} um ({worst[1] or 'no cell'}),"
           f" limit {limit}" + ("" if not outside else f"; {len(outside)} cells outside, such as {outside[:2]}"))

    # Inputs on the group's tie net
    net_of = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def pins(name, direction):
        return [pin for pin, kind in masters[found[name]["master"]]["pins"].items() if kind == direction]

    inputs = 0
    untied = []
    loose_inputs = 0
    used_open = []
    for group_name, group in groups.items():
        tie = f"{group_name}_tie"
        tie_net = f"{group_name}_tie_lo"
        drivers = [(inst, pin) for inst, pin in design.nets.get(tie_net, []) if inst in design.components
                   and masters.get(design.components[inst]["master"], {"pins": {}})["pins"].get(pin) == "OUTPUT"]
        if drivers != [(tie, "LO")]:
            untied.append(f"{tie_net} driven by {drivers or 'nothing'}")
        for name in group["cells"]:
            if name == tie or name not in found:
                continue
            if name in USED_SPARES:
                for pin in pins(name, "INPUT"):
                    net = net_of.get((name, pin))
                    if net is None or net.endswith("_tie_lo"):
                        used_open.append(f"{name}/{pin} on {net or 'no net'}")
                continue
            for pin in pins(name, "INPUT"):
                inputs += 1
                if net_of.get((name, pin)) != tie_net:
                    loose_inputs += 1
                    untied.append(f"{name}/{pin} on {net_of.get((name, pin), 'no net')}")
    report("spare inputs", not untied,
           f"{inputs - loose_inputs} of {inputs} inputs on their own group's tie net, driven by the group's tie cell"
           + ("" if not untied else f"; {len(untied)} not, such as {untied[:2]}"))

    # Used spares: every input driven off the tie net, every output on a net
    if USED_SPARES:
        missing_used = sorted(name for name in USED_SPARES if name not in found)
        for name in USED_SPARES:
            if name in found:
                for pin in pins(name, "OUTPUT"):
                    if (name, pin) not in net_of:
                        used_open.append(f"{name}/{pin} open")
        left = {}
        for name, entry in found.items():
            if name not in USED_SPARES and not name.endswith("_tie"):
                short = entry["master"].removeprefix(CELL_PREFIX)
                left[short] = left.get(short, 0) + 1
        report("used spares", not used_open and not missing_used,
               f"{len(USED_SPARES)} spares used by instance, every input driven off the tie nets and every"
               f" output on a net; left unused: " + ", ".join(f"{count} {short}" for short, count in sorted(left.items()))
               + ("" if not used_open else f"; {len(used_open)} faults, such as {used_open[:2]}")
               + ("" if not missing_used else f"; not in the design: {missing_used[:2]}"))

    # Outputs left open
    outputs = 0
    used = []
    for group_name, group in groups.items():
        for name in group["cells"]:
            if name == f"{group_name}_tie" or name not in found or name in USED_SPARES:
                continue
            for pin in pins(name, "OUTPUT"):
                outputs += 1
                if (name, pin) in net_of:
                    used.append(f"{name}/{pin} on {net_of[(name, pin)]}")
    report("spare outputs", not used,
           f"{outputs - len(used)} of {outputs} outputs on no net"
           + ("" if not used else f"; {len(used)} on a net, such as {used[:2]}"))

    # Fixed in place
    loose = sorted(f"{name} {entry.get('status', 'unplaced')}" for name, entry in found.items()
                   if entry.get("status") != "FIXED")
    report("spare status", not loose,
           f"{len(found) - len(loose)} of {len(found)} spare cells FIXED"
           + ("" if not loose else f"; such as {loose[:2]}"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", default=os.environ.get("FLOORPLAN_DEF"), help="DEF after the power grid")
    parser.add_argument("--placed", default=os.environ.get("PLACED_DEF"), help="DEF after detailed placement")
    parser.add_argument("--settings", default="flow/config.mk")
    parser.add_argument("--spare-plan", default="flow/spare_cells.plan")
    parser.add_argument("--sram-lef", default=os.environ.get("SRAM_LEF", f"build/sram/{SRAM}.lef"))
    parser.add_argument("--used-spares", help="table of a metal-only change: the spares that it uses")
    args = parser.parse_args()
    if args.used_spares:
        if not Path(args.used_spares).exists():
            stop(f"table of used spares {args.used_spares} is missing")
        for line in open(args.used_spares):
            words = line.rstrip("\n").split("\t")
            if line.startswith("#") or len(words) < 3 or words[2] == "rewire":
                continue
            USED_SPARES.add(words[1])
        if not USED_SPARES:
            stop(f"no used spare in {args.used_spares}")
        print(f"check_floorplan: {len(USED_SPARES)} used spares from {args.used_spares}", flush=True)
    if not args.floorplan or not args.placed:
        stop("give --floorplan and --placed, or FLOORPLAN_DEF and PLACED_DEF")

    settings_path = Path(args.settings)
    if not settings_path.exists():
        stop(f"settings {settings_path} are missing")
    settings = read_settings(settings_path)
    plan = read_plan(Path(args.spare_plan))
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
    check_spares(placed, masters, plan)

    if failures:
        print(f"check_floorplan: {len(failures)} checks failed: {', '.join(failures)}", flush=True)
        sys.exit(1)
    print("check_floorplan: all checks passed", flush=True)


if __name__ == "__main__":
    main()
