#!/usr/bin/env python3
"""Copy of a flat netlist with one input of one cell inverted.

The inversion uses an unused spare inverter, as a metal-only change would:
the inverter reads the net that the pin read, and the pin reads the
inverter. The proof of the copy must fail.
"""

import argparse
import re
import sys


def instance(text, name):
    match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"open_equiv_fault: no instance {name}")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    where = parser.add_mutually_exclusive_group(required=True)
    where.add_argument("--pin", metavar="INSTANCE/PIN")
    where.add_argument("--d-of", metavar="REGISTER", help="the first input of the cell that drives REGISTER's D")
    parser.add_argument("--inverter", help="an unused spare inverter (default: the first one)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    text = open(args.netlist).read()
    if args.d_of:
        register = instance(text, args.d_of)
        d = re.search(r"\.D\s*\(\s*([^()]*?)\s*\)", register.group(1)).group(1)
        cell = re.search(r"^\s*\w+\s+(\\\S+|\w+)\s*\(([^;]*?)\.Y\s*\(\s*" + re.escape(d) + r"\s*\)", text, re.M | re.S)
        if not cell:
            sys.exit(f"open_equiv_fault: no cell drives {d}, the D of {args.d_of}")
        name, pin = cell.group(1), re.search(r"\.(\w+)\s*\(", cell.group(2)).group(1)
    else:
        name, _, pin = args.pin.rpartition("/")
    if not args.inverter:
        unused = re.search(r"^\s*INVx\w+\s+(spare_\w+_inverter_\w+)\s*\(\s*\.A\s*\([^()]*\)\s*\);", text, re.M)
        if not unused:
            sys.exit("open_equiv_fault: no unused spare inverter")
        args.inverter = unused.group(1)

    inv = instance(text, args.inverter)
    if ".Y(" in inv.group(1):
        sys.exit(f"open_equiv_fault: {args.inverter} drives a net, so it is no unused spare")
    target = instance(text, name)
    found = re.search(r"\." + re.escape(pin) + r"\s*\(\s*([^()]*?)\s*\)", target.group(1))
    if not found:
        sys.exit(f"open_equiv_fault: {name} has no pin {pin}")
    net, fault = found.group(1), "planted_fault_net"

    body = target.group(1)[: found.start()] + f".{pin}({fault})" + target.group(1)[found.end() :]
    new_inv = re.sub(r"\.A\s*\([^()]*\)", f".A({net}), .Y({fault})", inv.group(1))
    edits = sorted([(target.start(1), target.end(1), body), (inv.start(1), inv.end(1), new_inv)], reverse=True)
    for start, end, replacement in edits:
        text = text[:start] + replacement + text[end:]
    header = re.search(r"\bmodule\s+\w+\s*\(.*?\);", text, re.S)
    text = text[: header.end()] + f"\n wire {fault};" + text[header.end() :]
    open(args.output, "w").write(text)
    print(f"open_equiv_fault: {name}/{pin} reads {net} through {args.inverter}")


if __name__ == "__main__":
    main()
