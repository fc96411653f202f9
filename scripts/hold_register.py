#!/usr/bin/env python3
"""Hold one register of a flat netlist at a constant"""
import argparse
import re
import sys

TIE_CELL = "sky130_fd_sc_hd__conb_1"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True, help="instance name of the register")
    parser.add_argument("--value", type=int, choices=(0, 1), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Find the register's statement
    escaped = "\\" + args.register + " "
    start = text.find(escaped)
    if start < 0:
        sys.exit(f"hold_register: no register {args.register} in {args.netlist}")
    start = text.rfind("\n", 0, start) + 1
    end = text.find(";", start) + 1
    statement = text[start:end]
    master = statement.split()[0]
    if not re.match(r"sky130_fd_sc_hd__s?df", master):
        sys.exit(f"hold_register: {args.register} is a {master}, not a flip-flop")
    outputs = re.findall(r"\.(Q|Q_N)\((\\\S+ |[^()\s]+)\)", statement)
    if not outputs:
        sys.exit(f"hold_register: {args.register} drives no net")

    # Drive the register's outputs from a tie cell in its place
    ties = []
    for pin, net in outputs:
        level = args.value if pin == "Q" else 1 - args.value
        tie_pin = "HI" if level else "LO"
        ties.append(f" {TIE_CELL} \\{args.register}_held_{pin} (.{tie_pin}({net.strip()} ));")
    text = text[:start] + "\n".join(ties) + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"hold_register: {args.register} ({master}) held at {args.value} in {args.out}")


if __name__ == "__main__":
    main()
