#!/usr/bin/env python3
"""Synchronizer MTBF at both speed grades.

Decks, ngspice logs and results.json go to extracted/ (or kit/ with --no-parasitics) under
--output, build/mtbf by default, and the tables to standard output.
"""

import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "mtbf"
PDK = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "sky130A"
NETLIST = ROOT / "build/flow/results/sky130hd/batiste_fst/base/6_final.v"
SPEF = ROOT / "build/flow/results/sky130hd/batiste_fst/base/6_final.spef"
SIGNOFF = ROOT / "build/signoff/batiste_fst"
SECONDS_PER_YEAR = 365.25 * 24 * 3600

GRADES = {
    "standard": {"rclk": 13.333e-9, "dclk": 12.698e-9, "cfgclk": 25.396e-9},
    "fast": {"rclk": 12.121e-9, "dclk": 11.544e-9, "cfgclk": 23.088e-9},
}

CORNERS = {
    "ss_100C_1v60": {"model": "ss", "temperature": 100, "supply": 1.60},
    "tt_025C_1v80": {"model": "tt", "temperature": 25, "supply": 1.80},
}

# Synchronizer instances, their sources and receiving clocks
# A source of None is a reset, which is counted per reset and not per second. Its chance is summed
# over the asynchronous edges that reach the first stage. A chain that the pin clears at once sees
# only the release, on RESET_B. A chain whose first stage samples the pin on D sees both the
# assertion and the release. u_reset_sync_c samples c_port_rst_n, which falls at once with crst_n
# but rises on a cfgclk edge, so only its assertion is asynchronous.
SYNCHRONIZERS = [
    ("u_ingress/u_record_fifo/u_write_to_read", "record FIFO write pointer", "rclk", "dclk", 2),
    ("u_ingress/u_record_fifo/u_read_to_write", "record FIFO read pointer", "dclk", "rclk", 2),
    ("u_ingress/u_split_fifo/u_write_to_read", "split FIFO write pointer", "rclk", "dclk", 2),
    ("u_ingress/u_split_fifo/u_read_to_write", "split FIFO read pointer", "dclk", "rclk", 2),
    ("u_ingress/u_fill_sync", "fill counts", "rclk", "dclk", 3),
    ("u_ingress/u_capture/u_read_sync", "read counts", "dclk", "rclk", 2),
    ("u_ingress/u_event_sync", "overflow and lost split state toggles", "rclk", "dclk", 3),
    ("u_ingress/u_ack_sync", "flush acknowledge", "rclk", "dclk", 2),
    ("u_ingress/u_capture/u_control_sync", "flush request, arm", "dclk", "rclk", 2),
    ("u_reset_sync_r", "rrst_n and drst_n, cleared at once", None, "rclk", 2),
    ("u_reset_sync_front", "rrst_n, sampled", None, "dclk", 2),
    ("u_reset_sync_d", "drst_n, sampled", None, "dclk", 2),
    ("u_reset_sync_d_port", "drst_n, cleared at once", None, "dclk", 2),
    ("u_reset_sync_c_port", "crst_n, cleared at once", None, "cfgclk", 2),
    ("u_reset_sync_c", "c_port_rst_n, sampled", None, "cfgclk", 2),
]
RESET_EVENTS = {
    "u_reset_sync_r": ("reset_release",),
    "u_reset_sync_front": ("data_fall", "data_rise"),
    "u_reset_sync_d": ("data_fall", "data_rise"),
    "u_reset_sync_d_port": ("reset_release",),
    "u_reset_sync_c_port": ("reset_release",),
    "u_reset_sync_c": ("data_fall",),
}
# Clock nets by name; eco_sync_delay nets are the routed repair's delay cells on dclk leaves
CLOCK_ROOTS = {"clk_r": "rclk", "clk_d": "dclk", "clk_c": "cfgclk", "eco_sync_delay": "dclk"}

# Events swept against the clock edge, with the sign of the master latch after a capture
EVENTS = {
    "data_rise": +1,
    "data_fall": -1,
    "reset_release": +1,
}

# Master latch of sdfrtp: the node after the input gate and its inverter
MASTER_NODES = ("a_1245_303#", "a_1079_413#")

FIRST_EDGE = 0.5e-9
FALL_EDGE = 2.0e-9
TEST_EDGE = 3.5e-9
WINDOW = 8.0e-9
GRID = [-1.0e-9 + 0.25e-9 * step for step in range(13)]
FIT_LARGEST = 1.5e-14

# Fit the points from 1e-18 s out, with the bound between two sweep points. Nearer the balance
# point the solver's tolerance (reltol 1e-6, about 1 uV on the latch nodes) can put a single deck
# 30 to 50 ps off the exponential while its neighbours stay on it, as at +3.2e-19 s in the tt
# reset release deck. Tighter tolerances remove that but scatter the ss decks below 2e-19 s.
FIT_SMALLEST = 0.5e-18
SWEEP_EXPONENTS = [12 + 0.5 * step for step in range(16)]

# Keep the simulator's step at 0.25 ps. Where the data edge falls on the time grid moves the
# latch's start from one offset to the next, by up to 1e-17 s at 1 ps. At 0.5 ps the ss data
# fall deck with a 137 ps clock edge still has a point 8 ps off at +1.8e-18 s.
# The decks set minbreak, because at these steps a time point can miss a clock corner by 1e-24 s
# and the run then stops with a timestep too small.
TIME_STEP = 0.25e-12


class Failure(Exception):
    pass


def require(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


def say(text):
    print(text, flush=True)


# Liberty reading

TOKEN = re.compile(r'"[^"]*"|[^\s(){};:,"]+|[(){};:,]')


def parse_groups(tokens, position):
    attributes = {}
    groups = []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            position += 1
            value = []
            while tokens[position] != ";":
                value.append(tokens[position].strip('"'))
                position += 1
            attributes[name] = " ".join(value)
            position += 1
            continue
        if tokens[position] != "(":
            raise Failure(f"Liberty: unexpected '{tokens[position]}' after {name}")
        position += 1
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            inner_attributes, inner_groups, position = parse_groups(tokens, position + 1)
            groups.append({"name": name, "arguments": arguments, "attributes": inner_attributes, "groups": inner_groups})
            position += 1
        else:
            attributes[name] = arguments
            if position < len(tokens) and tokens[position] == ";":
                position += 1
    return attributes, groups, position


class Liberty:
    def __init__(self, path):
        self.path = require(path)
        self.text = re.sub(r"/\*.*?\*/|\\\n", " ", self.path.read_text(), flags=re.S)
        self.cells = {}

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        start = self.text.find(f'cell ("{name}")')
        if start < 0:
            raise Failure(f"{self.path.name}: no cell {name}")
        depth = 0
        end = self.text.index("{", start)
        while True:
            if self.text[end] == "{":
                depth += 1
            elif self.text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        tokens = TOKEN.findall(self.text[start:end + 1])
        _, groups, _ = parse_groups(tokens, 0)
        self.cells[name] = groups[0]
        return groups[0]

    def pin(self, cell, pin):
        for group in self.cell(cell)["groups"]:
            if group["name"] == "pin" and group["arguments"] == [pin]:
                return group
        raise Failure(f"{self.path.name}: {cell} has no pin {pin}")

    def arc(self, cell, pin, related, kind):
        for group in self.pin(cell, pin)["groups"]:
            if group["name"] != "timing":
                continue
            attributes = group["attributes"]
            if attributes.get("related_pin") == related and attributes.get("timing_type") == kind:
                return {table["name"]: table for table in group["groups"]}
        raise Failure(f"{self.path.name}: {cell} has no {kind} arc {related} to {pin}")


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, first, second):
    rows = [numbers(row) for row in table["attributes"]["values"]]
    axis_1 = numbers(table["attributes"]["index_1"][0])
    axis_2 = numbers(table["attributes"]["index_2"][0])
    i0, i1, a = interpolate(axis_1, first)
    j0, j1, b = interpolate(axis_2, second)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * b
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * b
    return (low + (high - low) * a) * 1e-9


def clock_to_output(liberty, cell, slew, load, edge=None):
    tables = liberty.arc(cell, "Q", "CLK", "rising_edge")
    delays = {"rise": lookup(tables["cell_rise"], slew * 1e9, load * 1e12),
              "fall": lookup(tables["cell_fall"], slew * 1e9, load * 1e12)}
    transition = max(lookup(tables["rise_transition"], slew * 1e9, load * 1e12),
                     lookup(tables["fall_transition"], slew * 1e9, load * 1e12))
    return (delays[edge] if edge else max(delays.values())), transition


def timing_check(liberty, cell, pin, clock_slew, data_slew, kind="setup_rising"):
    tables = liberty.arc(cell, pin, "CLK", kind)
    return max(lookup(tables[name], clock_slew * 1e9, data_slew * 1e9)
               for name in ("rise_constraint", "fall_constraint") if name in tables)


# Netlist, parasitics and sign-off timing

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
STAGE = re.compile(r"^(?P<base>.+)/stage(?:\[(?P<index>\d+)\](?:\[(?P<bit>\d+)\])?|(?P<number>[12]))\$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    instances = []
    for cell, name, body in INSTANCE.findall(require(path).read_text()):
        pins = {pin: plain(net) for pin, net in PIN.findall(body) if net}
        instances.append({"cell": cell, "name": plain(name), "pins": pins})
    return instances


def find_synchronizers(instances):
    expected = {base: (what, source, clock, stages) for base, what, source, clock, stages in SYNCHRONIZERS}
    found = {}
    for instance in instances:
        match = STAGE.match(instance["name"])
        if not match or "CLK" not in instance["pins"]:
            continue
        base = match["base"]
        if base not in expected:
            raise Failure(f"netlist: synchronizer {base} is not in the crossing table")
        if match["number"]:
            stage, bit = int(match["number"]) - 1, 0
        else:
            stage, bit = int(match["index"]), int(match["bit"] or 0)
        found.setdefault(base, {}).setdefault(stage, {})[bit] = instance

    missing = sorted(set(expected) - set(found))
    if missing:
        raise Failure(f"netlist: no flops for {', '.join(missing)}")
    resets = {base for base, _, source, _, _ in SYNCHRONIZERS if source is None}
    if resets != set(RESET_EVENTS):
        raise Failure(f"crossing table: reset events given for {sorted(RESET_EVENTS)}, resets {sorted(resets)}")

    synchronizers = []
    for base, what, source, clock, stages in SYNCHRONIZERS:
        flops = found[base]
        if sorted(flops) != list(range(stages)):
            raise Failure(f"netlist: {base} has stages {sorted(flops)}, expected {stages}")
        widths = {len(bits) for bits in flops.values()}
        if len(widths) != 1:
            raise Failure(f"netlist: {base} has stages of different widths {sorted(widths)}")
        for bits in flops.values():
            for flop in bits.values():
                roots = [root for root in CLOCK_ROOTS if root in flop["pins"]["CLK"]]
                if [CLOCK_ROOTS[root] for root in roots] != [clock]:
                    raise Failure(f"netlist: {flop['name']} is clocked by {flop['pins']['CLK']}, expected {clock}")
        synchronizers.append({"base": base, "what": what, "source": source, "clock": clock,
                              "stages": stages, "bits": widths.pop(), "flops": flops,
                              "events": RESET_EVENTS.get(base, ())})
    return synchronizers


def spef_capacitance(path, nets):
    wanted = set(nets)
    names = {}
    capacitance = {}
    with open(require(path)) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                _, index, total = line.split()[:3]
                if index in names:
                    capacitance[names[index]] = float(total) * 1e-12
            elif line[:1] == "*" and line[1:2].isdigit():
                index, _, name = line.strip().partition(" ")
                name = re.sub(r"\\(.)", r"\1", name)
                if name in wanted:
                    names[index] = name
    absent = sorted(wanted - set(capacitance))
    if absent:
        raise Failure(f"{path}: no parasitics for {', '.join(absent[:3])}")
    return capacitance


def read_timing(signoff, corner):
    path = require(signoff / "timing/func" / corner / "sta.tsv")
    periods, uncertainty, clock_slew, slack = {}, {}, {}, {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["sdc", "create_clock"]:
                periods[fields[3]] = float(fields[5]) * 1e-9
            elif fields[:3] == ["sdc", "set_clock_uncertainty", "-setup"]:
                uncertainty[fields[4]] = float(fields[3]) * 1e-9
            elif fields[0] == "register" and len(fields) >= 8:
                clock_slew[fields[1]] = float(fields[6]) * 1e-9
            elif fields[:3] == ["slack", "max", "setup"]:
                slack[(fields[5], fields[6])] = float(fields[4]) * 1e-9
    for clock, period in GRADES["standard"].items():
        if abs(periods.get(clock, 0) - period) > 1e-12:
            raise Failure(f"{path}: {clock} is not timed at the standard grade's {period * 1e9} ns")
    return {"uncertainty": uncertainty, "clock_slew": clock_slew, "slack": slack}


# Transient decks

def kit_netlist(cell, folder):
    source = require(PDK / "libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice").read_text()
    match = re.search(rf"^\.subckt {cell} .*?^\.ends", source, re.M | re.S)
    if not match:
        raise Failure(f"no subcircuit {cell} in the PDK's netlist")
    path = folder / f"{cell}.spice"
    path.write_text(match.group(0) + "\n")
    return path


CAPACITOR = re.compile(r"^C\d+ ")


def extracted_netlist(cell, folder):
    layout = require(PDK / f"libs.ref/sky130_fd_sc_hd/mag/{cell}.mag")
    settings = require(PDK / "libs.tech/magic/sky130A.magicrc")
    path = folder / f"{cell}.spice"
    script = folder / "extract.tcl"
    script.write_text(f"""load {layout}
extract path {folder}
extract all
ext2spice lvs
ext2spice cthresh 0
ext2spice subcircuit top on
ext2spice -o {path}
quit -noprompt
""")
    path.unlink(missing_ok=True)
    result = subprocess.run(["magic", "-dnull", "-noconsole", "-rcfile", str(settings), str(script)],
                            cwd=folder, capture_output=True, text=True, timeout=600)
    (folder / "extract.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not path.is_file():
        raise Failure(f"magic could not extract {cell}, see {folder / 'extract.log'}")
    text = path.read_text()
    if not re.search(r"^C\d+ ", text, re.M) or " ad=" not in text:
        raise Failure(f"{path} has no parasitic capacitance")

    # Sort the capacitors, because magic writes them in a new order on every run
    lines = text.splitlines()
    capacitors = iter(f"C{index} {body}" for index, body in
                      enumerate(sorted(line.split(None, 1)[1] for line in lines if CAPACITOR.match(line))))
    path.write_text("\n".join(next(capacitors) if CAPACITOR.match(line) else line for line in lines) + "\n")
    return path


def digest(path):
    return hashlib.sha1(Path(path).read_bytes()).hexdigest()[:16]


def ramp(start, level_from, level_to, slew):
    width = slew / 0.6
    return f"{start - width / 2!r} {level_from} {start + width / 2!r} {level_to}"


def deck(setting, event, offset):
    supply = setting["supply"]
    slew = setting["slew"]
    edge = TEST_EDGE - offset
    clock = (f"0 0 {ramp(FIRST_EDGE, 0, supply, slew)} {ramp(FALL_EDGE, supply, 0, slew)} "
             f"{ramp(TEST_EDGE, 0, supply, slew)}")
    if event == "data_rise":
        data, reset = f"pwl(0 0 {ramp(edge, 0, supply, slew)})", f"{supply}"
    elif event == "data_fall":
        data, reset = f"pwl(0 {supply} {ramp(edge, supply, 0, slew)})", f"{supply}"
    else:
        data, reset = f"{supply}", f"pwl(0 0 {ramp(edge, 0, supply, slew)})"
    sign = EVENTS[event]
    end = TEST_EDGE + WINDOW
    return f"""* {setting['cell']} metastability, {setting['corner']}, {event}, offset {offset!r} s
* netlist sha1 {setting['digest']}
.lib "{PDK}/libs.tech/combined/sky130.lib.spice" {setting['model']}
.include "{setting['netlist']}"
.temp {setting['temperature']}
.option reltol=1e-6 abstol=1e-15 vntol=1e-9 minbreak=1e-21

vpwr vpwr 0 {supply}
vclock clk 0 pwl({clock})
vdata d 0 {data}
vreset reset_b 0 {reset}
xflop clk d reset_b 0 0 0 0 vpwr vpwr q {setting['cell']}
cload q 0 {setting['load']!r}
bmaster master 0 v=v(xflop.{MASTER_NODES[0]})-v(xflop.{MASTER_NODES[1]})

.tran {TIME_STEP!r} {end!r} 0 {TIME_STEP!r}
.meas tran output trig at={TEST_EDGE!r} targ v(q) val={supply / 2} cross=last
.meas tran captured trig at={TEST_EDGE!r} targ v(master) val={sign * supply / 2} cross=last
.meas tran missed trig at={TEST_EDGE!r} targ v(master) val={-sign * supply / 2} cross=last
.meas tran master_end find v(master) at={end!r}
.end
"""


MEASURE = re.compile(r"^(output|captured|missed|master_end)\s+=\s+(\S+)", re.M)


def simulate(setting, event, offset):
    folder = setting["folder"] / setting["corner"] / event
    if not (folder / ".spiceinit").is_file():
        folder.mkdir(parents=True, exist_ok=True)
        (folder / ".spiceinit").write_text("set ngbehavior=hsa\nset num_threads=1\n")
    name = f"offset_{offset:+.17e}"
    path = folder / f"{name}.sp"
    log = folder / f"{name}.log"
    text = deck(setting, event, offset)

    # Reuse a finished run of the same deck
    if not (path.is_file() and path.read_text() == text and log.is_file()
            and "master_end" in log.read_text()):
        path.write_text(text)
        environment = dict(os.environ, OMP_NUM_THREADS="1")
        result = subprocess.run(["ngspice", "-b", path.name], cwd=folder, capture_output=True,
                                text=True, env=environment)
        log.write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            raise Failure(f"ngspice failed ({result.returncode}) on {path}, see {log}")

    values = {key: float(value) for key, value in MEASURE.findall(log.read_text())}
    if "master_end" not in values:
        raise Failure(f"ngspice gave no result for {path}, see {log}")
    if abs(values["master_end"]) < 0.5 * setting["supply"]:
        raise Failure(f"{path}: the master latch has not resolved by the end of the run")
    values["capture"] = values["master_end"] * EVENTS[event] > 0
    return values


# Balance point and sweep

def run_batch(pool, setting, event, offsets):
    return list(pool.map(lambda offset: simulate(setting, event, offset), offsets))


def ordered(outcomes):
    return outcomes == sorted(outcomes)


def balance_point(pool, setting, event):
    results = run_batch(pool, setting, event, GRID)
    outcomes = [result["capture"] for result in results]
    if not ordered(outcomes) or all(outcomes) or not any(outcomes):
        raise Failure(f"{setting['corner']} {event}: no single capture edge in the grid, {outcomes}")
    first = outcomes.index(True)
    low, high = GRID[first - 1], GRID[first]

    # Narrow the bracket five-fold a round until the simulator stops being monotonic
    for round_number in range(40):
        points = [low + (high - low) * step / 5 for step in range(1, 5)]
        outcomes = [False] + [result["capture"] for result in run_batch(pool, setting, event, points)] + [True]
        if not ordered(outcomes):
            say(f"  round {round_number}: not monotonic at {high - low:.1e} s, stopping")
            break
        edges = [low] + points + [high]
        first = outcomes.index(True)
        low, high = edges[first - 1], edges[first]
        if round_number % 4 == 3:
            say(f"  round {round_number}: bracket {high - low:.1e} s")
        if high - low < 1e-21:
            break
    if high - low > 1e-17:
        raise Failure(f"{setting['corner']} {event}: balance point only found to {high - low:.1e} s")
    return (low + high) / 2, high - low


def shared_slope_fit(groups):
    numerator = denominator = 0.0
    means = []
    for xs, ys in groups:
        mean_x, mean_y = sum(xs) / len(xs), sum(ys) / len(ys)
        means.append((mean_x, mean_y))
        numerator += sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys))
        denominator += sum((x - mean_x) ** 2 for x in xs)
    slope = numerator / denominator
    intercepts = [mean_y - slope * mean_x for mean_x, mean_y in means]
    residual = max(abs(y - intercept - slope * x)
                   for (xs, ys), intercept in zip(groups, intercepts) for x, y in zip(xs, ys))
    return -slope, intercepts, residual


def characterize(pool, setting, liberty, event, rising=None):
    label = f"{setting['corner']} {event}"
    say(f"{label}: finding the balance point")
    balance, precision = balance_point(pool, setting, event)
    say(f"{label}: balance at {balance * 1e12:.4f} ps, bracket {precision:.1e} s")

    # Sweep both sides of the balance point
    distances = [10 ** -exponent for exponent in SWEEP_EXPONENTS if 10 ** -exponent >= 100 * precision]
    offsets = [balance + sign * distance for sign in (1, -1) for distance in distances]
    say(f"{label}: sweeping {len(offsets)} offsets")
    points = []
    for offset, result in zip(offsets, run_batch(pool, setting, event, offsets)):
        result["distance"] = offset - balance
        points.append(result)
    wrong = [point["distance"] for point in points if point["capture"] != (point["distance"] > 0)]
    if wrong:
        raise Failure(f"{label}: outcome on the wrong side of the balance point at {wrong[0]:+.1e} s")

    # Fit the master latch on both sides
    deep = [point for point in points
            if setting["fit_smallest"] <= abs(point["distance"]) <= setting["fit_largest"]]
    capture = [point for point in deep if point["distance"] > 0 and "captured" in point]
    miss = [point for point in deep if point["distance"] < 0 and "missed" in point]
    for name, group in (("capture", capture), ("miss", miss)):
        if len(group) < 5:
            raise Failure(f"{label}: only {len(group)} points for the {name} side fit")
    tau, (intercept_capture, intercept_miss), residual = shared_slope_fit([
        ([math.log(point["distance"]) for point in capture], [point["captured"] for point in capture]),
        ([math.log(-point["distance"]) for point in miss], [point["missed"] for point in miss]),
    ])
    if tau <= 0:
        raise Failure(f"{label}: resolution time does not grow towards the balance point")

    def deviation(point):
        if point["distance"] > 0:
            return point["captured"] - intercept_capture + tau * math.log(point["distance"])
        return point["missed"] - intercept_miss + tau * math.log(-point["distance"])

    worst = max(capture + miss, key=lambda point: abs(deviation(point)))["distance"]
    span = sorted(abs(point["distance"]) for point in capture + miss)
    fit_text = (f"residual {residual * 1e12:.2f} ps at {worst:+.1e} s, "
                f"{len(capture)} + {len(miss)} points from {span[0]:.1e} to {span[-1]:.1e} s")
    if residual > 0.05 * tau:
        raise Failure(f"{label}: tau {tau * 1e12:.2f} ps, {fit_text}: the residual is over 5% of tau")

    # Take the delay from the latch to the output of a reset release from the rising data edge
    # After a late release the output already sits above mid level in its load while the latch
    # dwells, so its own crossing says nothing of the latch. The release resolves into the same
    # rising output through the same slave and inverter.
    if event == "reset_release":
        tau_output = residual_output = None
        delay = rising["delay"]
    else:
        timed = [point for point in capture if "output" in point]
        tau_output, _, residual_output = shared_slope_fit(
            [([math.log(point["distance"]) for point in timed], [point["output"] for point in timed])])

        # Compare the output's slope only to catch a broken measurement
        # While the master latch dwells, the output inverter sits at mid level and slowly charges
        # its load, so the output crosses a little earlier than the latch's own rate would give.
        if len(timed) < 5 or not 0.9 < tau_output / tau < 1.1:
            raise Failure(f"{label}: the output's resolution time does not follow the master latch")

        # Take the latch's delay to the output at the shallow end of the fit, where it is largest
        delay = max(point["output"] - point["captured"] for point in timed)

    # Refer the window to the Liberty clock-to-output at the deck's slew and load
    edge = "fall" if event == "data_fall" else "rise"
    reference, _ = clock_to_output(liberty, setting["cell"], setting["slew"], setting["load"], edge)
    window = sum(math.exp((intercept + delay - reference) / tau) for intercept in (intercept_capture, intercept_miss))
    if event == "reset_release":
        constraint = timing_check(liberty, setting["cell"], "RESET_B", setting["slew"], setting["slew"],
                                  "recovery_rising")
    else:
        constraint = timing_check(liberty, setting["cell"], "D", setting["slew"], setting["slew"])
    output_text = f" (output {tau_output * 1e12:.2f} ps)" if tau_output else ""
    say(f"{label}: tau {tau * 1e12:.2f} ps{output_text}, {fit_text}")
    say(f"{label}: T0 {window:.3e} s, Liberty check {constraint * 1e12:.1f} ps")
    return {
        "balance": balance, "precision": precision, "tau": tau, "tau_output": tau_output,
        "window": window, "delay": delay, "reference": reference, "constraint": constraint,
        "intercepts": [intercept_capture, intercept_miss], "residual": residual,
        "residual_output": residual_output, "points": points,
    }


# Resolution time and MTBF

def resolution_times(synchronizer, corner, liberty, timing, loads):
    receive = synchronizer["clock"]
    flops = synchronizer["flops"]
    stages = synchronizer["stages"]
    library_slack, timing_slack = [], []
    for stage in range(stages - 1):
        worst_library = worst_timing = math.inf
        for bit, flop in flops[stage].items():
            following = flops[stage + 1][bit]
            clock_slew = timing["clock_slew"].get(flop["name"] + "/CLK")
            next_slew = timing["clock_slew"].get(following["name"] + "/CLK")
            if clock_slew is None or next_slew is None:
                raise Failure(f"{corner}: no clock slew for {flop['name']} or {following['name']}")
            delay, transition = clock_to_output(liberty, flop["cell"], clock_slew, loads[flop["pins"]["Q"]])
            check = timing_check(liberty, following["cell"], "D", next_slew, transition)
            worst_library = min(worst_library, -delay - check)
            key = (following["name"] + "/D", flop["name"] + "/Q")
            if key not in timing["slack"]:
                raise Failure(f"{corner}: no setup slack from {key[1]} to {key[0]}")
            worst_timing = min(worst_timing, timing["slack"][key])
        library_slack.append(worst_library)
        timing_slack.append(worst_timing + timing["uncertainty"][receive])

    figures = {}
    for grade, periods in GRADES.items():
        period = periods[receive]
        shrink = GRADES["standard"][receive] - period
        figures[grade] = {
            "library": sum(period + slack for slack in library_slack),
            "timing": sum(slack - shrink for slack in timing_slack),
        }
    return figures


def log10_rate(fits, resolution, clock_rate, data_rate):
    # Average the edges, because a data bit rises and falls in turn
    terms = [math.log(fit["window"]) - resolution / fit["tau"] for fit in fits]
    top = max(terms)
    mean = top + math.log(sum(math.exp(term - top) for term in terms) / len(terms))
    return (mean + math.log(clock_rate) + math.log(data_rate)) / math.log(10)


def combine(log_rates):
    top = max(log_rates)
    return top + math.log10(sum(10 ** (value - top) for value in log_rates))


def scientific(log_value):
    exponent = math.floor(log_value)
    mantissa = round(10 ** (log_value - exponent), 1)
    if mantissa >= 10:
        mantissa, exponent = mantissa / 10, exponent + 1
    return f"{mantissa:.1f}e{exponent}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", default=NETLIST, type=Path)
    parser.add_argument("--spef", default=SPEF, type=Path)
    parser.add_argument("--signoff", default=SIGNOFF, type=Path,
                        help="standard grade sign-off run whose stage-to-stage slack gives the wire and skew")
    parser.add_argument("--output", default=BUILD, type=Path,
                        help="folder for the decks, the simulator's logs and results.json")
    parser.add_argument("--jobs", default=4, type=int, choices=range(1, 5))
    parser.add_argument("--parasitics", default=True, action=argparse.BooleanOptionalAction,
                        help="extract the flop from its layout with magic (default), or use the kit's netlist")
    parser.add_argument("--fit-smallest", default=FIT_SMALLEST, type=float,
                        help="smallest distance from the balance point, in seconds, that the fit takes")
    parser.add_argument("--fit-largest", default=FIT_LARGEST, type=float,
                        help="largest distance from the balance point, in seconds, that the fit takes")
    arguments = parser.parse_args()

    if not os.environ.get("PDK_ROOT"):
        raise Failure("PDK_ROOT is not set")
    require(PDK / "libs.tech/combined/sky130.lib.spice")
    arguments.output.mkdir(parents=True, exist_ok=True)

    # Find the synchronizers and their stage loads
    say(f"reading {arguments.netlist}")
    instances = read_netlist(arguments.netlist)
    synchronizers = find_synchronizers(instances)
    stage_nets = {flop["pins"]["Q"] for synchronizer in synchronizers
                  for stage in range(synchronizer["stages"] - 1)
                  for flop in synchronizer["flops"][stage].values()}
    load_pins = {net: [] for net in stage_nets}
    for instance in instances:
        for pin, net in instance["pins"].items():
            if net in load_pins and not (pin == "Q" and STAGE.match(instance["name"])):
                load_pins[net].append((instance["cell"], pin))
    say(f"reading {arguments.spef}")
    wires = spef_capacitance(arguments.spef, stage_nets)
    cells = sorted({flop["cell"] for synchronizer in synchronizers
                    for bits in synchronizer["flops"].values() for flop in bits.values()})
    for synchronizer in synchronizers:
        first = sorted({flop["cell"] for flop in synchronizer["flops"][0].values()})
        say(f"  {synchronizer['base']}: {synchronizer['bits']} bits, {synchronizer['stages']} stages "
            f"on {synchronizer['clock']}, first stage {', '.join(first)}")

    # Characterize drive 1 for every drive of the first stages' flop
    # The drives of sdfrtp differ only in the output inverter, so their latches resolve alike.
    designs = {re.sub(r"_\d+$", "", flop["cell"]) for synchronizer in synchronizers
               for flop in synchronizer["flops"][0].values()}
    if designs != {"sky130_fd_sc_hd__sdfrtp"}:
        raise Failure(f"first stages are not all sdfrtp: {sorted(designs)}")
    cell = "sky130_fd_sc_hd__sdfrtp_1"
    variant = "extracted" if arguments.parasitics else "kit"
    folder = arguments.output.resolve() / variant
    folder.mkdir(exist_ok=True)
    say(f"{cell}: {'extracting from the layout' if arguments.parasitics else 'taking the kit netlist'}")
    netlist = extracted_netlist(cell, folder) if arguments.parasitics else kit_netlist(cell, folder)
    if not all(node in netlist.read_text() for node in MASTER_NODES):
        raise Failure(f"{netlist} has no master latch nodes {MASTER_NODES}")

    # Load the deck like the heaviest stage that a drive-1 flop drives
    # The larger drives carry the heavier loads (u_fill_sync has 82 fF of scan wire on an sdfrtp_4),
    # which would slow a drive-1 output far beyond anything that it drives in the layout.
    own_nets = {flop["pins"]["Q"] for synchronizer in synchronizers
                for bits in synchronizer["flops"].values() for flop in bits.values()
                if flop["cell"] == cell and flop["pins"]["Q"] in stage_nets}

    results = {"netlist": str(arguments.netlist), "cell": cell, "cells": cells, "variant": variant,
               "corners": {}}
    pool = ThreadPoolExecutor(max_workers=arguments.jobs)
    for corner, conditions in CORNERS.items():
        liberty = Liberty(PDK / f"libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib")
        timing = read_timing(arguments.signoff, corner)
        loads = {net: wires[net] + sum(float(liberty.pin(load_cell, pin)["attributes"]["capacitance"]) * 1e-12
                                       for load_cell, pin in load_pins[net])
                 for net in stage_nets}
        flop_names = [flop["name"] for synchronizer in synchronizers
                      for bits in synchronizer["flops"].values() for flop in bits.values()]
        heaviest = max(own_nets, key=loads.get)
        setting = dict(conditions, corner=corner, cell=cell, netlist=netlist, digest=digest(netlist),
                       folder=folder, step=TIME_STEP, fit_smallest=arguments.fit_smallest,
                       fit_largest=arguments.fit_largest,
                       slew=max(timing["clock_slew"][name + "/CLK"] for name in flop_names),
                       load=loads[heaviest])
        say(f"{corner}: deck slew {setting['slew'] * 1e12:.0f} ps, load {setting['load'] * 1e15:.1f} fF "
            f"({heaviest}; {max(loads.values()) * 1e15:.1f} fF on any drive)")

        fits = {}
        for event in EVENTS:
            fits[event] = characterize(pool, setting, liberty, event, fits.get("data_rise"))
        rows = []
        for synchronizer in synchronizers:
            times = resolution_times(synchronizer, corner, liberty, timing, loads)
            row = {"base": synchronizer["base"], "what": synchronizer["what"], "bits": synchronizer["bits"],
                   "source": synchronizer["source"], "clock": synchronizer["clock"],
                   "stages": synchronizer["stages"], "events": list(synchronizer["events"]), "grades": {}}
            for grade, periods in GRADES.items():
                resolution = min(times[grade].values())
                clock_rate = 1 / periods[synchronizer["clock"]]
                if synchronizer["source"]:
                    data_rate = 1 / periods[synchronizer["source"]]
                    bit = log10_rate([fits["data_rise"], fits["data_fall"]], resolution, clock_rate, data_rate)
                    log_rate = bit + math.log10(synchronizer["bits"])
                    mtbf = -log_rate - math.log10(SECONDS_PER_YEAR)
                    row["grades"][grade] = dict(times[grade], resolution=resolution, data_rate=data_rate,
                                                log10_rate=log_rate, log10_mtbf_years=mtbf)
                else:
                    # Sum the chances of the reset's asynchronous edges
                    events = synchronizer["events"]
                    chance = (log10_rate([fits[event] for event in events], resolution, clock_rate, 1.0)
                              + math.log10(len(events)))
                    row["grades"][grade] = dict(times[grade], resolution=resolution,
                                                log10_reset_failure=chance)
            rows.append(row)
        block = {grade: -combine([row["grades"][grade]["log10_rate"] for row in rows if row["source"]])
                 - math.log10(SECONDS_PER_YEAR) for grade in GRADES}
        results["corners"][corner] = {"setting": {key: (str(value) if isinstance(value, Path) else value)
                                                  for key, value in setting.items()},
                                      "fits": fits, "synchronizers": rows, "block_log10_mtbf_years": block}

    pool.shutdown()
    (folder / "results.json").write_text(json.dumps(results, indent=1))
    say(f"wrote {folder / 'results.json'}")

    # Print the tables
    say("")
    say(f"{'corner':14} {'event':14} {'tau ps':>8} {'residual ps':>11} {'T0 s':>10} {'balance ps':>11} "
        f"{'Liberty ps':>10}")
    for corner, data in results["corners"].items():
        for event, fit in data["fits"].items():
            say(f"{corner:14} {event:14} {fit['tau'] * 1e12:8.2f} {fit['residual'] * 1e12:11.2f} "
                f"{fit['window']:10.3e} {fit['balance'] * 1e12:11.2f} {fit['constraint'] * 1e12:10.1f}")
    for corner, data in results["corners"].items():
        say("")
        say(f"{corner}: resolution time (ns, Liberty / sign-off) and MTBF (years) or failure per reset")
        for row in data["synchronizers"]:
            cells_text = []
            for grade in GRADES:
                figures = row["grades"][grade]
                outcome = (f"MTBF {scientific(figures['log10_mtbf_years'])}" if row["source"]
                           else f"P {scientific(figures['log10_reset_failure'])}")
                cells_text.append(f"{grade} {figures['library'] * 1e9:6.2f}/{figures['timing'] * 1e9:6.2f} {outcome}")
            say(f"  {row['base']:42} {row['bits']:>3} x{row['stages']}  " + "  ".join(cells_text))
        say("  block: " + "  ".join(f"{grade} MTBF {scientific(value)} years"
                                    for grade, value in data["block_log10_mtbf_years"].items()))


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"mtbf: {error}", file=sys.stderr)
        sys.exit(1)
