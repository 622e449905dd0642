#!/usr/bin/env python3
"""Job file of one equivalence proof, with the inputs in a folder below it."""

import argparse
import os
import sys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--inputs", required=True, help="folder of ref.v, ref.v.boxes, net.v and stages")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in seconds")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    if not args.clock:
        sys.exit("job: no clock given")
    for name in ("ref.v", "ref.v.boxes", "net.v", "stages"):
        if not os.path.exists(os.path.join(os.path.dirname(args.output), args.inputs, name)):
            sys.exit(f"job: {args.inputs}/{name} is missing")

    # the proof refuses paths through symbolic links
    libraries = [os.path.realpath(lib) for lib in args.lib]
    for lib in libraries:
        if not os.path.isfile(lib):
            sys.exit(f"job: no library {lib}")

    constants = []
    for constant in args.constant:
        port, _, value = constant.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"job: --constant {constant} is not PORT=0 or PORT=1")
        constants.append(f"{port}: {value}")

    ref = f"{args.inputs}/ref.v"
    lines = [
        "input_paths:",
        f"  - ['{ref}', '{ref}.boxes']",
        f"  - ['{args.inputs}/net.v', '{ref}.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]

    # several clocks leave the pulse and crossing guards to the timing checks
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(constants) + "}")

    lines += [
        f"hints: ['{args.inputs}/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
    ]

    with open(args.output, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
