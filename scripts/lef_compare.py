#!/usr/bin/env python3
# Abstract comparison

import argparse
import re
import sys


def fail(message):
    sys.exit(f"lef_compare: {message}")


def read_macro(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}", text, re.S | re.M)
    if not match:
        fail(f"{path} holds no MACRO {top}")
    body = match.group(1)

    # Split the macro into its header, pins and obstructions
    macro = {"header": [], "pins": {}, "obs": []}
    pin = None
    section = "header"
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"shapes": [], "antenna": [], "other": []}
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and len(words) == 2 and words[1] == pin:
            section = "header"
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = "header"
        elif section == "pin":
            entry = macro["pins"][pin]
            if words[0] in ("LAYER", "RECT", "POLYGON", "PORT", "END", "CLASS"):
                entry["shapes"].append(" ".join(words))
            elif words[0].startswith("ANTENNA"):
                entry["antenna"].append(" ".join(words))
            else:
                entry["other"].append(" ".join(words))
        elif section == "obs":
            macro["obs"].append(" ".join(words))
        else:
            macro["header"].append(" ".join(words))
    if not macro["pins"]:
        fail(f"{path}: MACRO {top} has no pins")
    return macro


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="batiste_fst")
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    print(f"lef_compare: reading {args.before} and {args.after}")
    before = read_macro(args.before, args.top)
    after = read_macro(args.after, args.top)
    problems = []

    # Compare the header and the pins' names, directions and shapes
    if before["header"] != after["header"]:
        problems.append("the macro header (class, origin, size, symmetry or site) differs")
    missing = sorted(set(before["pins"]) - set(after["pins"]))
    added = sorted(set(after["pins"]) - set(before["pins"]))
    if missing:
        problems.append(f"{len(missing)} pins missing, such as {missing[0]}")
    if added:
        problems.append(f"{len(added)} pins added, such as {added[0]}")
    shapes_differ = []
    other_differ = []
    antenna_differ = 0
    for name in sorted(set(before["pins"]) & set(after["pins"])):
        old = before["pins"][name]
        new = after["pins"][name]
        if old["shapes"] != new["shapes"]:
            shapes_differ.append(name)
        if old["other"] != new["other"]:
            other_differ.append(name)
        if old["antenna"] != new["antenna"]:
            antenna_differ += 1
    if shapes_differ:
        problems.append(f"{len(shapes_differ)} pins have other shapes, such as {shapes_differ[0]}")
    if other_differ:
        problems.append(f"{len(other_differ)} pins have another direction or use, such as {other_differ[0]}")
    if before["obs"] != after["obs"]:
        problems.append("the obstructions differ")

    # Report
    print(f"lef_compare: {len(after['pins'])} pins in both, header {'equal' if before['header'] == after['header'] else 'different'}, "
          f"obstructions {'equal' if before['obs'] == after['obs'] else 'different'}")
    print(f"lef_compare: pin shapes, directions and uses equal on "
          f"{len(after['pins']) - len(shapes_differ) - len(other_differ)} pins")
    print(f"lef_compare: antenna figures differ on {antenna_differ} pins (they follow the block's own routing)")
    if problems:
        for problem in problems:
            print(f"lef_compare: FAIL, {problem}")
        sys.exit(1)
    print("lef_compare: PASS, the two abstracts have the same outline, pins and obstructions")


if __name__ == "__main__":
    main()
