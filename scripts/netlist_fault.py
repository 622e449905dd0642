#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?(\w+)\s*;", re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
REGISTER_CELL = "DFFHQNx1_ASAP7_75t_L"
INVERTER_CELL = "INVx1_ASAP7_75t_R"


def plain(name):
    return name[1:] if name.startswith("\\") else name


def instances(text):
    found = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "primitive"):
            continue
        found[plain(name)] = (cell, dict(PIN.findall(body)), match.span(3))
    return found


def module_span(text, name):
    start = re.search(rf"^module\s+{re.escape(name)}\b", text, re.M)
    if not start:
        sys.exit(f"no module {name}")
    end = text.index("endmodule", start.start()) + len("endmodule")
    return start.start(), end


def output_register(text, top):
    """Registers every out_* port of the top once more, behind a wrapper of the same name."""
    start, end = module_span(text, top)
    ports = [(direction, (width or "").strip(), name) for direction, width, name in PORT.findall(text[start:end])]
    if not ports:
        sys.exit(f"no port declarations in {top}")
    inner = f"{top}_unregistered"
    text = text[:start] + text[start:end].replace(f"module {top}", f"module {inner}", 1) + text[end:]

    lines = [f"module {top}({', '.join(name for _, _, name in ports)});"]
    connections = []
    cells = []
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
        if direction == "output" and name.startswith("out_"):
            lines.append(f"  wire {width + ' ' if width else ''}{name}_early;")
            lines.append(f"  wire {width + ' ' if width else ''}{name}_stored;")
            connections.append(f".{name}({name}_early)")
            bits = [""]
            if width:
                high, low = (int(value) for value in width.strip("[]").split(":"))
                bits = [f"[{bit}]" for bit in range(low, high + 1)]
            for bit in bits:
                index = bit.strip("[]") or "0"
                cells.append(f"  {REGISTER_CELL} extra_{name}_{index} (.CLK(clk), .D({name}_early{bit}), "
                             f".QN({name}_stored{bit}));")
                cells.append(f"  {INVERTER_CELL} extra_{name}_{index}_out (.A({name}_stored{bit}), .Y({name}{bit}));")
        else:
            connections.append(f".{name}({name})")
    if not cells:
        sys.exit(f"{top} has no out_* outputs")
    lines.append(f"  {inner} core ({', '.join(connections)});")
    lines += cells
    lines.append("endmodule")
    return text + "\n" + "\n".join(lines) + "\n", f"{len(cells) // 2} output bits registered once more"


def repeaters(libs):
    """Buffers and inverters of the Liberty files, by the function of their one output:
    {cell: (input pin, inverts)}. Repair may size an inverter into a clock inverter, so the
    names do not tell."""
    found = {}
    for lib in libs:
        opener = gzip.open if lib.endswith(".gz") else open
        with opener(lib, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M):
            start = match.end()
            following = re.search(r"^\s*cell\s*\(", text[start:], re.M)
            body = text[start:start + following.start()] if following else text[start:]
            headers = list(re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body, re.M))
            inputs = []
            for index, header in enumerate(headers):
                end = headers[index + 1].start() if index + 1 < len(headers) else len(body)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[header.end():end])
                if direction and direction.group(1) == "input":
                    inputs.append(header.group(1))
            functions = re.findall(r"^\s*function\s*:\s*\"([^\"]*)\"", body, re.M)
            if len(inputs) != 1 or len(functions) != 1:
                continue
            function = functions[0].replace(" ", "").strip("()")
            if function == inputs[0]:
                found[match.group(1)] = (inputs[0], False)
            elif function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
                found[match.group(1)] = (inputs[0], True)
    if not found:
        sys.exit("no buffer or inverter found in the Liberty files")
    return found


def drop_reset(text, flop, reset, cell_kinds):
    """Ties the reset input of a register's D gate inactive. The reset register holds 1 in
    reset, so its QN is 1 once the reset has ended."""
    cells = instances(text)
    drivers = {}
    for name, (cell, pins, _) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    flop_name = next((name for name in cells if name.startswith(flop + "$")), None)
    reset_name = next((name for name in cells if name.startswith(reset + "$")), None)
    if flop_name is None or reset_name is None:
        sys.exit(f"no register {flop if flop_name is None else reset}")
    reset_net = cells[reset_name][1]["QN"]

    def inversions_from_reset(net):
        count = 0
        for _ in range(32):
            if net == reset_net:
                return count
            driver = drivers.get(net)
            if driver is None or cells[driver][0] not in cell_kinds:
                return None
            pin, inverts = cell_kinds[cells[driver][0]]
            count += inverts
            net = cells[driver][1][pin]
        return None

    # The reset joins the D logic at the gate nearest to D that takes it,
    # searched through the logic ahead of D but not through registers.
    first = drivers.get(cells[flop_name][1]["D"])
    if first is None:
        sys.exit(f"{flop_name}: D has no driver")
    todo = [first]
    seen = set()
    while todo:
        gate = todo.pop(0)
        if gate in seen or len(seen) > 64:
            continue
        seen.add(gate)
        cell, pins, (body_start, body_end) = cells[gate]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                continue
            count = inversions_from_reset(net)
            if count is not None:
                inactive = (1 + count) % 2
                body = re.sub(rf"\.{pin}\s*\(\s*{re.escape(net)}\s*\)", f".{pin}(1'b{inactive})",
                              text[body_start:body_end])
                return (text[:body_start] + body + text[body_end:],
                        f"{flop_name}: pin {pin} of {gate} ({cell}) tied to {inactive} in place of the reset")
        for pin, net in pins.items():
            driver = drivers.get(net)
            if pin not in OUTPUT_PINS and driver is not None and "$" not in driver:
                todo.append(driver)
    sys.exit(f"{flop_name}: no gate ahead of D takes {reset_name}")


def swap_scan_inputs(text, first, second):
    """Swaps the SI nets of the first-th and second-th scan flops in file order."""
    flops = [(name, pins, span) for name, (cell, pins, span) in instances(text).items() if "SI" in pins]
    if len(flops) <= max(first, second):
        sys.exit(f"only {len(flops)} scan flops with SI connected")
    (name_a, pins_a, span_a), (name_b, pins_b, span_b) = sorted([flops[first], flops[second]], key=lambda f: f[2])
    net_a, net_b = pins_a["SI"], pins_b["SI"]

    def rewire(body, old, new):
        return re.sub(rf"\.SI\s*\(\s*{re.escape(old)}\s*\)", f".SI({new})", body)

    text = (text[:span_a[0]] + rewire(text[span_a[0]:span_a[1]], net_a, net_b) + text[span_a[1]:span_b[0]]
            + rewire(text[span_b[0]:span_b[1]], net_b, net_a) + text[span_b[1]:])
    return text, f"SI of {name_a} ({net_a}) and {name_b} ({net_b}) swapped"


def read_value(text, top, port, value, shown):
    """Makes the top's output port show one value in place of another. The top
    goes behind a wrapper of its name, which flips the bits in which the two
    values differ whenever the port carries the first."""
    start, end = module_span(text, top)
    ports = [(direction, (width or "").strip(), name) for direction, width, name in PORT.findall(text[start:end])]
    widths = {name: width for direction, width, name in ports if direction == "output"}
    if port not in widths:
        sys.exit(f"{top} has no output {port}")
    bits = 1
    if widths[port]:
        high, low = (int(number) for number in widths[port].strip("[]").split(":"))
        bits = high - low + 1
    if max(value, shown) >> bits:
        sys.exit(f"{port} has {bits} bits, too few for {value:#x} and {shown:#x}")
    inner = f"{top}_unchanged"
    text = text[:start] + text[start:end].replace(f"module {top}", f"module {inner}", 1) + text[end:]

    width = widths[port] + " " if widths[port] else ""
    lines = [f"module {top}({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width_of + ' ' if width_of else ''}{name};" for direction, width_of, name in ports]
    lines.append(f"  wire {width}{port}_unchanged;")
    connections = [f".{name}({name}_unchanged)" if name == port else f".{name}({name})" for _, _, name in ports]
    lines.append(f"  {inner} core ({', '.join(connections)});")
    lines.append(f"  assign {port} = {port}_unchanged ^ ({{{bits}{{{port}_unchanged == {bits}'h{value:x}}}}} "
                 f"& {bits}'h{value ^ shown:x});")
    lines.append("endmodule")
    return text + "\n" + "\n".join(lines) + "\n", f"{port} reads {shown:#010x} where {top} gives {value:#010x}"


def main():
    parser = argparse.ArgumentParser(description="netlist copies with one known fault, for trying the checks")
    parser.add_argument("fault", choices=["output-register", "drop-reset", "swap-scan-inputs", "read-value"])
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", default="sgm_top")
    parser.add_argument("--flop", default="u_sequencer.started", help="register that loses its reset")
    parser.add_argument("--reset", default="u_reset.core_reset", help="register that holds the reset")
    parser.add_argument("--first", type=int, default=1000)
    parser.add_argument("--second", type=int, default=2000)
    parser.add_argument("--lib", nargs="+", default=[], help="Liberty files, which tell buffers and inverters")
    parser.add_argument("--port", help="output whose value read-value replaces")
    parser.add_argument("--value", type=lambda word: int(word, 0), help="the value that the top gives")
    parser.add_argument("--as", dest="shown", type=lambda word: int(word, 0), help="the value shown in its place")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    if args.fault == "output-register":
        text, change = output_register(text, args.top)
    elif args.fault == "drop-reset":
        if not args.lib:
            sys.exit("drop-reset needs --lib")
        text, change = drop_reset(text, args.flop, args.reset, repeaters(args.lib))
    elif args.fault == "read-value":
        if args.port is None or args.value is None or args.shown is None:
            sys.exit("read-value needs --port, --value and --as")
        if args.value == args.shown:
            sys.exit("read-value needs two different values")
        text, change = read_value(text, args.top, args.port, args.value, args.shown)
    else:
        text, change = swap_scan_inputs(text, args.first, args.second)
    Path(args.copy).parent.mkdir(parents=True, exist_ok=True)
    Path(args.copy).write_text(text)
    print(f"{args.copy}: {change}")


if __name__ == "__main__":
    main()
