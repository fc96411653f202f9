#!/usr/bin/env python3
"""Wiring splice of a metal-only change"""

import argparse
import re
import sys


# Split the NETS section into entries by name
# Names are keyed without the DEF's escapes, as the net lists give them.
def read_nets(path):
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not start or end < 0:
        sys.exit(f"def_splice: no NETS section in {path}")
    body = text[start.end():end + 1]
    entries = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+).*?;\n", body, re.M | re.S):
        name = match.group(1).replace("\\", "")
        entries[name] = match.group(0)
        order.append(name)
    if len(order) != int(re.match(r"NETS (\d+)", start.group(0)).group(1)):
        sys.exit(f"def_splice: {path} holds {len(order)} nets, its header says otherwise")
    return text, start, end, entries, order


# Take the routing statements of an entry
def routing_of(entry):
    at = entry.find("+ ROUTED")
    if at < 0:
        return ""
    return entry[at:].rstrip().rstrip(";").rstrip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF with the new connections and the old wiring")
    parser.add_argument("--routed", required=True, help="DEF of the router's session")
    parser.add_argument("--nets", required=True, help="changed nets by kind")
    parser.add_argument("--branches", required=True, help="tapped nets and their branch nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text, start, end, patched, order = read_nets(args.patched)
    _, _, _, routed, _ = read_nets(args.routed)

    kinds = {}
    for line in open(args.nets):
        words = line.rstrip("\n").split("\t")
        kinds[words[1]] = words[0]
    branches = {}
    for line in open(args.branches):
        words = line.rstrip("\n").split("\t")
        branches[words[0]] = words[1]

    # Replace new and cut nets, extend tapped nets
    replaced = 0
    extended = 0
    for name, kind in kinds.items():
        if name not in patched:
            sys.exit(f"def_splice: {name} is not in {args.patched}")
        if kind in ("new", "cut"):
            if name not in routed or not routing_of(routed[name]):
                sys.exit(f"def_splice: the router left {name} without wiring")
            head = patched[name][:patched[name].find("+ ROUTED")] if "+ ROUTED" in patched[name] else patched[name].rstrip().rstrip(";")
            patched[name] = head.rstrip() + "\n  " + routing_of(routed[name]) + " ;\n"
            replaced += 1
        elif kind == "tapped":
            branch = branches.get(name)
            if branch not in routed or not routing_of(routed[branch]):
                sys.exit(f"def_splice: the router left the branch of {name} without wiring")
            added = routing_of(routed[branch]).replace("+ ROUTED", "NEW", 1)
            old = patched[name].rstrip().rstrip(";").rstrip()
            if "+ ROUTED" not in old:
                added = added.replace("NEW", "+ ROUTED", 1)
            patched[name] = old + "\n  " + added + " ;\n"
            extended += 1
        else:
            sys.exit(f"def_splice: unknown kind {kind} of {name}")

    body = "".join(patched[name] for name in order)
    with open(args.out, "w") as handle:
        handle.write(text[:start.end()] + body + text[end + 1:])
    print(f"def_splice: {replaced} nets routed anew, {extended} tapped nets extended, {len(order)} nets written to {args.out}")


if __name__ == "__main__":
    main()
