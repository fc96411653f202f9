#!/usr/bin/env python3
"""Power report of one sign-off run folder, or a before-and-after comparison of two"""

import argparse
import collections
import json
import re
import shlex
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMITS = "signoff/batiste_fst.limits.toml"
TOP_REGISTER_GROUPS = 40

# Agreement asked of sums, of the SRAM clock energy, and of a flop's clock rate with its clock's
SUM_TOLERANCE = 0.005
ENERGY_TOLERANCE = 0.02
RATE_TOLERANCE = 0.01

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LIBRARY_PREFIX = "sky130_fd_sc_hd__"

# Cell groups, by the cell's name without library prefix
PHYSICAL = re.compile(r"^(fill|tap|decap|diode)")
CLOCK = re.compile(r"^(clkbuf|clkinv|clkdlybuf|sdlclkp|dlclkp)")
CLOCK_MUX = re.compile(r"^u_clock_mux_")
SEQUENTIAL = re.compile(r"^(df|sdf|edf|sedf|dl)")
NOT_SEQUENTIAL = re.compile(r"^(dlclkp|sdlclkp|dlygate|dlymetal)")
KINDS = ["clock", "sequential", "combinational", "macro"]

# Units opened one level down
SPLIT = ("u_ingress", "u_joiner")

# The activity file: one line per pin or port, and the sign-off tool's loop at the end
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_LOOP = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]

# Netlist cells that a clock passes through, and the pin it enters by
THROUGH_A = re.compile(r"^(buf|clkbuf|clkdlybuf|dlygate|dlymetal|inv|clkinv|bufinv|bufbuf)")
THROUGH_CLK = re.compile(r"^(sdlclkp|dlclkp)")
THROUGH_MUX = re.compile(r"^mux2_")
TIE = re.compile(r"^conb_")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
NETLIST_CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);\s*$", re.M | re.S)
NETLIST_PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NETLIST_INPUT = re.compile(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", re.M)

SI = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def fail(text):
    sys.exit(f"power_report: {text}")


def say(text):
    print(f"power_report: {text}", file=sys.stderr)


def base_name(cell):
    """Cell name without the library prefix"""
    return cell[len(LIBRARY_PREFIX):] if cell.startswith(LIBRARY_PREFIX) else cell


def apart(value, reference):
    """Relative difference, or 0 when both are 0"""
    if reference == 0:
        return 0.0 if value == 0 else float("inf")
    return abs(value - reference) / abs(reference)


# Reading


def read_limits(path):
    if not path.is_file():
        fail(f"missing {path}")
    say(f"reading {path}")
    with open(path, "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail(f"cannot read {path}: {error}")
    power = limits.get("power", {})
    if "macro_mw" not in power:
        fail(f"no key [power] macro_mw in {path}")
    allowance = power["macro_mw"]
    if not isinstance(allowance, dict) or not allowance:
        fail(f"[power] macro_mw in {path} is not a table of macro names, it is {allowance!r}")
    for cell, value in allowance.items():
        if not isinstance(value, (int, float)) or value < 0:
            fail(f"[power] macro_mw.{cell} in {path} is not a power: {value!r}")
    goal = None
    for item in limits.get("goal", []):
        if item.get("figure") == "power_mw" and "max" in item:
            goal = float(item["max"])
    clocks = [clock["name"] for clock in limits.get("timing", {}).get("clock", []) if "func" in clock.get("modes", [])]
    if not clocks:
        fail(f"no clock of mode func in {path}")
    periods = {clock["name"]: float(clock["period_ns"]) for clock in limits.get("timing", {}).get("clock", [])}
    return {"path": path, "allowance": {cell: float(value) for cell, value in allowance.items()}, "goal": goal,
            "workload": power.get("workload"), "clocks": clocks, "periods": periods}


def read_figures(run):
    path = run / "report.json"
    if not path.is_file():
        fail(f"missing {path}")
    say(f"reading {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"cannot read {path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"no figures in {path}")
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            fail(f"no figure {name} in {path}")
    return {"figures": {name: float(figures[name]) for name in FIGURES}, "name": report.get("name", run.name),
            "verdict": report.get("verdict", "(none)"), "workload_ns": figures.get("workload_ns")}


def read_instances(run):
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"missing {path}")
    say(f"reading {path}")
    instances = []
    seen = set()
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            fail(f"{path}:1: header is {header}, expected {INSTANCE_HEADER}")
        for number, line in enumerate(table, start=2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                fail(f"{path}:{number}: {len(words)} fields, 6 expected: '{line.rstrip()[:100].expandtabs(1)}'")
            try:
                values = [float(word) for word in words[2:]]
            except ValueError:
                fail(f"{path}:{number}: not a number in '{line.rstrip()[:100].expandtabs(1)}'")
            if words[0] in seen:
                fail(f"{path}:{number}: instance {words[0]} twice")
            seen.add(words[0])
            instances.append((words[0], words[1], *values))
    if not instances:
        fail(f"{path} holds no instances")
    say(f"{len(instances):,} instances in {path}")
    return instances


def read_activity(run):
    path = run / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"missing {path}")
    say(f"reading {path}")
    lines = path.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if lines[-len(ACTIVITY_LOOP):] == ACTIVITY_LOOP:
        lines = lines[:-len(ACTIVITY_LOOP)]
    activity = {}
    for number, line in enumerate(lines, start=1):
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: cannot read '{line[:100]}'")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            toggles, probability = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail(f"{path}:{number}: not a number in '{line[:100]}'")
        if toggles < 0 or not 0 <= probability <= 1:
            fail(f"{path}:{number}: toggles {toggles} or static probability {probability} out of range")
        if name in activity:
            fail(f"{path}:{number}: {name} twice")
        activity[name] = (toggles, probability)
    say(f"{len(activity):,} pins and ports with activity in {path}")
    return activity


def liberty_group(text, start, path):
    """Text between the brace that opens at or after start and the brace that closes it"""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    fail(f"{path}: unbalanced braces after character {start}")


def read_liberty(run, macro_cells):
    """Energy per transition of each clock pin of each macro, in joules"""
    libraries = {}
    paths = sorted((run / "power").glob("macro*.lib"))
    if not paths:
        fail(f"missing {run / 'power' / 'macro0.lib'}")
    for path in paths:
        say(f"reading {path}")
        text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
        cell = re.search(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text)
        capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.eE+-]+)\s*,\s*([fpnum]?)F\s*\)", text)
        voltage = re.search(r"voltage_unit\s*:\s*\"([\d.eE+-]+)\s*([m]?)V\"", text)
        if not cell or not capacitance or not voltage:
            fail(f"{path}: no cell, capacitive_load_unit or voltage_unit")
        # Internal power tables carry energy in capacitance unit x voltage unit squared
        volt = float(voltage.group(1)) * SI[voltage.group(2)]
        unit = float(capacitance.group(1)) * SI[capacitance.group(2)] * volt ** 2
        pins = {}
        for match in re.finditer(r"\bpin\s*\(\s*\"?(clk\d+)\"?\s*\)", text):
            body = liberty_group(text, match.end(), path)
            values = [float(value) for value in re.findall(
                r"(?:rise|fall)_power\s*\(\s*\w*\s*\)\s*\{\s*values\s*\(\s*\"\s*([^\",]+?)\s*\"\s*\)", body)]
            tables = re.findall(r"(?:rise|fall)_power\s*\(", body)
            if not values or len(values) != len(tables):
                fail(f"{path}: pin {match.group(1)} has no scalar rise_power and fall_power values")
            if max(values) - min(values) > 1e-9 * max(abs(value) for value in values):
                fail(f"{path}: pin {match.group(1)} has internal power that depends on the state "
                     f"({min(values)} to {max(values)}), which this script does not model")
            pins[match.group(1)] = values[0] * unit
        if not pins:
            fail(f"{path}: no clock pin clk0, clk1, ... with internal power")
        libraries[cell.group(1)] = {"path": path, "pins": pins, "unit": unit}
    for cell in macro_cells:
        if cell not in libraries:
            fail(f"no Liberty file in {run / 'power'} for macro {cell}")
    return libraries


def read_signoff_groups(run):
    path = run / "power" / "clocks.log"
    if not path.is_file():
        fail(f"missing {path}")
    say(f"reading {path}")
    groups = {}
    clocks = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP":
            if words[2] in groups and groups[words[2]] != words[1]:
                fail(f"{path}: {words[2]} is in groups {groups[words[2]]} and {words[1]}")
            groups[words[2]] = words[1]
        elif len(words) == 4 and words[0] == "CLOCK" and words[3].isdigit():
            clocks[words[1]] = int(words[3])
    counts = collections.Counter(groups.values())
    if not counts["clock"] or not counts["sequential"]:
        fail(f"{path}: no GROUP clock or GROUP sequential lines")
    return groups, clocks


def read_netlist(run):
    path = run / "layout" / "final.v"
    if not path.is_file():
        fail(f"missing {path}")
    say(f"reading {path}")
    text = path.read_text()
    inputs = set(NETLIST_INPUT.findall(text))
    cells = {}
    drivers = {}
    for match in NETLIST_CELL.finditer(text):
        cell, name = match.group(1), match.group(2).lstrip("\\")
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, net in NETLIST_PIN.findall(match.group(3)):
            net = net.strip()
            if not net or net.startswith("{"):
                continue
            net = net.lstrip("\\").strip()
            pins[pin] = net
            if pin in OUTPUT_PINS:
                drivers[net] = name
        cells[name] = (cell, pins)
    if not cells or not inputs:
        fail(f"{path}: no cells or no input ports")
    say(f"{len(cells):,} cells and {len(inputs)} input ports in {path}")
    return {"path": path, "inputs": inputs, "cells": cells, "drivers": drivers, "sources": {}}


def clock_sources(netlist, net, reader):
    """Input ports whose clock reaches net, through buffers, inverters, clock gates and muxes"""
    memo = netlist["sources"]
    if net in memo:
        return memo[net]
    if net in netlist["inputs"]:
        memo[net] = frozenset([net])
        return memo[net]
    name = netlist["drivers"].get(net)
    if name is None:
        fail(f"{netlist['path']}: net {net} on the clock path of {reader} has no driver")
    cell, pins = netlist["cells"][name]
    kind = base_name(cell)
    if THROUGH_A.match(kind):
        entries = ["A"]
    elif THROUGH_CLK.match(kind):
        entries = ["CLK"]
    elif THROUGH_MUX.match(kind):
        entries = ["A0", "A1"]
    elif TIE.match(kind):
        entries = []
    else:
        fail(f"the clock of {reader} passes through {name} ({cell}), which this script cannot follow")
    sources = set()
    for pin in entries:
        if pin not in pins:
            fail(f"{netlist['path']}: {name} ({cell}) has no pin {pin}")
        sources |= clock_sources(netlist, pins[pin], reader)
    memo[net] = frozenset(sources)
    return memo[net]


# Analysis


def kind_of(name, cell, macro_cells):
    if cell in macro_cells:
        return "macro"
    if not cell.startswith(LIBRARY_PREFIX):
        fail(f"instance {name} is of cell {cell}, neither {LIBRARY_PREFIX}* nor a macro of [power] macro_mw")
    kind = base_name(cell)
    if PHYSICAL.match(kind):
        return "physical"
    if CLOCK.match(kind) or CLOCK_MUX.match(name):
        return "clock"
    if SEQUENTIAL.match(kind) and not NOT_SEQUENTIAL.match(kind):
        return "sequential"
    return "combinational"


def unit_names(name):
    """First-level unit, and second-level unit for the units that are opened"""
    parts = name.split("/")
    if len(parts) == 1:
        return "top level", None
    if parts[0] not in SPLIT:
        return parts[0], None
    if len(parts) == 2:
        return parts[0], f"{parts[0]} (own cells)"
    return parts[0], parts[0] + "/" + re.sub(r"\[\d+\]", "[]", parts[1])


def register_group(name):
    """Register name without bit indices and the synthesis suffix"""
    parts = name.split("/")
    leaf = parts[-1]
    if "$" in leaf:
        leaf = re.sub(r"\[[^\]]*\]", "", leaf[:leaf.index("$")])
    else:
        # Named cells, such as the spare flops, are grouped by their name without numbers
        leaf = re.sub(r"\d+", "*", leaf)
    return ".".join([re.sub(r"\[[^\]]*\]", "[]", part) for part in parts[:-1]] + [leaf])


def pin_activity(activity, instance, pin):
    key = instance.replace("/", ".") + "." + pin
    if key not in activity:
        fail(f"no activity for pin {pin} of {instance} (activity name {key})")
    return activity[key]


def analyse(run, limits):
    run = Path(run)
    if not run.is_dir():
        fail(f"missing run folder {run}")
    report = read_figures(run)
    figures = report["figures"]
    instances = read_instances(run)
    activity = read_activity(run)
    macro_cells = limits["allowance"]
    libraries = read_liberty(run, {cell for _, cell, *_ in instances if cell in macro_cells})
    signoff, signoff_clocks = read_signoff_groups(run)
    netlist = read_netlist(run)

    # Functional clocks and their rates at the ports
    ports = {}
    for clock in limits["clocks"]:
        if clock not in activity:
            fail(f"no activity for clock port {clock}")
        if activity[clock][0] <= 0:
            fail(f"clock port {clock} does not toggle in the activity file")
        ports[clock] = activity[clock][0]

    # Sums and groups
    totals = collections.Counter()
    groups = collections.Counter()
    counts = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    unit_cells = collections.Counter()
    subunits = collections.defaultdict(collections.Counter)
    subunit_cells = collections.Counter()
    cross = collections.Counter()
    cross_cells = collections.Counter()
    macros = []
    registers = []
    for name, cell, internal, switching, leakage, total in instances:
        totals["internal"] += internal * 1e3
        totals["switching"] += switching * 1e3
        totals["leakage"] += leakage * 1e3
        totals["total"] += total * 1e3
        kind = kind_of(name, cell, macro_cells)
        groups[kind] += total * 1e3
        counts[kind] += 1
        theirs = signoff.get(name, "combinational")
        if kind == "macro":
            theirs = "macro"
        cross[(kind, theirs)] += total * 1e3
        cross_cells[(kind, theirs)] += 1
        if kind == "physical":
            continue
        first, second = unit_names(name)
        units[first][kind] += total * 1e3
        unit_cells[first] += 1
        if second:
            subunits[second][kind] += total * 1e3
            subunit_cells[second] += 1
        if kind == "macro":
            macros.append((name, cell, internal, switching, leakage, total))
        elif kind == "sequential":
            registers.append((name, cell, total))
    say(f"{counts['macro']} macros, {counts['clock']:,} clock cells, {counts['sequential']:,} registers, "
        f"{counts['combinational']:,} logic cells, {counts['physical']:,} physical cells")

    # The allowance per SRAM, and the sums against report.json
    if not macros:
        fail(f"{run}: no instance in instances.tsv is a macro of [power] macro_mw ({', '.join(macro_cells)})")
    allowance = sum(macro_cells[cell] for _, cell, *_ in macros)
    checks = [(f"power_mw {figures['power_mw']:.3f} mW minus the SRAM allowance {allowance:.3f} mW "
               f"({len(macros)} macros)", figures["power_mw"] - allowance, totals["total"]),
              ("internal_power_mw", figures["internal_power_mw"], totals["internal"]),
              ("switching_power_mw", figures["switching_power_mw"], totals["switching"]),
              ("leakage_power_mw", figures["leakage_power_mw"], totals["leakage"]),
              (f"macro_power_mw {figures['macro_power_mw']:.3f} mW minus the SRAM allowance",
               figures["macro_power_mw"] - allowance, groups["macro"])]
    for label, theirs, ours in checks:
        if apart(ours, theirs) > SUM_TOLERANCE:
            fail(f"{run}: instances.tsv sums to {ours:.3f} mW, report.json's {label}: {theirs:.3f} mW "
                 f"({100 * apart(ours, theirs):.2f}% apart, {100 * SUM_TOLERANCE:.1f}% allowed)")
    signoff_sums = {"clock": cross_sum(cross, theirs="clock"), "sequential": cross_sum(cross, theirs="sequential"),
                    "combinational": cross_sum(cross, theirs="combinational")}
    for kind, ours in signoff_sums.items():
        theirs = figures[f"{kind}_power_mw"]
        if apart(ours, theirs) > SUM_TOLERANCE:
            fail(f"{run}: the instances that power/clocks.log puts in group {kind} sum to {ours:.3f} mW, "
                 f"report.json's {kind}_power_mw is {theirs:.3f} mW ({100 * apart(ours, theirs):.2f}% apart)")
    say(f"instances.tsv sums to {totals['total']:.3f} mW, plus {allowance:.3f} mW allowance: "
        f"{totals['total'] + allowance:.3f} mW; report.json power_mw {figures['power_mw']:.3f} mW")

    # Macro ports: clock energy from the Liberty file against the macro's internal power
    macro_rows = []
    for name, cell, internal, switching, leakage, total in sorted(macros):
        energies = libraries[cell]["pins"]
        row = {"name": name, "cell": cell, "internal": internal * 1e3, "switching": switching * 1e3,
               "leakage": leakage * 1e3, "total": total * 1e3, "ports": {}}
        modelled = 0.0
        for pin in sorted(energies):
            index = pin[len("clk"):]
            toggles = pin_activity(activity, name, pin)[0]
            select = pin_activity(activity, name, f"csb{index}")[1]
            clock_net = netlist["cells"].get(name, (None, {}))[1].get(pin)
            if clock_net is None:
                fail(f"{netlist['path']}: no macro {name} with pin {pin}")
            domains = clock_sources(netlist, clock_net, f"{name}/{pin}") & set(ports)
            if len(domains) != 1:
                fail(f"pin {pin} of {name} is reached by clocks {sorted(domains) or 'none'}, one expected")
            domain = next(iter(domains))
            power = energies[pin] * toggles * 1e3
            modelled += power
            enabled = 1.0 - select
            # The bound: the pin clocked at its functional clock's rate in the port's enabled cycles only
            row["ports"][pin] = {"domain": domain, "toggles": toggles, "relative": toggles / ports[domain],
                                 "enabled": enabled, "power": power,
                                 "bound": energies[pin] * ports[domain] * enabled * 1e3,
                                 "energy_pj": energies[pin] * 1e12}
        if apart(modelled, row["internal"]) > ENERGY_TOLERANCE:
            fail(f"clock energy x toggles of {name} gives {modelled:.3f} mW, its internal power in instances.tsv "
                 f"is {row['internal']:.3f} mW ({100 * apart(modelled, row['internal']):.1f}% apart, "
                 f"{100 * ENERGY_TOLERANCE:.0f}% allowed)")
        row["other"] = row["internal"] - modelled
        row["bound"] = (sum(port["bound"] for port in row["ports"].values())
                        + row["other"] + row["switching"] + row["leakage"])
        macro_rows.append(row)
    say(f"{len(macro_rows)} macros: clock energy reproduces internal power, residual at most "
        f"{max(abs(row['other']) for row in macro_rows):.4f} mW a macro")

    # Registers: domain from the netlist, clocked and change fractions from the activity
    by_group = collections.defaultdict(lambda: {"count": 0, "power": 0.0, "clock": 0.0, "changes": 0.0,
                                                "domains": collections.Counter(), "cells": collections.Counter()})
    domain_counts = collections.Counter()
    for name, cell, total in registers:
        clock_toggles = pin_activity(activity, name, "CLK")[0]
        q_toggles = pin_activity(activity, name, "Q")[0]
        clock_net = netlist["cells"].get(name, (None, {}))[1].get("CLK")
        if clock_net is None:
            fail(f"{netlist['path']}: no register {name} with pin CLK")
        domains = clock_sources(netlist, clock_net, name) & set(ports)
        if len(domains) > 1:
            fail(f"register {name} is reached by clocks {sorted(domains)}, one expected")
        domain = next(iter(domains)) if domains else None
        if domain is None and clock_toggles > 0:
            fail(f"register {name} toggles its clock pin but no functional clock reaches it")
        # A register clocked at a port's rate must lie in that port's tree
        for clock, rate in ports.items():
            if apart(clock_toggles, rate) <= RATE_TOLERANCE and clock != domain:
                fail(f"register {name} is clocked at {clock}'s rate but its clock comes from {domain}")
        domain_counts[domain] += 1
        group = by_group[register_group(name)]
        group["count"] += 1
        group["power"] += total * 1e3
        group["domains"][domain] += 1
        group["cells"][base_name(cell)] += 1
        group["clock"] += clock_toggles
        group["changes"] += q_toggles
    register_groups = {}
    for key, group in by_group.items():
        # Registers with a tied clock (unused spare flops) count with their toggles in a group with a clock
        clocks = [domain for domain in group["domains"] if domain is not None]
        if len(clocks) > 1:
            fail(f"register group {key} spans clocks {sorted(clocks)}")
        domain = clocks[0] if clocks else None
        rate = ports[domain] if domain else None
        register_groups[key] = {"count": group["count"], "power": group["power"], "domain": domain,
                                "tied": group["domains"][None],
                                "clocked": group["clock"] / group["count"] / rate if domain else None,
                                "changes": group["changes"] / group["count"] / (rate / 2) if domain else None,
                                "cells": group["cells"]}
    say(f"{len(registers):,} registers in {len(register_groups)} groups; "
        + ", ".join(f"{count:,} on {domain or 'no clock'}" for domain, count in sorted(domain_counts.items(), key=str)))

    # The sign-off tool's registers per clock count the macros once for each clock they take
    for clock in ports:
        ours = domain_counts[clock] + sum(1 for row in macro_rows
                                          if any(port["domain"] == clock for port in row["ports"].values()))
        if clock not in signoff_clocks:
            fail(f"{run / 'power' / 'clocks.log'}: no CLOCK line for {clock}")
        if ours != signoff_clocks[clock]:
            fail(f"{ours} registers and macros traced to {clock} in layout/final.v, "
                 f"{signoff_clocks[clock]} in power/clocks.log")

    return {"run": run, "report": report, "figures": figures, "totals": totals, "groups": groups, "counts": counts,
            "units": units, "unit_cells": unit_cells, "subunits": subunits, "subunit_cells": subunit_cells,
            "cross": cross, "cross_cells": cross_cells, "signoff_sums": signoff_sums, "allowance": allowance,
            "macros": macro_rows, "registers": register_groups, "ports": ports, "domain_counts": domain_counts,
            "libraries": libraries, "limits": limits, "signoff_clocks": signoff_clocks}


def cross_sum(cross, ours=None, theirs=None):
    return sum(value for (mine, other), value in cross.items()
               if (ours is None or mine == ours) and (theirs is None or other == theirs))


def group_rows(model):
    """Power by group: (label, cells, mW, sign-off figure or None)"""
    figures = model["figures"]
    macros = model["macros"]
    pins = sorted({pin for row in macros for pin in row["ports"]})
    rows = [(f"SRAM allowance ({len(macros)} x {model['allowance'] / len(macros):.3f} mW, fixed)", len(macros),
             model["allowance"], None)]
    for pin in pins:
        domain = macros[0]["ports"][pin]["domain"]
        role = {"clk0": "write port", "clk1": "read port"}.get(pin, "port")
        rows.append((f"SRAM Liberty power, {role} {pin} ({domain})", len(macros),
                     sum(row["ports"][pin]["power"] for row in macros), None))
    rows.append(("SRAM Liberty power, other pins (internal power left)", len(macros),
                 sum(row["other"] for row in macros), None))
    rows.append(("SRAM Liberty power, output net switching", len(macros),
                 sum(row["switching"] for row in macros), None))
    rows.append(("SRAM Liberty power, leakage", len(macros), sum(row["leakage"] for row in macros), None))
    rows.append(("SRAM, allowance and Liberty power", len(macros), model["allowance"] + model["groups"]["macro"],
                 figures["macro_power_mw"]))
    rows.append(("clock network (clkbuf, clkinv, clkdlybuf, clock gates, clock muxes)", model["counts"]["clock"],
                 model["groups"]["clock"], figures["clock_power_mw"]))
    rows.append(("sequential (flops and latches)", model["counts"]["sequential"], model["groups"]["sequential"],
                 figures["sequential_power_mw"]))
    rows.append(("combinational (the other logic cells)", model["counts"]["combinational"],
                 model["groups"]["combinational"], figures["combinational_power_mw"]))
    rows.append(("physical cells (fill, tap, decap, diode)", model["counts"]["physical"], model["groups"]["physical"],
                 None))
    rows.append(("total", sum(model["counts"].values()), model["totals"]["total"] + model["allowance"],
                 figures["power_mw"]))
    rows.append(("leakage of every cell (included above)", sum(model["counts"].values()), model["totals"]["leakage"],
                 figures["leakage_power_mw"]))
    return rows


def unit_rows(model, level):
    """Power by unit: (name, cells, {kind: mW}) sorted by power"""
    table = model["units"] if level == 1 else model["subunits"]
    cells = model["unit_cells"] if level == 1 else model["subunit_cells"]
    names = sorted(table, key=lambda name: (name == "top level", -sum(table[name].values()), name))
    return [(name, cells[name], table[name]) for name in names]


# Writing


def mw(value):
    text = f"{value:.3f}"
    return "0.000" if text == "-0.000" else text


def signed(value, digits=3):
    text = f"{value:+.{digits}f}"
    return text[1:] if float(text) == 0 else text


def share(value, total):
    text = f"{100 * value / total:.1f}%"
    return "0.0%" if text == "-0.0%" else text


def fraction(value):
    return "no clock" if value is None else f"{value:.4f}"


def literal(text):
    return f"``{text}``"


def table(header, rows, numeric=None):
    """Simple reStructuredText table; columns from numeric on are right-aligned"""
    numeric = len(header) if numeric is None else numeric
    rows = [[str(cell) for cell in row] for row in rows]
    for row in rows:
        if not row[0].strip():
            fail("internal error: a table row without a first cell")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.rjust(width) if index >= numeric else text.ljust(width)
                         for index, (text, width) in enumerate(zip(row, widths))).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    """Wrap a paragraph at 100 columns"""
    lines, current = [], ""
    for word in text.split():
        if current and len(current) + 1 + len(word) > 100:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    return lines + [current, ""]


def command_text():
    return "python3 " + " ".join(shlex.quote(argument) for argument in sys.argv)


def write_report(model, path, title):
    figures = model["figures"]
    totals = model["totals"]
    limits = model["limits"]
    macros = model["macros"]
    total = totals["total"] + model["allowance"]
    run = model["run"]
    lines = heading(title, "=")
    lines += paragraph(f"Generated by {literal(command_text())} from the run folder {literal(run)}; do not edit.")
    workload = limits["workload"] or "(not named in the limits)"
    span = f" over {model['report']['workload_ns']:,.0f} ns" if model["report"]["workload_ns"] else ""
    lines += paragraph(
        f"Run {literal(model['report']['name'])} (verdict {model['report']['verdict']}), activity of the workload "
        f"{literal(workload)}{span}. Inputs in the run folder: {literal('report.json')}, "
        f"{literal('power/instances.tsv')}, {literal('activity/activity.tcl')}, "
        + ", ".join(literal(f"power/{library['path'].name}") for library in model["libraries"].values())
        + f", {literal('power/clocks.log')} (the sign-off tool's groups) and {literal('layout/final.v')} "
        f"(clock of each register); the SRAM allowance per macro is [power] macro_mw of "
        f"{literal(limits['path'].relative_to(ROOT) if limits['path'].is_relative_to(ROOT) else limits['path'])}. "
        "Power is in mW with three decimals, fractions with four.")

    # Headline
    sram = sum(row["total"] for row in macros)
    bound = sum(row["bound"] for row in macros)
    lines += heading("Headline", "-")
    goal = limits["goal"]
    headline = [f"total {mw(total)} mW (report.json power_mw {mw(figures['power_mw'])} mW)"]
    if goal is not None:
        headline.append(f"goal power_mw at most {mw(goal)} mW: " + (f"{mw(total - goal)} mW to remove" if total > goal
                                                                    else f"{mw(goal - total)} mW under the goal"))
    headline += [f"SRAM allowance {mw(model['allowance'])} mW, fixed",
                 f"SRAM Liberty power {mw(sram)} mW; with each port clocked only in its enabled cycles "
                 f"{mw(bound)} mW, {mw(sram - bound)} mW less, total {mw(total - sram + bound)} mW. The "
                 f"difference is the cost of the port clocks' edges outside enabled cycles, such as each "
                 f"port's trailing edge after a selected cycle",
                 f"clock network {mw(model['groups']['clock'])} mW, sequential {mw(model['groups']['sequential'])} mW, "
                 f"combinational {mw(model['groups']['combinational'])} mW"]
    lines += [f"- {item}" for item in headline] + [""]

    # 1. Totals
    lines += heading("1. Total and sign-off figures", "-")
    rows = [("power_mw", mw(figures["power_mw"]), f"{mw(totals['total'])} + {mw(model['allowance'])} allowance",
             mw(total), signed(total - figures["power_mw"]))]
    rows.append(("power_mw minus the SRAM allowance", mw(figures["power_mw"] - model["allowance"]),
                 "sum of total_w", mw(totals["total"]),
                 signed(totals["total"] - figures["power_mw"] + model["allowance"])))
    for name, key in (("internal_power_mw", "internal"), ("switching_power_mw", "switching"),
                      ("leakage_power_mw", "leakage")):
        rows.append((name, mw(figures[name]), f"sum of {key}_w", mw(totals[key]), signed(totals[key] - figures[name])))
    rows.append(("macro_power_mw", mw(figures["macro_power_mw"]),
                 f"{mw(model['groups']['macro'])} Liberty + {mw(model['allowance'])} allowance",
                 mw(model["groups"]["macro"] + model["allowance"]),
                 signed(model["groups"]["macro"] + model["allowance"] - figures["macro_power_mw"])))
    for kind in ("clock", "sequential", "combinational"):
        name = f"{kind}_power_mw"
        rows.append((name, mw(figures[name]), f"instances in the sign-off's group {kind}",
                     mw(model["signoff_sums"][kind]), signed(model["signoff_sums"][kind] - figures[name])))
    lines += table(["Figure", "report.json mW", "This report, from instances.tsv", "mW", "Difference"], rows,
                   numeric=3)
    lines += paragraph(
        f"The sum of instances.tsv must agree with report.json's power_mw minus the allowance within "
        f"{100 * SUM_TOLERANCE:.1f}%, and so must the other sums; the script ends with an error otherwise. "
        f"The allowance is {len(macros)} macros x [power] macro_mw. The sign-off's clock, sequential and "
        f"combinational figures are summed here over the instances that its {literal('power/clocks.log')} "
        "lists in each group (the rest, macros apart, is combinational).")

    # 2. Groups
    lines += heading("2. Power by group", "-")
    rows = [(label, f"{cells:,}", mw(value), share(value, total), "" if theirs is None else mw(theirs))
            for label, cells, value, theirs in group_rows(model)]
    lines += table(["Group", "Cells", "mW", "Share", "Sign-off figure"], rows, numeric=1)
    lines += paragraph(
        "Groups by cell name: clock network is clkbuf*, clkinv*, clkdlybuf*, sdlclkp*, dlclkp* and every cell "
        "of the clock muxes u_clock_mux_*; sequential is df*, sdf*, edf*, sedf* and the latches dl* (not "
        "dlclkp, dlygate, dlymetal); combinational is every other standard cell except fill, tap, decap and "
        "diode. The allowance and the five SRAM Liberty rows sum to the SRAM line; the SRAM line and "
        "the clock network, sequential, combinational and physical rows sum to the total.")
    lines += paragraph("The same cells by this report's group and the sign-off tool's group (power/clocks.log: "
                       "clock for an instance whose output carries a clock, sequential for a register):")
    rows = []
    for key in sorted(model["cross"], key=lambda key: -model["cross"][key]):
        rows.append((key[0], key[1], f"{model['cross_cells'][key]:,}", mw(model["cross"][key])))
    lines += table(["This report", "Sign-off", "Cells", "mW"], rows, numeric=2)

    # 3. Units
    lines += heading("3. Power by unit", "-")
    header = ["Unit", "Cells", "Clock", "Sequential", "Combinational", "Macro", "Total", "Share"]
    rows = []
    for name, cells, kinds in unit_rows(model, 1):
        value = sum(kinds.values())
        rows.append([literal(name) if name != "top level" else "top-level cells (clock trees, repair buffers)",
                     f"{cells:,}"] + [mw(kinds[kind]) for kind in KINDS] + [mw(value), share(value, total)])
    rows.append(["SRAM allowance", f"{len(macros)}", "", "", "", mw(model["allowance"]), mw(model["allowance"]),
                 share(model['allowance'], total)])
    rows.append(["physical cells (fill, tap, decap, diode)", f"{model['counts']['physical']:,}", "", "", "", "",
                 mw(model["groups"]["physical"]), share(model['groups']['physical'], total)])
    rows.append(["total", f"{sum(model['counts'].values()):,}"]
                + [mw(model["groups"][kind]) for kind in KINDS[:3]]
                + [mw(model["groups"]["macro"] + model["allowance"]), mw(total), "100.0%"])
    lines += table(header, rows, numeric=1)
    lines += paragraph("Macro is the SRAMs' Liberty power; the allowance has its own row. Top-level cells are "
                       "the leaf cells outside every unit: the clock trees, port and repair buffers and spare cells.")
    lines += paragraph(f"Second level of {', '.join(literal(name) for name in SPLIT)} (generate loops such as "
                       "g_lane[0] to g_lane[7] in one row; own cells are the unit's cells outside its instances):")
    rows = []
    for name, cells, kinds in unit_rows(model, 2):
        value = sum(kinds.values())
        rows.append([literal(name), f"{cells:,}"] + [mw(kinds[kind]) for kind in KINDS]
                    + [mw(value), share(value, total)])
    lines += table(header, rows, numeric=1)

    # Clocks
    lines += heading("Clocks", "-")
    rows = []
    for clock, toggles in model["ports"].items():
        period = limits["periods"].get(clock)
        rows.append((clock, f"{toggles:.6g}", f"{toggles / 2e6:.3f}", f"{1e3 / period:.3f}" if period else "",
                     f"{model['domain_counts'][clock]:,}", f"{model['signoff_clocks'][clock]:,}"))
    if model["domain_counts"][None]:
        rows.append(("no clock (tied)", "", "", "", f"{model['domain_counts'][None]:,}", ""))
    lines += table(["Clock", "Port toggles per s", "Mean MHz", "MHz at the limits' period", "Registers",
                    "Sign-off registers and macros"], rows, numeric=1)
    lines += paragraph("A toggle is one edge, so a clock's frequency is half its toggles per second. A register's "
                       "clock is the port that its clock pin reaches through the buffers, inverters, clock gates "
                       "and test muxes of layout/final.v (tclk, the scan clock, left out); a register whose clock "
                       f"pin toggles within {100 * RATE_TOLERANCE:.0f}% of a port's rate is checked to lie in that "
                       "port's tree. The registers and the macros that take each clock must add up to the sign-off "
                       "tool's count of registers on that clock (power/clocks.log).")

    # 4. Macro ports
    lines += heading("4. Macro ports", "-")
    pins = sorted(macros[0]["ports"])
    header = ["Macro"]
    for pin in pins:
        index = pin[len("clk"):]
        domain = macros[0]["ports"][pin]["domain"]
        header += [f"csb{index} active", f"{pin} / {domain}", f"{pin} mW"]
    header += ["Other mW", "Liberty mW", "Bound mW"]
    rows = []
    for row in macros:
        cells = [literal(row["name"])]
        for pin in pins:
            port = row["ports"][pin]
            cells += [f"{port['enabled']:.4f}", f"{port['relative']:.4f}", mw(port["power"])]
        cells += [mw(row["other"] + row["switching"] + row["leakage"]), mw(row["total"]), mw(row["bound"])]
        rows.append(cells)
    cells = ["total"]
    for pin in pins:
        cells += ["", "", mw(sum(row["ports"][pin]["power"] for row in macros))]
    cells += [mw(sum(row["other"] + row["switching"] + row["leakage"] for row in macros)), mw(sram), mw(bound)]
    rows.append(cells)
    lines += table(header, rows, numeric=1)
    energies = ", ".join(f"{pin} {macros[0]['ports'][pin]['energy_pj']:.4f} pJ" for pin in pins)
    residual = max(abs(row["other"]) for row in macros)
    lines += paragraph(
        f"Active is the fraction of time the port's chip select is low, 1 - static probability of csb. "
        f"{pins[0]} / {macros[0]['ports'][pins[0]]['domain']} is the port clock's toggle rate over its functional "
        f"clock's at the port. Port mW is the Liberty energy per transition of the clock pin ({energies}, "
        "every state alike; capacitance unit x voltage unit squared) times the pin's toggles per second; the "
        f"two ports reproduce each macro's internal_w within {100 * ENERGY_TOLERANCE:.0f}% (internal power left "
        f"at most {residual:.4f} mW a macro). Other is that internal power left, the output nets' switching and "
        "the leakage. Bound is the Liberty power if each port's clock ran only in its enabled cycles: "
        "for each port the clock pin's energy times its functional clock's toggles times the active fraction, "
        "other unchanged.")

    # 5. Register groups
    lines += heading(f"5. Register groups, the {TOP_REGISTER_GROUPS} largest", "-")
    groups = sorted(model["registers"].items(), key=lambda item: (-item[1]["power"], item[0]))
    rows = []
    for name, group in groups[:TOP_REGISTER_GROUPS]:
        cells = ", ".join(f"{cell}" for cell, _ in group["cells"].most_common(2))
        rows.append((literal(name), cells, f"{group['count']:,}", mw(group["power"]),
                     (group["domain"] or "none")
                     + (f" ({group['tied']} tied)" if group["tied"] and group["domain"] else ""),
                     fraction(group["clocked"]), fraction(group["changes"])))
    shown = sum(group["power"] for _, group in groups[:TOP_REGISTER_GROUPS])
    shown_count = sum(group["count"] for _, group in groups[:TOP_REGISTER_GROUPS])
    rows.append((f"these {min(TOP_REGISTER_GROUPS, len(groups))} groups", "", f"{shown_count:,}", mw(shown),
                 "", "", ""))
    rows.append((f"all {len(groups)} groups", "", f"{sum(group['count'] for _, group in groups):,}",
                 mw(model["groups"]["sequential"]), "", "", ""))
    lines += table(["Register group", "Cells", "Count", "mW", "Clock", "Clocked", "Q changes"], rows, numeric=2)
    lines += paragraph(
        "A group is the registers of one name: bit indices and the synthesis suffix (``$_DFF...``, ``$_SDFF...``) "
        "stripped, generate indices kept as []; named cells without the suffix (the spare flops) are grouped "
        "with their numbers as ``*``. Clocked is the clock pin's toggles over its clock port's toggles, averaged over "
        "the group; Q changes is the Q pin's toggles per second over the clock's frequency (port toggles / 2), "
        "averaged over the group: the fraction of clock cycles in which a register's output changes.")

    Path(path).write_text("\n".join(lines).rstrip("\n") + "\n")


def port_power(macros, name, pin):
    """Clock pin power of one macro port, or None when the run has no such macro or pin"""
    if name not in macros or pin not in macros[name]["ports"]:
        return None
    return macros[name]["ports"][pin]["power"]


def write_comparison(old, new, path, title):
    lines = heading(title, "=")
    lines += paragraph(f"Generated by {literal(command_text())} from the run folders {literal(old['run'])} (before) "
                       f"and {literal(new['run'])} (after); do not edit. Power is in mW with three decimals.")
    labels = [f"Before ({old['report']['name']})", f"After ({new['report']['name']})", "Difference"]

    def pair(before, after):
        if before is None and after is None:
            return ["", "", ""]
        return ["(none)" if before is None else mw(before), "(none)" if after is None else mw(after),
                signed((after or 0.0) - (before or 0.0))]

    # Totals and groups
    lines += heading("Totals and groups", "-")
    old_rows = {row[0]: row for row in group_rows(old)}
    new_rows = {row[0]: row for row in group_rows(new)}
    names = list(old_rows) + [name for name in new_rows if name not in old_rows]
    rows = []
    for name in names:
        rows.append([name] + pair(old_rows[name][2] if name in old_rows else None,
                                  new_rows[name][2] if name in new_rows else None))
    rows.append(["report.json power_mw"] + pair(old["figures"]["power_mw"], new["figures"]["power_mw"]))
    lines += table(["Group"] + labels, rows, numeric=1)
    goal = new["limits"]["goal"]
    if goal is not None:
        margin = new["figures"]["power_mw"] - goal
        lines += paragraph(f"Goal power_mw at most {mw(goal)} mW: after {mw(new['figures']['power_mw'])} mW, "
                           f"{mw(abs(margin))} mW {'over' if margin > 0 else 'under'} the goal.")

    # Units
    for level, caption in ((1, "Units, first level"), (2, f"Units, second level of {', '.join(SPLIT)}")):
        lines += heading(caption, "-")
        before = {name: sum(kinds.values()) for name, _, kinds in unit_rows(old, level)}
        after = {name: sum(kinds.values()) for name, _, kinds in unit_rows(new, level)}
        names = sorted(set(before) | set(after), key=lambda name: (name == "top level", -after.get(name, 0.0), name))
        rows = [[literal(name) if name != "top level" else "top-level cells"] + pair(before.get(name), after.get(name))
                for name in names]
        if level == 1:
            rows.append(["SRAM allowance"] + pair(old["allowance"], new["allowance"]))
        lines += table(["Unit"] + labels, rows, numeric=1)

    # Macro ports
    lines += heading("Macro ports", "-")
    before = {row["name"]: row for row in old["macros"]}
    after = {row["name"]: row for row in new["macros"]}
    rows = []
    for name in sorted(set(before) | set(after)):
        cells = [literal(name)]
        for pin in ("clk0", "clk1"):
            cells += pair(port_power(before, name, pin), port_power(after, name, pin))
        rows.append(cells)
    lines += table(["Macro", "clk0 before", "clk0 after", "clk0 difference", "clk1 before", "clk1 after",
                    "clk1 difference"], rows, numeric=1)

    # Register groups
    lines += heading("Register groups", "-")
    old_groups, new_groups = old["registers"], new["registers"]
    largest = set()
    for groups in (old_groups, new_groups):
        largest |= set(sorted(groups, key=lambda name: -groups[name]["power"])[:TOP_REGISTER_GROUPS])
    names = sorted(largest, key=lambda name: (-max(old_groups.get(name, {}).get("power", 0.0),
                                                   new_groups.get(name, {}).get("power", 0.0)), name))
    rows = []
    for name in names:
        before, after = old_groups.get(name), new_groups.get(name)
        rows.append([literal(name), f"{before['count']:,}" if before else "(none)",
                     f"{after['count']:,}" if after else "(none)"]
                    + pair(before["power"] if before else None, after["power"] if after else None)
                    + [fraction(before["clocked"]) if before else "", fraction(after["clocked"]) if after else "",
                       fraction(before["changes"]) if before else "", fraction(after["changes"]) if after else ""])
    rows.append(["all registers", f"{old['counts']['sequential']:,}", f"{new['counts']['sequential']:,}"]
                + pair(old["groups"]["sequential"], new["groups"]["sequential"]) + ["", "", "", ""])
    lines += table(["Register group", "Count before", "Count after", "mW before", "mW after", "Difference",
                    "Clocked before", "Clocked after", "Q changes before", "Q changes after"], rows, numeric=1)
    lines += paragraph(f"The groups are the {TOP_REGISTER_GROUPS} largest of either run. Clocked and Q changes "
                       "are defined as in the single-run report.")

    Path(path).write_text("\n".join(lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", nargs="?", help="sign-off run folder, such as build/signoff/batiste_fst_eco2")
    parser.add_argument("--compare", nargs=2, metavar=("OLD_RUN", "NEW_RUN"), help="compare two run folders")
    parser.add_argument("-o", "--output", required=True, help="reStructuredText file to write")
    parser.add_argument("--title", help="title of the report")
    parser.add_argument("--limits", default=str(ROOT / LIMITS), help=f"sign-off limits (default {LIMITS})")
    args = parser.parse_args()
    if bool(args.run) == bool(args.compare):
        parser.error("give either RUN_DIR or --compare OLD_RUN NEW_RUN")

    limits = read_limits(Path(args.limits).resolve())
    if args.compare:
        old = analyse(args.compare[0], limits)
        new = analyse(args.compare[1], limits)
        title = args.title or f"Power of {old['report']['name']} and {new['report']['name']}"
        write_comparison(old, new, args.output, title)
    else:
        model = analyse(args.run, limits)
        write_report(model, args.output, args.title or f"Power of {model['report']['name']}")
    say(f"wrote {args.output}")


if __name__ == "__main__":
    main()
