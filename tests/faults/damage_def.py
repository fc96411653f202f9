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
    flop = next((entry for entry in components if SCAN_FLOP.match(entry[1])), None)
    if flop is None:
        sys.exit("damage_def: no rising-edge scan flop in the DEF")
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


def plan_macro_raise(components):
    """Raise the first SRAM off the macro row"""
    macro = next((entry for entry in components if entry[1] == SRAM), None)
    if macro is None:
        sys.exit("damage_def: no SRAM in the DEF")
    print(f"damage_def: {macro[0]} raised by {MACRO_RAISE_UM} um")
    return macro[0]


def rewrite(path, added, joined, renamed, raised, dbu):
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
            elif section == "COMPONENTS" and (renamed or raised):
                match = COMPONENT.match(line)
                if match and match.group(2) in renamed:
                    name, master = renamed[match.group(2)]
                    line = f"{match.group(1)}{name} {master}{''.join(match.group(4, 5))} {''.join(match.group(6, 7))}\n"
                    changed += 1
                elif match and match.group(2) == raised:
                    y = int(match.group(6)) + round(MACRO_RAISE_UM * dbu)
                    line = f"{''.join(match.group(1, 2))} {match.group(3)}{''.join(match.group(4, 5))} {y}{match.group(7)}\n"
                    changed += 1
            elif section == "NETS" and joined:
                line = CONNECTION.sub(join, line)
            target.write(line)
    wanted = len(joined) + len(renamed) + (1 if raised else 0)
    if changed != wanted:
        os.remove(temporary)
        sys.exit(f"damage_def: changed {changed} of {wanted} places in {path}")
    os.replace(temporary, path)
    print(f"damage_def: wrote {path}, {len(added)} components added, {changed} places changed")


def main():
    parser = argparse.ArgumentParser(description="Plant a deliberate test bug in a DEF, in place")
    parser.add_argument("fault", choices=["clock-load", "hold-fill", "macro-raise"])
    parser.add_argument("def_file")
    args = parser.parse_args()
    if not os.path.isfile(args.def_file):
        sys.exit(f"damage_def: missing DEF {args.def_file}")

    # Read the units and the components
    with open(args.def_file) as handle:
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", handle.read(4096), re.M)
    if not units:
        sys.exit(f"damage_def: no UNITS line in {args.def_file}")
    components = read_components(args.def_file)
    print(f"damage_def: read {len(components)} components from {args.def_file}")

    # Plan and write the damage
    added, joined, renamed, raised = [], {}, {}, None
    if args.fault == "clock-load":
        added, joined = plan_clock_load(components)
    elif args.fault == "hold-fill":
        renamed = plan_hold_fill(components)
    else:
        raised = plan_macro_raise(components)
    rewrite(args.def_file, added, joined, renamed, raised, int(units.group(1)))


if __name__ == "__main__":
    main()
