#!/usr/bin/env python3
"""Power of a sign-off run by clock domain"""

import argparse
import collections
import re
import sys
from pathlib import Path

import power_report

SUM_TOLERANCE = 0.001
SCALED_CLOCK = "rclk"
TESTBENCH_RCLK_NS = 13.333

# SRAM clock pins, the data outputs they launch, and the clock each must be on
MACRO_PORTS = {"clk0": ("dout0", "rclk"), "clk1": ("dout1", "dclk")}

CREATE_CLOCK = re.compile(r"^create_clock -name (\S+) -period (\S+) ")
INPUT_DELAY = re.compile(r"^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]\s*$")
BUS_BIT = re.compile(r"\[\d+\]$")

PARTS = {
    "register": "registers",
    "tree": "clock tree (buffers, inverters, clock gates, delay cells, muxes)",
    "logic": "logic and repair buffers, cone of one clock",
    "mixed": "logic and repair buffers, cone of mixed clocks",
    "unclocked": "logic and repair buffers, cone of no clock",
    "port": "SRAM clock pins (clk0 on rclk, clk1 on dclk)",
    "rest": "SRAM rest, split evenly between rclk and dclk",
    "tie": "tie cells",
    "physical": "fill, tap, decap and diode cells",
}


def fail(text):
    sys.exit(f"power_domains: {text}")


def say(text):
    print(f"power_domains: {text}", file=sys.stderr)


# Route the shared readers' messages and errors through this script's name
power_report.fail = fail
power_report.say = say


def read_mode(run):
    """Clock periods, and the clock of each input port bit, from the constraints that the sign-off wrote"""
    path = run / "power" / "mode.sdc"
    if not path.is_file():
        fail(f"missing {path}")
    say(f"reading {path}")
    periods = {}
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        match = CREATE_CLOCK.match(line)
        if match:
            periods[match.group(1)] = float(match.group(2))
            continue
        match = INPUT_DELAY.match(line)
        if match:
            clock, port = match.groups()
            if ports.get(port, clock) != clock:
                fail(f"{path}:{number}: input {port} has delays on {ports[port]} and {clock}")
            ports[port] = clock
    if not periods or not ports:
        fail(f"{path}: no create_clock or no set_input_delay lines")
    for port, clock in ports.items():
        if clock not in periods:
            fail(f"{path}: input {port} is timed against {clock}, which no create_clock defines")
    return periods, ports


def read_macro_outputs(path, names):
    """Nets on each macro's data outputs, which the shared netlist reader skips as buses"""
    text = path.read_text()
    outputs = {}
    for name in names:
        match = re.search(r"(?<![\w/\\])\\?" + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
        if not match:
            fail(f"{path}: no macro instance {name}")
        outputs[name] = {}
        for output, _ in MACRO_PORTS.values():
            bus = re.search(r"\." + output + r"\s*\(\s*(\{[^}]*\}|[^()]*)\s*\)", match.group(1))
            if not bus:
                fail(f"{path}: macro {name} has no pin {output}")
            nets = [net.strip().lstrip("\\").strip() for net in bus.group(1).strip("{}").split(",")]
            outputs[name][output] = [net for net in nets if net]
    return outputs


def clock_entries(cell):
    kind = power_report.base_name(cell)
    if power_report.THROUGH_A.match(kind):
        return {"A"}
    if power_report.THROUGH_CLK.match(kind):
        return {"CLK"}
    if power_report.THROUGH_MUX.match(kind):
        return {"A0", "A1"}
    return set()


def output_nets(netlist, name):
    return [net for pin, net in netlist["cells"][name][1].items() if pin in power_report.OUTPUT_PINS]


def input_nets(netlist, name):
    return [net for pin, net in netlist["cells"][name][1].items() if pin not in power_report.OUTPUT_PINS]


def clock_tree(netlist, clocks):
    """Cells that pass a clock on, found forward from the clock ports"""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist["cells"].items():
        for pin, net in pins.items():
            if pin not in power_report.OUTPUT_PINS:
                loads[net].append((name, pin))
    tree = set()
    nets = [clock for clock in clocks if clock in netlist["inputs"]]
    seen = set(nets)
    while nets:
        net = nets.pop()
        for name, pin in loads[net]:
            if pin not in clock_entries(netlist["cells"][name][0]):
                continue
            tree.add(name)
            for output in output_nets(netlist, name):
                if output not in seen:
                    seen.add(output)
                    nets.append(output)
    return tree


def clock_of(netlist, nets, reader, functional, clocks):
    """Clock port that reaches the nets, a functional one first, or none"""
    sources = set()
    for net in nets:
        sources |= power_report.clock_sources(netlist, net, reader)
    for group in (functional, clocks):
        found = sources & set(group)
        if len(found) > 1:
            fail(f"{reader} is reached by clocks {sorted(found)}, one expected")
        if found:
            return next(iter(found))
    return "none"


def sort_instances(instances, netlist, macro_cells):
    """Kind of every instance, and its dynamic and leakage power in mW"""
    kinds = {}
    power = {}
    for name, cell, internal, switching, leakage, _ in instances:
        kind = power_report.kind_of(name, cell, macro_cells)
        if kind != "physical" and name not in netlist["cells"]:
            fail(f"instance {name} ({cell}) of instances.tsv is not in {netlist['path']}")
        if kind != "macro" and power_report.TIE.match(power_report.base_name(cell)):
            kind = "tie"
        kinds[name] = kind
        power[name] = ((internal + switching) * 1e3, leakage * 1e3)
    for name, (cell, _) in netlist["cells"].items():
        if name not in kinds:
            fail(f"cell {name} ({cell}) of {netlist['path']} has no row in instances.tsv")
    return kinds, power


def attribute_clocks(netlist, kinds, signoff, functional, clocks):
    """Clock of every clock tree cell and register; marks the tree cells in kinds"""
    tree = clock_tree(netlist, clocks)
    for name in tree:
        if kinds[name] in ("sequential", "macro"):
            fail(f"{name} is a register or macro on a clock path, which this script does not follow")
        kinds[name] = "tree"

    # Treat clock cells off the trees as logic, because the repair stages also place clkbuf cells on data nets
    for name, kind in kinds.items():
        if kind != "clock":
            continue
        cell = netlist["cells"][name][0]
        if power_report.THROUGH_CLK.match(power_report.base_name(cell)):
            fail(f"clock gate {name} ({cell}) is on no clock tree")
        kinds[name] = "combinational"
    say(f"{len(tree):,} clock tree cells found from the ports {', '.join(clocks)}")

    # Follow the clock inputs rather than the output, because the tree builder's dummy loads have none
    domains = {}
    for name in sorted(tree):
        cell, pins = netlist["cells"][name]
        entries = [pins[pin] for pin in sorted(clock_entries(cell)) if pin in pins]
        domains[name] = clock_of(netlist, entries, name, functional, clocks)

    # Compare the trees with the sign-off's clock group
    for name, group in signoff.items():
        if group == "clock" and kinds.get(name) != "tree":
            fail(f"power/clocks.log puts {name} in group clock, but it is on no clock tree of {netlist['path']}")
    for name in tree:
        if signoff.get(name) != "clock" and domains[name] in functional:
            fail(f"{name} is on the {domains[name]} tree, but power/clocks.log does not put it in group clock")

    # Attribute the registers
    registers = collections.Counter()
    for name, kind in kinds.items():
        if kind != "sequential":
            continue
        clock_net = netlist["cells"][name][1].get("CLK")
        if clock_net is None:
            fail(f"register {name} has no pin CLK")
        domains[name] = clock_of(netlist, [clock_net], name, functional, clocks)
        registers[domains[name]] += 1
    say(", ".join(f"{count:,} registers on {domain}" for domain, count in sorted(registers.items())))
    return domains, registers


def split_macros(macros, instances, power, libraries, activity, netlist, functional, clocks, rows):
    """Add each macro's clock pin energy to its port's clock and split the rest evenly"""
    by_name = {name: (cell, internal) for name, cell, internal, *_ in instances}
    for name in macros:
        cell, internal = by_name[name]
        energies = libraries[cell]["pins"]
        if set(energies) != set(MACRO_PORTS):
            fail(f"{libraries[cell]['path']}: clock pins {sorted(energies)}, expected {sorted(MACRO_PORTS)}")
        modelled = 0.0
        for pin, (_, expected) in MACRO_PORTS.items():
            clock_net = netlist["cells"][name][1].get(pin)
            if clock_net is None:
                fail(f"{netlist['path']}: macro {name} has no pin {pin}")
            domain = clock_of(netlist, [clock_net], f"{name}/{pin}", functional, clocks)
            if domain != expected:
                fail(f"pin {pin} of {name} is on {domain}, expected {expected}")
            pin_power = energies[pin] * power_report.pin_activity(activity, name, pin)[0] * 1e3
            modelled += pin_power
            rows["port"][domain][1] += pin_power
        if power_report.apart(modelled, internal * 1e3) > power_report.ENERGY_TOLERANCE:
            fail(f"clock energy x toggles of {name} gives {modelled:.3f} mW, instances.tsv has "
                 f"{internal * 1e3:.3f} mW internal power")
        dynamic, leakage = power[name]
        halves = [domain for _, domain in MACRO_PORTS.values()]
        for domain in halves:
            rows["rest"][domain][1] += (dynamic - modelled) / len(halves)
            rows["rest"][domain][2] += leakage / len(halves)


def trace_logic(netlist, kinds, domains, macros, macro_outputs, port_clocks, functional):
    """Clock of every logic cell by its cone's launch points; returns the cells whose cones hold rclk but lost"""
    logic = [name for name, kind in kinds.items() if kind == "combinational"]

    # Collect the launch points
    points = []
    for name, kind in kinds.items():
        if kind == "sequential":
            points.append((output_nets(netlist, name), domains[name]))
        elif kind == "tie":
            points.append((output_nets(netlist, name), None))
    for name in macros:
        for output, domain in MACRO_PORTS.values():
            points += [([net], domain) for net in macro_outputs[name][output]]
    driven = {net for nets, _ in points for net in nets} | set(netlist["drivers"])
    ports = set()
    for name in logic:
        for net in input_nets(netlist, name):
            if net in driven:
                continue
            if BUS_BIT.sub("", net) not in netlist["inputs"]:
                fail(f"net {net} at an input of {name} has no driver in {netlist['path']}")
            ports.add(net)
    points += [([net], port_clocks.get(net)) for net in sorted(ports)]

    # Number the clocked ones, Q and Q_N of a register as one
    bits = {}
    masks = {clock: 0 for clock in functional}
    for index, (nets, domain) in enumerate(points):
        for net in nets:
            bits[net] = index if domain in masks else None
        if domain in masks:
            masks[domain] |= 1 << index
    say(f"{sum(mask.bit_count() for mask in masks.values()):,} clocked launch points: registers, SRAM outputs "
        f"and {sum(1 for net in ports if net in port_clocks):,} input port bits")

    # Gather each cell's launch points, depth first
    say(f"tracing the input cones of {len(logic):,} logic cells")
    cones = {}
    for start in logic:
        stack = [(start, False)]
        path = set()
        while stack:
            name, expanded = stack.pop()
            if name in cones:
                continue
            if expanded:
                mask = 0
                for net in input_nets(netlist, name):
                    if net in bits:
                        mask |= 0 if bits[net] is None else 1 << bits[net]
                    else:
                        mask |= cones[netlist["drivers"][net]]
                cones[name] = mask
                path.discard(name)
                continue
            if name in path:
                fail(f"combinational loop through {name}")
            path.add(name)
            stack.append((name, True))
            for net in input_nets(netlist, name):
                if net in bits:
                    continue
                driver = netlist["drivers"][net]
                if kinds[driver] == "tree":
                    fail(f"{name} takes the clock net {net} of {driver} as data, which this script cannot attribute")
                if kinds[driver] != "combinational":
                    fail(f"{name} is driven on {net} by {driver} ({kinds[driver]}), which launches nothing here")
                if driver not in cones:
                    stack.append((driver, False))

    # Pick the clock with the most launch points, a tie to the first clock of the limits
    lost = []
    for name in logic:
        counts = {clock: (cones[name] & masks[clock]).bit_count() for clock in functional}
        present = [clock for clock in functional if counts[clock]]
        if not present:
            domains[name], kinds[name] = "none", "unclocked"
            continue
        domains[name] = max(present, key=lambda clock: (counts[clock], -functional.index(clock)))
        kinds[name] = "mixed" if len(present) > 1 else "logic"
        if counts.get(SCALED_CLOCK) and domains[name] != SCALED_CLOCK:
            lost.append(name)
    say(f"{sum(1 for name in logic if kinds[name] == 'mixed'):,} logic cells have cones of mixed clocks")
    return lost


def write_tables(run, report, limits, libraries, periods, factor, order, rows, totals, macros, allowance, lost):
    mw, share, literal, table, paragraph = (power_report.mw, power_report.share, power_report.literal,
                                            power_report.table, power_report.paragraph)
    functional = limits["clocks"]
    dynamic_sum = sum(row[1] for row in totals.values())
    leakage_sum = sum(row[2] for row in totals.values())
    total = dynamic_sum + leakage_sum

    # Name the inputs
    lines = power_report.heading(f"Power of {report['name']} by clock domain", "=")
    inputs = ["report.json", "power/instances.tsv", "power/clocks.log", "power/mode.sdc"]
    inputs += [f"power/{library['path'].name}" for library in libraries.values()]
    inputs += ["activity/activity.tcl", "layout/final.v"]
    limits_path = limits["path"]
    if limits_path.is_relative_to(power_report.ROOT):
        limits_path = limits_path.relative_to(power_report.ROOT)
    lines += paragraph(
        f"Read from the run folder {literal(run)}: " + ", ".join(literal(item) for item in inputs[:-1])
        + f" and {literal(inputs[-1])}. The SRAM allowance is [power] macro_mw of {literal(limits_path)}. "
        "Power is in mW.")

    # Tabulate the domains
    body = []
    for domain in order:
        cells, dynamic, leakage = totals[domain]
        body.append((domain, f"{cells:,}", mw(dynamic), mw(leakage), mw(dynamic + leakage),
                     share(dynamic + leakage, total)))
    body.append(("total", f"{sum(row[0] for row in totals.values()):,}", mw(dynamic_sum), mw(leakage_sum),
                 mw(total), "100.0%"))
    cells, dynamic, leakage = [sum(row[index] for row in rows["mixed"].values()) for index in range(3)]
    body.append(("mixed cones, included above", f"{cells:,}", mw(dynamic), mw(leakage), mw(dynamic + leakage),
                 share(dynamic + leakage, total)))
    lines += table(["Domain", "Cells", "Dynamic", "Leakage", "Total", "Share"], body, numeric=1)
    lines += paragraph(
        f"The total equals report.json's power_mw ({mw(report['figures']['power_mw'])}) less the SRAM allowance "
        f"({len(macros)} x {mw(allowance / len(macros))}, fixed) within {100 * SUM_TOLERANCE:.1f}%. Dynamic power "
        "is internal plus switching power. Cells are standard cells, and the SRAM macros are shared between "
        "rclk and dclk.")
    lines += paragraph(
        "A register is in the domain of the clock port that its clock pin reaches through buffers, clock gates "
        "and the test muxes, and a clock tree cell in the domain of the tree that it is in. A logic or repair "
        "buffer cell is traced back through logic to the registers, SRAM outputs and input ports that launch "
        "its inputs (an input port by its input delay in power/mode.sdc). Where these are on more than one "
        "clock, the cell takes the clock with the most of them, and a tie goes to the clock listed first of "
        f"{', '.join(functional)}. The cells of mixed cones have their own line. Each SRAM's clk0 energy (Liberty "
        "energy times the pin's toggles) is rclk's and its clk1 energy is dclk's. The rest of its power (other "
        "internal power, output switching and leakage) is split evenly between the two.")
    if any(domain not in functional and domain != "none" for domain in order):
        lines += paragraph("The scan clock's row holds the buffers ahead of the test muxes, which are idle in the "
                           "workload.")
    lines += paragraph(
        "None holds the tie cells, the fill, tap, decap and diode cells, the spare registers with a tied clock "
        "and logic that no clocked register or port launches (reset and test inputs, tie cells).")

    # Tabulate the parts
    body = []
    for part, label in PARTS.items():
        if part not in rows:
            continue
        cells = len(macros) if part in ("port", "rest") else sum(row[0] for row in rows[part].values())
        values = [rows[part][domain][1] + rows[part][domain][2] if domain in rows[part] else 0.0 for domain in order]
        body.append([label, f"{cells:,}"] + [mw(value) for value in values] + [mw(sum(values))])
    body.append(["total", ""] + [mw(totals[domain][1] + totals[domain][2]) for domain in order] + [mw(total)])
    lines += table(["Part", "Cells"] + order + ["Total"], body, numeric=1)

    # Scale the rclk domain
    # The testbench runs rclk's fastest zone at its own period, whatever the constraints give
    frequency = 1e3 / TESTBENCH_RCLK_NS
    dynamic, leakage = totals[SCALED_CLOCK][1], totals[SCALED_CLOCK][2]
    extra = dynamic * (factor - 1)
    body = [(f"{SCALED_CLOCK} dynamic", mw(dynamic), mw(dynamic * factor)),
            (f"{SCALED_CLOCK} leakage", mw(leakage), mw(leakage)),
            (f"{SCALED_CLOCK} total", mw(dynamic + leakage), mw(dynamic + leakage + extra)),
            ("total, power_mw less the SRAM allowance", mw(total), mw(total + extra)),
            (f"power_mw, with the {mw(allowance)} SRAM allowance", mw(total + allowance),
             mw(total + allowance + extra))]
    lines += table(["Figure", f"{SCALED_CLOCK} {frequency:.1f} MHz", f"{SCALED_CLOCK} {frequency * factor:.1f} MHz"],
                   body, numeric=1)
    lost_power = sum(lost.values())
    lines += paragraph(
        f"The workload runs {SCALED_CLOCK}'s fastest zone at {frequency:.1f} MHz ({TESTBENCH_RCLK_NS:.3f} ns) "
        f"in every configuration, since the testbench fixes it (the constraints of this run give "
        f"{periods[SCALED_CLOCK]:.3f} ns). The "
        f"scaled column multiplies the {SCALED_CLOCK} domain's dynamic power by {factor:g}, its half of the SRAM "
        "rest included. Leakage, the other domains and the SRAM allowance are unchanged. Logic whose cone holds "
        f"{SCALED_CLOCK} launch points but that went to another clock ({len(lost):,} cells) has "
        f"{mw(lost_power)} of dynamic power, which would add {mw(lost_power * (factor - 1))} if scaled too.")
    return "\n".join(lines).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder, such as build/signoff/batiste_fst")
    parser.add_argument("--scale-rclk", type=float, default=1.1, metavar="FACTOR",
                        help="factor on the rclk domain's dynamic power (default 1.1, 82.5 MHz over 75 MHz)")
    parser.add_argument("--limits", default=str(power_report.ROOT / power_report.LIMITS),
                        help=f"sign-off limits with the SRAM allowance (default {power_report.LIMITS})")
    parser.add_argument("-o", "--output", metavar="FILE", help="also write the tables to this file")
    args = parser.parse_args()
    if args.scale_rclk <= 0:
        parser.error(f"--scale-rclk must be positive, not {args.scale_rclk}")
    run = Path(args.run)
    if not run.is_dir():
        fail(f"missing run folder {run}")

    # Read the run
    limits = power_report.read_limits(Path(args.limits).resolve())
    report = power_report.read_figures(run)
    instances = power_report.read_instances(run)
    activity = power_report.read_activity(run)
    macro_cells = limits["allowance"]
    libraries = power_report.read_liberty(run, {cell for _, cell, *_ in instances if cell in macro_cells})
    signoff, signoff_clocks = power_report.read_signoff_groups(run)
    netlist = power_report.read_netlist(run)
    periods, port_clocks = read_mode(run)
    functional = limits["clocks"]
    clocks = list(functional) + [clock for clock in limits["periods"] if clock not in functional]
    if SCALED_CLOCK not in functional:
        fail(f"{limits['path']}: {SCALED_CLOCK} is not a functional clock")
    if SCALED_CLOCK not in periods:
        fail(f"{run / 'power' / 'mode.sdc'}: no create_clock for {SCALED_CLOCK}")

    # Attribute the clock trees and registers
    kinds, power = sort_instances(instances, netlist, macro_cells)
    domains, registers = attribute_clocks(netlist, kinds, signoff, functional, clocks)

    # Split the SRAM power
    macros = sorted(name for name, kind in kinds.items() if kind == "macro")
    if not macros:
        fail(f"no instance of instances.tsv is a macro of [power] macro_mw ({', '.join(macro_cells)})")
    allowance = sum(macro_cells[cell] for name, cell, *_ in instances if name in macros)
    rows = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0, 0.0]))
    split_macros(macros, instances, power, libraries, activity, netlist, functional, clocks, rows)

    # Check the registers per clock against the sign-off's count, which takes each macro once per clock
    for clock in functional:
        ours = registers[clock] + len(macros) * sum(1 for _, domain in MACRO_PORTS.values() if domain == clock)
        if ours != signoff_clocks.get(clock):
            fail(f"{ours} registers and macro ports traced to {clock}, power/clocks.log counts "
                 f"{signoff_clocks.get(clock)}")

    # Attribute the logic
    macro_outputs = read_macro_outputs(netlist["path"], macros)
    lost = trace_logic(netlist, kinds, domains, macros, macro_outputs, port_clocks, functional)

    # Sum by part and domain
    for name, kind in kinds.items():
        if kind == "macro":
            continue
        row = rows["register" if kind == "sequential" else kind][domains.get(name, "none")]
        row[0] += 1
        row[1] += power[name][0]
        row[2] += power[name][1]
    used = {domain for parts in rows.values() for domain in parts}
    order = list(functional) + [clock for clock in clocks if clock not in functional and clock in used] + ["none"]
    if used - set(order):
        fail(f"internal error: domains {sorted(used - set(order))} have no row")
    totals = {domain: [0, 0.0, 0.0] for domain in order}
    for part, parts in rows.items():
        for domain, (cells, dynamic, leakage) in parts.items():
            if part not in ("port", "rest"):
                totals[domain][0] += cells
            totals[domain][1] += dynamic
            totals[domain][2] += leakage

    # Check the sum against report.json
    total = sum(row[1] + row[2] for row in totals.values())
    expected = report["figures"]["power_mw"] - allowance
    if power_report.apart(total, expected) > SUM_TOLERANCE:
        fail(f"the domains sum to {total:.3f} mW, report.json's power_mw less the SRAM allowance is {expected:.3f} mW "
             f"({100 * power_report.apart(total, expected):.3f}% apart, {100 * SUM_TOLERANCE:.1f}% allowed)")
    say(f"the domains sum to {total:.3f} mW, report.json's power_mw {report['figures']['power_mw']:.3f} mW less "
        f"{allowance:.3f} mW allowance is {expected:.3f} mW")

    # Write the tables
    text = write_tables(run, report, limits, libraries, periods, args.scale_rclk, order, rows, totals, macros,
                        allowance, {name: power[name][0] for name in lost})
    print(text, end="")
    if args.output:
        Path(args.output).write_text(text)
        say(f"wrote {args.output}")


if __name__ == "__main__":
    main()
