#!/usr/bin/env python3
"""Copy of a layout netlist as the equivalence proof reads it.

Scan outputs are taken off the top module's ports, and scan inputs of
hardened blocks can be tied to the value that the RTL gives them.
"""

import argparse
import re
import sys


def remove_port(text, module, port):
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"candidate: no module {module}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"candidate: {module} has no port {port}")
    ports.remove(port)
    text = text[: header.start()] + f"module {module} (" + ",\n    ".join(ports) + ");" + text[header.end() :]

    # the net stays as a plain wire, driven as before
    text, count = re.subn(
        r"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?" + re.escape(port) + r"\s*;)", r"\1wire\2", text, flags=re.M
    )
    if count != 1:
        sys.exit(f"candidate: found {count} output declarations of {port}, expected 1")
    return text


def tie_pin(text, master, pin, value):
    instance = re.compile(r"^(\s*" + re.escape(master) + r"\s+(?:\\\S+|\S+)\s*\()(.*?)(\);)", re.M | re.S)
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\([^()]*\)")
    tied = 0

    def tie(match):
        nonlocal tied
        body, count = connection.subn(f".{pin}(1'b{value})", match.group(2))
        if count != 1:
            sys.exit(f"candidate: an instance of {master} has {count} connections of {pin}")
        tied += 1
        return match.group(1) + body + match.group(3)

    text = instance.sub(tie, text)
    if tied == 0:
        sys.exit(f"candidate: no instance of {master}")
    return text, tied


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--tie", action="append", default=[], metavar="MASTER/PIN=VALUE")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()

    for port in args.remove_port:
        text = remove_port(text, args.top, port)
        print(f"candidate: port {port} removed")

    for rule in args.tie:
        match = re.fullmatch(r"([^/=]+)/([^/=]+)=([01])", rule)
        if not match:
            sys.exit(f"candidate: --tie {rule} is not MASTER/PIN=0 or MASTER/PIN=1")
        master, pin, value = match.groups()
        text, tied = tie_pin(text, master, pin, value)
        print(f"candidate: {pin} of {tied} instances of {master} tied to {value}")

    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
