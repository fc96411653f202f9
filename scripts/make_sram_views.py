#!/usr/bin/env python3
"""Derated SRAM views"""

import argparse
import math
import os
import re
import statistics
import sys
from pathlib import Path

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
TYPICAL = "tt_025C_1v80"
VIEWS = {
    "ss_100C_1v60": {"role": "slow", "voltage": 1.60, "temperature": 100},
    "ff_n40C_1v95": {"role": "fast", "voltage": 1.95, "temperature": -40},
}

# Cells of the kinds that make up the macro's decoders, drivers and registers
CELLS = [
    "inv_1", "inv_2", "inv_4",
    "buf_1", "buf_2", "buf_4",
    "nand2_1", "nand2_2", "nand3_1",
    "nor2_1", "nor2_2", "nor3_1",
    "dfxtp_1", "dfxtp_2", "dfxtp_4",
]
DELAY_TABLES = ("cell_rise", "cell_fall")
TRANSITION_TABLES = ("rise_transition", "fall_transition")
CHECK_TABLES = ("rise_constraint", "fall_constraint")

# The first three input slews of each typical table (0.01 to 0.053 ns), at every load.
# These cover the macro's own slew range of up to 0.04 ns. Slower slews are left out
# because there the delay follows the input edge more than the cell.
SLEW_ROWS = 3

# Points below this typical delay are left out, since a ratio of near-zero values means nothing.
SMALLEST_NS = 0.005

# Output change after a rising edge of each read clock
# The kit's Liberty gives the read data only a falling-edge arc, while its behavioural model drives
# the data unknown 1 ns after every rising edge and calls that figure arbitrary. The views carry a
# rising-edge arc of 0 ns, which needs no figure from the macro, so that hold checks see the change.
READ_PORTS = {"dout0": "clk0", "dout1": "clk1"}
READ_CHANGE_NS = 0.0

PIN_LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)


def log(text):
    print(f"make_sram_views: {text}", flush=True)


# Liberty reading

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def all(self, *kinds):
        return [child for child in self.children if child.kind in kinds]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_0-9.+\-!&|^*\[\]:/]+|[(){};,:]|\\\n', re.S)


def parse(text):
    """Parse one Liberty group (a cell) into a tree."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[position + 2]
            stack[-1].attributes[name] = value.strip('"')
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if following == "(":
            close = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].children.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes[name] = args
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            continue
        position += 1
    return root


def cell_text(text, cell):
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        sys.exit(f"make_sram_views: cell {cell} is missing from the library")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    sys.exit(f"make_sram_views: cell {cell} is not closed")


def numbers(words):
    return [float(value) for word in words for value in word.split(",") if value.strip()]


def table_of(group):
    slews = numbers(group.get("index_1"))
    loads = numbers(group.get("index_2"))
    rows = [numbers([row]) for row in group.get("values")]
    return slews, loads, rows


def arcs(library_text, cell):
    """{(pin, related pin, timing type, table kind): (slews, loads, rows)} of one cell."""
    found = {}
    root = parse(cell_text(library_text, f"sky130_fd_sc_hd__{cell}"))
    for pin in root.all("cell")[0].all("pin"):
        for timing in pin.all("timing"):
            key = (pin.args[0], timing.get("related_pin"), timing.get("timing_type", "combinational"))
            for table in timing.all(*DELAY_TABLES, *TRANSITION_TABLES):
                found[key + (table.kind,)] = table_of(table)
    return found


def locate(axis, value):
    """Index of the lower neighbour and the weight of the upper one."""
    low = 0
    while low < len(axis) - 2 and axis[low + 1] < value:
        low += 1
    weight = (value - axis[low]) / (axis[low + 1] - axis[low])
    return low, weight


def interpolate(table, slew, load):
    slews, loads, rows = table
    row, across = locate(slews, slew)
    column, down = locate(loads, load)
    top = rows[row][column] * (1 - down) + rows[row][column + 1] * down
    bottom = rows[row + 1][column] * (1 - down) + rows[row + 1][column + 1] * down
    return top * (1 - across) + bottom * across


def ratios(typical, other):
    """Delay and transition ratios of the other corner to the typical one, at the typical grid points."""
    found = {"delay": [], "transition": []}
    for key, table in typical.items():
        if key not in other:
            sys.exit(f"make_sram_views: arc {key} is missing from a corner")
        slews, loads, rows = table
        kind = "delay" if key[3] in DELAY_TABLES else "transition"
        for row in range(SLEW_ROWS):
            for column in range(len(loads)):
                base = rows[row][column]
                if base < SMALLEST_NS:
                    continue
                found[kind].append(interpolate(other[key], slews[row], loads[column]) / base)
    return found


def measure(cell_dir):
    """{view: {kind: [ratios]}} over the stated cells."""
    libraries = {corner: (cell_dir / f"sky130_fd_sc_hd__{corner}.lib").read_text() for corner in [TYPICAL, *VIEWS]}
    measured = {view: {"delay": [], "transition": []} for view in VIEWS}
    for cell in CELLS:
        typical = arcs(libraries[TYPICAL], cell)
        for view in VIEWS:
            for kind, values in ratios(typical, arcs(libraries[view], cell)).items():
                measured[view][kind] += values
    return measured


# Macro views

def scale_values(line, factor, checks):
    def scaled(match):
        value = float(match.group(0))
        if checks:
            # Move every check value upwards, so that setup and hold both grow.
            stretch = max(factor, 1 / factor)
            value = value * stretch if value > 0 else value / stretch
        else:
            value *= factor
        return f"{value:.4f}"

    def quoted(match):
        return re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", scaled, match.group(0))

    return re.sub(r'"[^"]*"', quoted, line)


def derate(text, view, factor):
    settings = VIEWS[view]
    name = f"{MACRO}_{view}"
    lines = []
    groups = []
    in_values = False
    for line in text.splitlines(keepends=True):
        # Scale the tables by the group that holds them
        if in_values or "values(" in line:
            kind = groups[-1] if groups else ""
            if kind in DELAY_TABLES + TRANSITION_TABLES:
                line = scale_values(line, factor, checks=False)
            elif kind in CHECK_TABLES:
                line = scale_values(line, factor, checks=True)
            in_values = not line.rstrip().endswith(");")
        lines.append(line)

        # Track the open groups
        opened = re.match(r"\s*(\w+)\s*\(", line)
        if opened and line.rstrip().endswith("{"):
            groups.append(opened.group(1))
        for _ in range(line.count("}")):
            groups.pop()
    text = "".join(lines)

    text = re.sub(r"library\s*\(\s*\w+\s*\)", f"library ({name})", text, count=1)
    text = re.sub(r"operating_conditions\s*\(\s*\w+\s*\)\s*\{.*?\}",
                  f"operating_conditions({view}){{\n    process : 1.0 ;\n    voltage : {settings['voltage']:.2f} ;\n"
                  f"    temperature : {settings['temperature']};\n    }}", text, count=1, flags=re.S)
    text = re.sub(r"nom_voltage\s*:\s*[\d.]+", f"nom_voltage : {settings['voltage']:.2f}", text)
    text = re.sub(r"nom_temperature\s*:\s*-?[\d.]+", f"nom_temperature : {settings['temperature']}", text)
    text = re.sub(r"voltage_map\s*\(\s*VCCD1\s*,\s*[\d.]+\s*\)", f"voltage_map ( VCCD1, {settings['voltage']:.2f} )", text)
    text = re.sub(r"default_operating_conditions\s*:\s*\w+", f"default_operating_conditions : {view}", text)
    return text


def timing_group(text, start):
    """End of the group that opens at the first brace after start."""
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    sys.exit("make_sram_views: a timing group is not closed")


def with_read_change(text):
    """The view with a rising-edge arc on each read port's data, beside its falling-edge arc."""
    for pin, clock in READ_PORTS.items():
        start = text.find(f"pin({pin}[31:0])")
        if start < 0:
            sys.exit(f"make_sram_views: pin {pin} is missing")
        timing = text.index("timing()", start)
        end = timing_group(text, timing)
        falling = text[timing:end]
        if "timing_type : falling_edge" not in falling or f'related_pin : "{clock}"' not in falling:
            sys.exit(f"make_sram_views: {pin} has no falling-edge arc from {clock}")
        rising = falling.replace("timing_type : falling_edge", "timing_type : rising_edge")
        for table in DELAY_TABLES:
            head = rising.index(f"{table}(")
            tail = timing_group(rising, head)
            rows = re.sub(r'"[^"]*"', lambda row: '"' + ", ".join(f"{READ_CHANGE_NS:.3f}" for _ in row.group(0).split(",")) + '"',
                          rising[head:tail])
            rising = rising[:head] + rows + rising[tail:]
        text = text[:end] + "\n        " + rising + text[end:]
    return text


def without_pin_limit(text):
    """The view without the 0.04 ns slew limit of the address and mask pins."""
    text, count = PIN_LIMIT.subn("", text)
    if count != 3:
        sys.exit(f"make_sram_views: expected the pin limit on addr0, wmask0 and addr1, found it {count} times")
    return text


def with_antenna(text):
    """The LEF with a gate area on every input pin, so that the router protects the nets into the macro."""
    text, count = re.subn(r"(\n(\s*)DIRECTION INPUT ;\n)", r"\1\2ANTENNAGATEAREA 0.06 ;\n", text)
    if not count:
        sys.exit("make_sram_views: the LEF has no input pin")
    return text, count


def banner(comment):
    return f"{comment[0]} Generated by scripts/make_sram_views.py; do not edit. {comment[1]}".rstrip() + "\n"


READ_CHANGE_NOTE = (
    "/* dout0 and dout1 carry a rising_edge arc from clk0 and clk1 of 0 ns beside the kit's falling_edge\n"
    "   arc. The kit's behavioural model drives the read data unknown 1 ns after every rising edge and calls\n"
    "   that figure arbitrary. The data cannot change before the clock reaches the pin, so 0 ns needs no\n"
    "   figure from the macro and is pessimistic. Hold slack on paths from these pins is an estimate. */\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--views", default="views/sram", help="folder of the committed views")
    parser.add_argument("--flow", metavar="DIR", help="also write the flow's run-time copies into DIR")
    args = parser.parse_args()

    kit = Path(args.pdk_root) / "sky130A" / "libs.ref"
    cell_dir = kit / "sky130_fd_sc_hd" / "lib"
    typical_lib = kit / "sky130_sram_macros" / "lib" / f"{MACRO}_TT_1p8V_25C.lib"
    lef = kit / "sky130_sram_macros" / "lef" / f"{MACRO}.lef"
    for path in (cell_dir, typical_lib, lef):
        if not path.exists():
            sys.exit(f"make_sram_views: {path} is missing")

    # Measure the cells
    log(f"measuring {len(CELLS)} cells between {TYPICAL} and {', '.join(VIEWS)}")
    measured = measure(cell_dir)
    factors = {}
    for view, kinds in measured.items():
        every = kinds["delay"] + kinds["transition"]
        # Round away from typical, so that the slow view stays slower and the fast one faster
        if VIEWS[view]["role"] == "slow":
            pick, factors[view] = "largest", math.ceil(max(every) * 100) / 100
        else:
            pick, factors[view] = "smallest", math.floor(min(every) * 100) / 100
        for kind, values in kinds.items():
            log(f"{view} {kind}: {len(values)} points, min {min(values):.3f}, median {statistics.median(values):.3f}, max {max(values):.3f}")
        log(f"{view} factor {factors[view]:.2f} (the {pick} ratio of delays and transitions, rounded outwards)")

    # Write the committed views
    typical_text = with_read_change(typical_lib.read_text())
    typical_text = re.sub(r"library\s*\(\s*\w+\s*\)", f"library ({MACRO}_{TYPICAL})", typical_text, count=1)
    views_dir = Path(args.views)
    views_dir.mkdir(parents=True, exist_ok=True)
    path = views_dir / f"{MACRO}_{TYPICAL}.lib"
    path.write_text(banner(("/*", "*/")) + READ_CHANGE_NOTE + typical_text)
    log(f"wrote {path} (the kit's typical view with the read data's rising-edge arcs)")
    derated = {}
    for view, factor in factors.items():
        derated[view] = derate(typical_text, view, factor)
        path = views_dir / f"{MACRO}_{view}.lib"
        path.write_text(banner(("/*", "*/")) + READ_CHANGE_NOTE + derated[view])
        log(f"wrote {path}")

    if not args.flow:
        return

    # Write the flow's run-time copies
    flow_dir = Path(args.flow)
    flow_dir.mkdir(parents=True, exist_ok=True)
    for view, text in [*derated.items(), ("TT_1p8V_25C", typical_text)]:
        path = flow_dir / f"{MACRO}_{view}.lib"
        path.write_text(banner(("/*", "*/")) + READ_CHANGE_NOTE + without_pin_limit(text))
        log(f"wrote {path}")
    text, count = with_antenna(lef.read_text())
    path = flow_dir / f"{MACRO}.lef"
    path.write_text(banner(("#", "")) + text)
    log(f"wrote {path} with a gate area on {count} input pins")


if __name__ == "__main__":
    main()
