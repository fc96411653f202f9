#!/usr/bin/env python3
"""Hold registers of a flat netlist at a constant"""
import argparse
import re
import sys

TIE_CELL = "sky130_fd_sc_hd__conb_1"
FLOP = re.compile(r"sky130_fd_sc_hd__(s?df|s?edf)")
OUTPUTS = re.compile(r"\.(Q|Q_N)\((\\\S+ |[^()\s]+)\s*\)")


def driver(text, net):
    """Return the start, end and words of the statement whose Q or Q_N drives a net"""
    name = re.escape(net.lstrip("\\"))
    found = list(re.finditer(r"\.(Q|Q_N)\(\s*(\\" + name + r"\s|" + name + r"\s*\))", text))
    if not found:
        raise SystemExit(f"hold_register: no register drives {net}")
    if len(found) > 1:
        raise SystemExit(f"hold_register: {len(found)} registers drive {net}")
    start = text.rfind(";", 0, found[0].start()) + 1
    end = text.find(";", found[0].end()) + 1
    return start, end, text[start:end].split()


def hold(text, net, value, spare):
    """Replace the flip-flop that drives one net by tie cells, and return the new text and its name"""
    start, end, words = driver(text, net)
    master, instance = words[0], words[1].lstrip("\\")
    if not FLOP.match(master):
        raise SystemExit(f"hold_register: {net} is driven by {instance}, a {master}, not a flip-flop")
    if spare and not re.fullmatch(spare, instance):
        raise SystemExit(f"hold_register: {net} is driven by {instance}, which is not a spare register")

    # Drive each output of the register from a tie cell of its own
    ties = []
    for pin, connected in OUTPUTS.findall(text[start:end]):
        level = value if pin == "Q" else 1 - value
        tie_pin = "HI" if level else "LO"
        ties.append(f" {TIE_CELL} \\{instance}_held_{pin} (.{tie_pin}({connected.strip()} ));")
    print(f"hold_register: {instance} ({master}) drives {net}, held at {value}")
    return text[:start] + "\n" + "\n".join(ties) + text[end:], instance


def drop_unused(text, instance):
    """Take out a register that drives nothing, and return the new text"""
    found = list(re.finditer(r"^\s*(\S+)\s+\\?" + re.escape(instance) + r"\s*\(", text, re.MULTILINE))
    if not found:
        print(f"hold_register: release netlist has no {instance}")
        return text
    start = found[0].start()
    end = text.find(";", start) + 1
    if OUTPUTS.search(text[start:end]):
        raise SystemExit(f"hold_register: {instance} drives a net in the release netlist")
    print(f"hold_register: {instance} ({found[0].group(1)}) drives nothing in the release netlist, taken out")
    return text[:start] + text[end:].removeprefix("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--net", action="append", required=True, help="output net of a register to hold")
    parser.add_argument("--value", type=int, choices=(0, 1), required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spare", help="pattern that the name of every held register must match")
    parser.add_argument("--release", help="older netlist in which the held registers are unused spares")
    parser.add_argument("--release-out", help="copy of the older netlist without those spares")
    args = parser.parse_args()
    if bool(args.release) != bool(args.release_out):
        sys.exit("hold_register: --release and --release-out go together")

    with open(args.netlist) as handle:
        text = handle.read()
    held = []
    for net in args.net:
        text, instance = hold(text, net, args.value, args.spare)
        held.append(instance)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"hold_register: {len(held)} registers held at {args.value} in {args.out}")

    # Take the same spares out of the older netlist
    # They drive nothing there, so the copy behaves as the original. Without them the comparison
    # of the free registers sees them as new state, rather than as spares whose pins changed.
    if args.release:
        with open(args.release) as handle:
            text = handle.read()
        for instance in held:
            text = drop_unused(text, instance)
        with open(args.release_out, "w") as handle:
            handle.write(text)
        print(f"hold_register: wrote {args.release_out}")


if __name__ == "__main__":
    main()
