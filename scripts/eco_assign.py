#!/usr/bin/env python3
"""Spare assignment of a metal-only change"""

import argparse
import math
import re
import sys


# Read the placed components and their cells
def read_components(def_path):
    components = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                components[name] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    if not components:
        sys.exit(f"eco_assign: no components in {def_path}")
    return components


# Read the flat netlist: cells, drivers and loads
def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    loads = {}
    for cell, name, body in re.findall(r"\n\s*(sky130_\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?=,|$)", body.strip(), re.S):
            pins[pin] = net.strip().lstrip("\\").strip()
        cells[name] = (cell.replace("sky130_fd_sc_hd__", ""), pins)
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "Q_N", "HI", "LO", "GCLK"):
                drivers[net] = name
            else:
                loads.setdefault(net, []).append(name)
    if not cells:
        sys.exit(f"eco_assign: no cells in {path}")
    return cells, drivers, loads


# Expand the gate list
ALIASES = {}


def read_logic(path, lanes):
    gates = []
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        copies = range(lanes) if "LANE" in line else [None]
        for lane in copies:
            text = line.replace("LANE", str(lane)) if lane is not None else line
            text = re.sub(r"\{([0-9+*]+)\}", lambda match: str(eval(match.group(1))), text)
            words = text.split()
            if words[0] == "alias":
                # 'alias NET=OTHER [lanes=A,B,..]': the lane gates (of the lanes named) take OTHER
                # where the list names NET
                only = None
                if len(words) > 2 and words[2].startswith("lanes="):
                    only = {int(l) for l in words[2][6:].split(",")}
                ALIASES[words[1].split("=", 1)[0]] = (words[1].split("=", 1)[1], only)
                continue
            tags = [w[1:] for w in words if w.startswith("@")]
            words = [w for w in words if not w.startswith("@")]
            gates.append({"name": words[0], "type": words[1], "words": words[2:], "lane": lane,
                          "groups": tags[0] if tags else None})
    return gates


# Groups that each tag may take from
# Trial routes with every other wire held, and the sign-off checks of the trial layouts, decided
# these lists (runs/eco2.rst). The descriptor table's groups, spare_joiner_1 and spare_lane0_0
# stand under dense wiring: a lane or the event logic there left hundreds of shorts, and the
# buf_8 of spare_table_1 a short at its output, so they give single cells only. The event logic
# and its two flops sit in spare_lane1_0. The range flop, the mux that relays it and the buf_8s
# that drive it to the lanes, the relays of weak output registers and the buf_8s or inverter pairs
# that end long nets (receive*) each have their group. Each tag with one group names gates that
# must stand together or beside the net that they relieve.
GROUP_TAGS = {
    "lanes": ("spare_output_0", "spare_output_1", "spare_lane2_0", "spare_lane3_0", "spare_lane4_0",
              "spare_lane6_0", "spare_lane7_0", "spare_setup_0"),
    "event": ("spare_lane1_0",),
    "wide": ("spare_table_0",),
    "wide_relay": ("spare_table_1",),
    "wide_east": ("spare_output_2",),
    "receive_valid": ("spare_joiner_1",),
    "receive3": ("spare_lane5_0",),
    "output": ("spare_output_0",),
    "relay18": ("spare_output_0",),
    "relay29": ("spare_output_1",),
    "relay0": ("spare_lane2_0", "spare_lane3_0"),
    "regs": ("spare_regs_", "spare_joiner_0"),
    "regs2": ("spare_regs_2",),
    "regs_west": ("spare_regs_0", "spare_regs_1", "spare_joiner_0"),
    "receive": ("spare_joiner_0",),
    "readback": ("spare_joiner_0",),
    "regs_flop": ("spare_regs_", "spare_joiner_0"),
}

# Group of each lane
# An output register of drive 1, 2 or 4 carries at most 115, 207 or 365 fF at ss, and a lane's
# branches add about 0.2 fF a micron. Lanes with weaker registers take the nearer groups: lane 5
# (one sdfrtp_1) spare_output_0 at 10 um, lane 7 (six sdfrtp_2) spare_output_1 at 44 um, lane 6
# (three) spare_lane2_0 at 139 um, lane 4 (two) spare_lane3_0 at 318 um. Lanes 2 and 3 have one
# sdfrtp_2 each, which reaches its far group through an inverter pair near it (relay18,
# relay29). Lanes 0 and 1 have only sdfrtp_4 registers and take groups 640 to 690 um away; two
# lane 0 registers also go through inverter pairs (relay0), since their branches broke the slew
# and capacitance limits.
LANE_GROUPS = {
    0: "spare_lane7_0", 1: "spare_lane6_0", 2: "spare_lane4_0", 3: "spare_setup_0",
    4: "spare_lane3_0", 5: "spare_output_0", 6: "spare_lane2_0", 7: "spare_output_1",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logic", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--avoid", help="spares that the router cannot reach")
    parser.add_argument("--cap", type=int, default=6, help="most spares a lane's group gives to other gates")
    parser.add_argument("--group-cap", type=int, default=14, help="most spares any other group gives")
    parser.add_argument("--lane-reach", type=float, default=1400.0,
                        help="farthest group, in um, that may take a lane; the output registers drive the taps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    components = read_components(args.def_path)
    cells, drivers, loads = read_netlist(args.netlist)
    gates = read_logic(args.logic, args.lanes)
    print(f"eco_assign: {len(gates)} gates, {len(components)} components")

    # Resolve the release nets
    def release_net(word):
        if word.startswith("Q:"):
            instance = word[2:]
            if instance not in cells:
                sys.exit(f"eco_assign: no register {instance}")
            return cells[instance][1]["Q"]
        return word

    new_nets = set()
    for gate in gates:
        if gate["type"] == "rewire":
            continue
        for word in gate["words"]:
            pin, net = word.split("=", 1)
            if pin in ("X", "Y", "Q"):
                new_nets.add(net)

    def place_of_net(net):
        names = [drivers.get(net)] + loads.get(net, [])
        points = sorted(components[name][1:] for name in names if name in components)
        if not points:
            sys.exit(f"eco_assign: net {net} has no placed pin")
        xs = sorted(p[0] for p in points)
        ys = sorted(p[1] for p in points)
        return [(xs[len(xs) // 2], ys[len(ys) // 2])]

    # Free spares by group and type
    spares = {}
    for name, (cell, x, y) in components.items():
        if not name.startswith("spare_") or name.endswith("_tie"):
            continue
        group = re.match(r"(spare_[a-z]+\d*_\d+)_", name).group(1)
        kind = cell.replace("sky130_fd_sc_hd__", "").rsplit("_", 1)[0]
        if kind == "inv":
            kind = "inv"
        spares.setdefault(kind, []).append((name, group, x, y))
    avoided = set()
    if args.avoid:
        for line in open(args.avoid):
            words = line.split("#")[0].split()
            if len(words) >= 2 and words[0] == "spare":
                avoided.add(words[1])
    for kind in spares:
        spares[kind] = sorted(c for c in spares[kind] if c[0] not in avoided)
    print(f"eco_assign: {len(avoided)} spares avoided")

    placed = {}
    rows = []

    # Place each gate at the mean of the release pins and the gates placed before it
    def target(gate):
        points = []
        for word in gate["words"]:
            pin, net = word.split("=", 1)
            if net in ("HI",) or net.startswith("LEAF:"):
                continue
            net = release_net(net)
            if net in new_nets:
                points += [placed[g] for g in placed if net in placed_outputs.get(g, ())]
            else:
                points += place_of_net(net)
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    placed_outputs = {}
    used_groups = {}
    other_use = {}

    # Take the clock leaf whose registers stand nearest
    def nearest_leaf(domain, x, y, check=False):
        best = None
        for net, names in loads.items():
            if not net.startswith("clknet_leaf_") or f"_{domain}_" not in net:
                continue
            for name in names:
                if name in components and cells[name][0].startswith(("dfr", "dfx", "sdf", "sedf")):
                    distance = math.hypot(components[name][1] - x, components[name][2] - y)
                    if best is None or distance < best[0]:
                        best = (distance, net, name)
        if check:
            return best is not None and best[0] <= 50
        if best is None:
            sys.exit(f"eco_assign: no leaf of {domain}")
        if best[0] > 50:
            sys.exit(f"eco_assign: the nearest {domain} register, {best[2]}, is {best[0]:.0f} um away")
        print(f"eco_assign: leaf {best[1]} has {best[2]} {best[0]:.0f} um from the spare")
        return best[1]

    # Give each lane a whole group, nearest pair first
    centres = {}
    for kind, entries in spares.items():
        for name, group, x, y in entries:
            centres.setdefault(group, []).append((x, y))
    centres = {g: (sum(p[0] for p in v) / len(v), sum(p[1] for p in v) / len(v)) for g, v in centres.items()}
    lane_gates = {}
    for gate in gates:
        if gate["lane"] is not None:
            lane_gates.setdefault(gate["lane"], []).append(gate)
    lane_points = {}
    for lane, members in lane_gates.items():
        points = []
        for gate in members:
            for word in gate["words"]:
                net = word.split("=", 1)[1]
                if net.startswith("Q:"):
                    points.append(components[net[2:]][1:])
        lane_points[lane] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Lanes with a weak output register take the nearest groups first
    weak_lanes = set()
    for lane, members in lane_gates.items():
        for gate in members:
            for word in gate["words"]:
                net = word.split("=", 1)[1]
                if net.startswith("Q:") and not cells[net[2:]][0].endswith("_4"):
                    weak_lanes.add(lane)
    print(f"eco_assign: lanes with a weak output register: {sorted(weak_lanes)}")

    def fits(group, members):
        need = {}
        for gate in members:
            need[gate["type"]] = need.get(gate["type"], 0) + 1
        return all(len([c for c in spares.get(k, []) if c[1] == group]) >= n for k, n in need.items())

    lane_group = {}
    for lane, group in LANE_GROUPS.items():
        if lane in lane_gates:
            if not fits(group, lane_gates[lane]):
                sys.exit(f"eco_assign: {group} cannot take lane {lane}")
            lane_group[lane] = group
            distance = math.hypot(centres[group][0] - lane_points[lane][0], centres[group][1] - lane_points[lane][1])
            print(f"eco_assign: lane {lane} takes {group}, {distance:.0f} um from its output registers")
    while len(lane_group) < len(lane_gates):
        pairs = [(math.hypot(centres[g][0] - lane_points[l][0], centres[g][1] - lane_points[l][1]), l, g)
                 for l in lane_gates if l not in lane_group for g in centres if g.startswith(GROUP_TAGS["lanes"])
                 and math.hypot(centres[g][0] - lane_points[l][0], centres[g][1] - lane_points[l][1]) <= args.lane_reach
                 if g not in lane_group.values() and fits(g, lane_gates[l])]
        if not pairs:
            sys.exit("eco_assign: no group can take a whole lane")
        distance, lane, group = min(pairs, key=lambda pair: (pair[1] not in weak_lanes, pair[0]))
        lane_group[lane] = group
        print(f"eco_assign: lane {lane} takes {group}, {distance:.0f} um from its result register")

    # Take the HI output of the group's own tie cell, or of the nearest group whose tie cell the
    # router can reach
    def tie_group(group):
        if f"{group}_tie" not in avoided:
            return group
        others = [g for g in centres if f"{g}_tie" not in avoided and g != group]
        return min(others, key=lambda g: math.hypot(centres[g][0] - centres[group][0], centres[g][1] - centres[group][1]))

    # Take the spare of each gate
    for gate in gates:
        if gate["type"] == "rewire":
            rows.append((gate["name"], "", gate["type"], " ".join(gate["words"]), ""))
            continue
        point = target(gate)
        if point is None:
            sys.exit(f"eco_assign: no place for {gate['name']}")
        choices = spares.get(gate["type"], [])
        if gate["groups"]:
            choices = [c for c in choices if c[1].startswith(GROUP_TAGS[gate["groups"]])]
        if gate["lane"] is not None:
            choices = [c for c in choices if c[1] == lane_group[gate["lane"]]]
        else:
            choices = [c for c in choices if len(other_use.get(c[1], [])) < (args.cap if c[1] in lane_group.values() else args.group_cap)]
        leaves = [w.split("=", 1)[1][5:] for w in gate["words"] if w.split("=", 1)[1].startswith("LEAF:")]
        if leaves:
            choices = [c for c in choices if nearest_leaf(leaves[0], c[2], c[3], check=True)]
        if not choices:
            sys.exit(f"eco_assign: no spare {gate['type']} left for {gate['name']}")
        best = min(choices, key=lambda c: math.hypot(c[2] - point[0], c[3] - point[1]))
        spares[gate["type"]].remove(best)
        used_groups.setdefault(best[1], []).append(best[0])
        if gate["lane"] is None:
            other_use.setdefault(best[1], []).append(best[0])
        placed[gate["name"]] = (best[2], best[3])
        placed_outputs[gate["name"]] = [w.split("=", 1)[1] for w in gate["words"] if w.split("=", 1)[0] in ("X", "Y", "Q")]
        distance = math.hypot(best[2] - point[0], best[3] - point[1])
        words = []
        for word in gate["words"]:
            pin, net = word.split("=", 1)
            if net.startswith("LEAF:"):
                net = nearest_leaf(net[5:], best[2], best[3])
            elif gate["lane"] is not None and net in ALIASES and (ALIASES[net][1] is None or gate["lane"] in ALIASES[net][1]):
                net = ALIASES[net][0]
            elif net == "HI":
                net = f"fs_{tie_group(best[1])}_hi"
            words.append(f"{pin}={release_net(net)}")
        rows.append((gate["name"], best[0], gate["type"], " ".join(words), f"{distance:.0f}"))
        print(f"eco_assign: {gate['name']:20s} {best[0]:32s} {distance:6.0f} um from its nets")

    # Write the table
    with open(args.out, "w") as handle:
        handle.write("# Spare assignment, written by scripts/eco_assign.py from the gate list\n")
        handle.write("# gate\tspare\ttype\tpins\tdistance_um\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"eco_assign: {len([r for r in rows if r[1]])} spares in {len(used_groups)} groups, table in {args.out}")


if __name__ == "__main__":
    main()
