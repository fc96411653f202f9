#!/usr/bin/env python3
"""Deliberate test bugs in a DEF"""

import argparse
import os
import re
import sys

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__sdf[a-z]*tp_\d+$")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
FILL_CELL = "sky130_fd_sc_hd__fill_8"
DELAY_CELL = "sky130_fd_sc_hd__dlygate4sd3_1"
HOLD_NAME = re.compile(r"(^|/)hold(\d+)$")
COMPONENT = re.compile(r"^(\s*- )(\S+) (\S+)( (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) (\S+) ;.*)$")
CONNECTION = re.compile(r" \( (\S+) (\S+) \)")
CLOCK_LOAD_COPIES = 400
EXTRA_HOLD_BUFFERS = 6000
MACRO_RAISE_UM = 10.0
SPARE_GATE = "sky130_fd_sc_hd__nand2_1"
SPARE_GATE_OUTPUT = "Y"
SPARE_MOVE_UM = 200.0


def read_components(path):
    """Return the name, master, place and orientation of every component, in file order"""
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    components.append((match.group(2), match.group(3), int(match.group(5)), int(match.group(6)),
                                       match.group(8)))
    if not components:
        sys.exit(f"damage_def: no placed components in {path}")
    return components


def plan_clock_load(components):
    """Stack copies of the first rising-edge scan flop on its own place, their clock pins on its clock net

    Only the clock pins of the copies are connected. Their other pins lie on the original's pins
    and wires, which the extraction accepts for pins without a net.
    """
    # Spare flops have their clock pin tied, so the copies go on a flop of a clock tree
    flop = next((entry for entry in components if SCAN_FLOP.match(entry[1]) and not entry[0].startswith("spare_")),
                None)
    if flop is None:
        sys.exit("damage_def: no rising-edge scan flop on a clock tree in the DEF")
    name, master, x, y, orientation = flop
    copies = [f"fault_clock_load_{index}" for index in range(1, CLOCK_LOAD_COPIES + 1)]
    added = [f"    - {copy} {master} + PLACED ( {x} {y} ) {orientation} ;\n" for copy in copies]
    print(f"damage_def: {len(copies)} copies of {name} ({master}) on its clock net")
    return added, {(name, "CLK"): [(copy, "CLK") for copy in copies]}


def plan_hold_fill(components):
    """Put extra hold buffers, connected to nothing, in the place of fill cells"""
    numbers = [int(match.group(2)) for match in (HOLD_NAME.search(entry[0]) for entry in components) if match]
    if not numbers:
        sys.exit("damage_def: no hold buffer in the DEF")
    fill = [entry[0] for entry in components if entry[1] == FILL_CELL][:EXTRA_HOLD_BUFFERS]
    if len(fill) < EXTRA_HOLD_BUFFERS:
        sys.exit(f"damage_def: {len(fill)} cells of {FILL_CELL}, {EXTRA_HOLD_BUFFERS} wanted")
    print(f"damage_def: {len(fill)} cells of {FILL_CELL} become hold buffers of {DELAY_CELL}")
    return {name: (f"hold{number}", DELAY_CELL) for number, name in enumerate(fill, max(numbers) + 1)}


def plan_macro_raise(components, dbu):
    """Raise the first SRAM off the macro row"""
    macro = next((entry for entry in components if entry[1] == SRAM), None)
    if macro is None:
        sys.exit("damage_def: no SRAM in the DEF")
    print(f"damage_def: {macro[0]} raised by {MACRO_RAISE_UM} um")
    return {macro[0]: (0, round(MACRO_RAISE_UM * dbu))}


def read_nets(path):
    """Return the name and the cell pins of every net, in file order, without routing"""
    nets = []
    inside = False
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                text.append(line)
                if line.rstrip().endswith(";"):
                    statement = " ".join(text).split(" + ")[0]
                    text = []
                    words = statement.split()
                    if len(words) > 1 and words[0] == "-":
                        nets.append((words[1], CONNECTION.findall(statement)))
    if not nets:
        sys.exit(f"damage_def: no nets in {path}")
    return nets


def plan_spare_output(components, path):
    """Put the output of the first spare gate on the first net of the design between cells

    The pin is added after the net's last pin, so that the net's own driver still comes first.
    """
    gate = next((entry for entry in components if entry[0].startswith("spare_") and entry[1] == SPARE_GATE), None)
    if gate is None:
        sys.exit(f"damage_def: no spare {SPARE_GATE} in the DEF")
    net = next((net for net in read_nets(path)
                if not net[0].startswith("spare_") and len(net[1]) > 1 and all(cell != "PIN" for cell, _ in net[1])),
               None)
    if net is None:
        sys.exit("damage_def: no net between cells in the DEF")
    print(f"damage_def: {gate[0]}/{SPARE_GATE_OUTPUT} put on net {net[0]}")
    return {net[1][-1]: [(gate[0], SPARE_GATE_OUTPUT)]}


def plan_spare_move(components, die, dbu):
    """Move the first spare group, its tie cell included, away from its target, towards the die centre"""
    first = next((entry[0] for entry in components if re.match(r"^spare_.+_tie$", entry[0])), None)
    if first is None:
        sys.exit("damage_def: no spare tie cell in the DEF")
    group = first[:-len("tie")]
    members = [entry for entry in components if entry[0].startswith(group)]
    step = round(SPARE_MOVE_UM * dbu)
    if members[0][2] > (die[0] + die[2]) // 2:
        step = -step
    print(f"damage_def: {len(members)} cells of group {group[:-1]} moved by {step / dbu:+.1f} um in x")
    return {entry[0]: (step, 0) for entry in members}


def rewrite(path, added, joined, renamed, moved):
    """Write the damaged DEF over the original"""
    temporary = f"{path}.damaged"
    section = None
    changed = 0

    def join(match):
        nonlocal changed
        pins = joined.get((match.group(1), match.group(2)))
        if pins is None:
            return match.group(0)
        changed += 1
        return match.group(0) + "".join(f" ( {cell} {pin} )" for cell, pin in pins)

    with open(path) as source, open(temporary, "w") as target:
        for line in source:
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
                if section == "COMPONENTS":
                    line = f"COMPONENTS {int(line.split()[1]) + len(added)} ;\n"
            elif line.startswith("END COMPONENTS"):
                target.writelines(added)
                section = None
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and (renamed or moved):
                match = COMPONENT.match(line)
                if match and match.group(2) in renamed:
                    name, master = renamed[match.group(2)]
                    line = f"{match.group(1)}{name} {master}{''.join(match.group(4, 5))} {''.join(match.group(6, 7))}\n"
                    changed += 1
                elif match and match.group(2) in moved:
                    step_x, step_y = moved[match.group(2)]
                    x, y = int(match.group(5)) + step_x, int(match.group(6)) + step_y
                    line = f"{''.join(match.group(1, 2))} {match.group(3)}{match.group(4)}{x} {y}{match.group(7)}\n"
                    changed += 1
            elif section == "NETS" and joined:
                line = CONNECTION.sub(join, line)
            target.write(line)
    wanted = len(joined) + len(renamed) + len(moved)
    if changed != wanted:
        os.remove(temporary)
        sys.exit(f"damage_def: changed {changed} of {wanted} places in {path}")
    os.replace(temporary, path)
    print(f"damage_def: wrote {path}, {len(added)} components added, {changed} places changed")


def main():
    parser = argparse.ArgumentParser(description="Plant a deliberate test bug in a DEF, in place")
    parser.add_argument("fault", choices=["clock-load", "hold-fill", "macro-raise", "spare-output", "spare-move"])
    parser.add_argument("def_file")
    args = parser.parse_args()
    if not os.path.isfile(args.def_file):
        sys.exit(f"damage_def: missing DEF {args.def_file}")

    # Read the units, the die and the components
    with open(args.def_file) as handle:
        head = handle.read(4096)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", head, re.M)
    if not units or not die:
        sys.exit(f"damage_def: no UNITS or DIEAREA line in {args.def_file}")
    dbu = int(units.group(1))
    components = read_components(args.def_file)
    print(f"damage_def: read {len(components)} components from {args.def_file}")

    # Plan and write the damage
    added, joined, renamed, moved = [], {}, {}, {}
    if args.fault == "clock-load":
        added, joined = plan_clock_load(components)
    elif args.fault == "hold-fill":
        renamed = plan_hold_fill(components)
    elif args.fault == "macro-raise":
        moved = plan_macro_raise(components, dbu)
    elif args.fault == "spare-output":
        joined = plan_spare_output(components, args.def_file)
    else:
        moved = plan_spare_move(components, [int(value) for value in die.groups()], dbu)
    rewrite(args.def_file, added, joined, renamed, moved)


if __name__ == "__main__":
    main()
