#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

MODEL_DIR = Path("tb/models")
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
NOT_CELLS = {"module", "macromodule", "primitive", "function", "task"}
RUN_TIMEOUT_S = 900
TOPS = ("sgm_top", "sgm_top_2k")


class CheckError(Exception):
    pass


def short_hash(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


# cell models

def make_cells(args):
    missing = [lib for lib in args.libs if not Path(lib).is_file()]
    if missing:
        raise CheckError(f"missing Liberty files: {' '.join(missing)}")
    out = Path(args.models)
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_suffix(".partial.v")

    # The clock gates' Liberty describes them by a state table, which
    # read_liberty leaves out, so the testbench's own ICG model stands in.
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in args.libs)
    script += f"opt_clean; write_verilog -noattr {partial}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"yosys failed on the Liberty files:\n{result.stdout}{result.stderr}")

    modules = MODULE.findall(partial.read_text())
    for needed in ("DFFHQNx1_ASAP7_75t_L", "SDFHx1_ASAP7_75t_L", "INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_SL"):
        if needed not in modules:
            raise CheckError(f"{needed} is missing from the generated models")
    partial.replace(out)
    print(f"{len(modules)} cell models from {len(args.libs)} Liberty files in {out}")


# file lists

def netlist_cells(text):
    used = {}
    for cell, _, body in INSTANCE.findall(text):
        if cell in NOT_CELLS:
            continue
        total, empty = used.get(cell, (0, 0))
        used[cell] = (total + 1, empty + (body.strip() == ""))
    return used


def write_filelist(folder, sources, netlists, defines=()):
    """Writes folder/files.f. Cells that only take up room (fill, taps) get empty modules."""
    for path in list(sources) + list(netlists):
        if not Path(path).is_file():
            raise CheckError(f"missing file: {path}")
    defined = set()
    for path in list(sources) + list(netlists):
        defined.update(MODULE.findall(Path(path).read_text(errors="replace")))

    stubs = []
    for netlist in netlists:
        for cell, (total, empty) in sorted(netlist_cells(Path(netlist).read_text()).items()):
            if cell in defined or cell in stubs:
                continue
            if empty != total:
                raise CheckError(f"{netlist}: no model for cell {cell}")
            stubs.append(cell)

    folder.mkdir(parents=True, exist_ok=True)
    lines = [f"+define+{name}" for name in defines]
    if stubs:
        physical = folder / "physical.v"
        physical.write_text("".join(f"module {cell};\nendmodule\n" for cell in stubs))
        lines.append(str(physical))
    lines += [str(path) for path in sources] + [str(path) for path in netlists]
    filelist = folder / "files.f"
    filelist.write_text("\n".join(lines) + "\n")
    return filelist


def gate_sources(cells, bench):
    models = sorted(str(path) for path in MODEL_DIR.glob("*.sv"))
    if not models:
        raise CheckError(f"no models in {MODEL_DIR}")
    return [cells] + models + [bench]


# runs

def simulate(template, filelist, top, plusargs, log, seed=1):
    command = [word.format(files=filelist, top=top, seed=seed) for word in shlex.split(template)]
    command += plusargs
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            returncode = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                        timeout=RUN_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            returncode = None
        except OSError as error:
            out.write(f"could not start {command[0]}: {error}\n")
            returncode = None
    seconds = time.monotonic() - start
    return returncode, Path(log).read_text(errors="replace"), seconds


def run_all(jobs, tasks):
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(lambda task: task(), tasks))


def status_of(returncode):
    if returncode is None:
        return f"time-out after {RUN_TIMEOUT_S} s or no start"
    return f"exit {returncode}"


# latency

def bench_latency(text):
    figures = re.findall(r"^FIGURE latency_cycles (\S+)\s*$", text, re.M)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)\s*$", text, re.M)
    latency = None
    if len(figures) == 1 and figures[0].isdigit():
        latency = int(figures[0])
    return latency, verdicts


def error_latencies(text):
    """Latencies named in the bench's errors, for a run that stopped before its figures."""
    return sorted({int(value) for value in re.findall(r"left at edge \d+, latency (\d+)\s*$", text, re.M)})


def latency(args):
    design = json.loads(Path(args.design).read_text())
    # a run by its +test name, with every plusarg of its entry
    plusargs = {}
    for entry in design["bench"]["plusargs"]:
        words = entry.split()
        names = [word.split("=", 1)[1] for word in words if word.startswith("+test=")]
        if len(names) != 1:
            raise CheckError(f"{args.design}: run '{entry}' names no single +test")
        plusargs[names[0]] = words
    runs = list(plusargs)
    if args.runs:
        unknown = sorted(set(args.runs) - set(runs))
        if unknown:
            raise CheckError(f"{args.design} has no run {' '.join(unknown)}")
        runs = args.runs
    bench_files = design["bench"]["files"]
    if len(bench_files) != 1:
        raise CheckError(f"{args.design}: expected one bench file, found {bench_files}")
    bench_top = design["bench"]["top"]
    out = Path(args.out) / "latency"

    configurations = [("rtl", design["files"] + sorted(str(p) for p in MODEL_DIR.glob("*.sv")) + bench_files, [])]
    absent = []
    for name, *netlist in args.netlist:
        configurations.append((name, gate_sources(args.cells, bench_files[0]), netlist))
    for name, *netlist in args.if_present or []:
        missing = [path for path in netlist if not Path(path).is_file()]
        if missing:
            absent.append((name, missing))
        else:
            configurations.append((name, gate_sources(args.cells, bench_files[0]), netlist))

    filelists = {}
    for name, sources, netlist in configurations:
        filelists[name] = write_filelist(out / name, sources, netlist)

    def task(name, run):
        return lambda: (name, run) + simulate(args.sim, filelists[name], bench_top, plusargs[run],
                                              out / name / f"{run}.log")

    results = run_all(args.jobs, [task(name, run) for name, _, _ in configurations for run in runs])

    reference = {}
    for name, run, returncode, text, _ in results:
        if name == "rtl":
            reference[run] = bench_latency(text)[0]

    rows = []
    failures = 0
    for name, run, returncode, text, seconds in results:
        measured, verdicts = bench_latency(text)
        problems = []
        if returncode != 0:
            problems.append(status_of(returncode))
        if verdicts != ["PASS"]:
            problems.append("no BENCH PASS" if "FAIL" not in verdicts else "BENCH FAIL")
        shown = "-" if measured is None else str(measured)
        if measured is None:
            seen = error_latencies(text)
            problems.append("no single latency figure")
            if seen:
                shown = "/".join(str(value) for value in seen) + " (errors)"
                problems.append(f"errors name latency {shown.split()[0]}")
        elif measured != args.expect:
            problems.append(f"latency {measured}, specification {args.expect}")
        elif name != "rtl" and measured != reference.get(run):
            problems.append(f"latency {measured}, RTL {reference.get(run)}")
        failures += bool(problems)
        rows.append((name, run, shown,
                     "pass" if not problems else "FAIL: " + ", ".join(problems), f"{seconds:.1f}"))

    lines = [f"latency on netlists, specification {args.expect} cycles",
             f"simulator: {args.sim}", ""]
    width = max(len(name) for name, _, _ in configurations + [(name, 0, 0) for name, _ in absent]) + 2
    lines += [f"{'netlist':<{width}}files"]
    for name, _, netlist in configurations:
        listed = ", ".join(f"{path} ({short_hash(path)})" for path in netlist) or "RTL of " + args.design
        lines.append(f"{name:<{width}}{listed}")
    for name, missing in absent:
        lines.append(f"{name:<{width}}not run: {', '.join(missing)} not found")
    lines.append("")
    lines += table(("netlist", "run", "latency", "result", "seconds"), rows)
    lines += ["", f"{len(rows) - failures} of {len(rows)} runs pass: {'PASS' if not failures else 'FAIL'}"]
    report(Path(args.out) / "latency.txt", lines)
    return 1 if failures else 0


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def report(path, lines):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


# four-state check of the control outputs

def xcheck(args):
    out = Path(args.out) / "xcheck"
    configurations = [(name, netlist) for name, *netlist in args.netlist]
    absent = []
    for name, *netlist in args.if_present or []:
        missing = [path for path in netlist if not Path(path).is_file()]
        if missing:
            absent.append((name, missing))
        else:
            configurations.append((name, netlist))

    def task(name, netlist):
        filelist = write_filelist(out / name, gate_sources(args.cells, args.bench), netlist)
        return lambda: (name,) + simulate(args.sim, filelist, "xcheck_tb", [], out / name / "xcheck.log")

    results = run_all(args.jobs, [task(name, netlist) for name, netlist in configurations])
    rows = []
    failures = 0
    details = []
    for name, returncode, text, seconds in results:
        verdicts = re.findall(r"^XCHECK (PASS|FAIL)\b.*$", text, re.M)
        summary = re.findall(r"^xcheck: (.*)$", text, re.M)
        problems = []
        if returncode != 0:
            problems.append(status_of(returncode))
        if verdicts != ["PASS"]:
            problems.append("no XCHECK PASS" if "FAIL" not in verdicts else "XCHECK FAIL")
        failures += bool(problems)
        rows.append((name, "pass" if not problems else "FAIL: " + ", ".join(problems), f"{seconds:.1f}"))
        details.append(f"{name}:")
        details += [f"  {line}" for line in summary] or ["  (no summary lines)"]
        details += [f"  {line}" for line in re.findall(r"^.*X on .*$", text, re.M)[:8]]

    lines = ["four-state control outputs after reset", f"simulator: {args.sim}", ""]
    width = max(len(name) for name, _ in configurations + absent) + 2
    for name, netlist in configurations:
        lines.append(f"{name:<{width}}" + ", ".join(f"{path} ({short_hash(path)})" for path in netlist))
    for name, missing in absent:
        lines.append(f"{name:<{width}}not run: {', '.join(missing)} not found")
    lines.append("")
    lines += table(("netlist", "result", "seconds"), rows)
    lines += [""] + details
    lines += ["", f"{'PASS' if not failures else 'FAIL'}"]
    report(Path(args.out) / "xcheck.txt", lines)
    return 1 if failures else 0


# scan shift

def read_chains(path):
    """Chains from the stitcher's reports: 'chain IN -> OUT' followed by 'flops N' and
    'inversions N', or 'chain IN -> OUT: N of M scan flops, I inversions'."""
    chains = []
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = re.match(r"chain (\S+) -> (\S+): (\d+) of \d+ scan flops, (\d+) inversions\s*$", line)
        if match:
            chains.append({"in": match.group(1), "out": match.group(2), "line": number,
                           "flops": int(match.group(3)), "inversions": int(match.group(4))})
            current = None
            continue
        match = re.match(r"chain (\S+) -> (\S+)\s*$", line)
        if match:
            current = {"in": match.group(1), "out": match.group(2), "line": number}
            chains.append(current)
            continue
        match = re.match(r"(flops|inversions) (\d+)\b", line)
        if match and current is not None and match.group(1) not in current:
            current[match.group(1)] = int(match.group(2))
    if not chains:
        raise CheckError(f"{path}: no 'chain IN -> OUT' line")
    for chain in chains:
        if "flops" not in chain or "inversions" not in chain:
            raise CheckError(f"{path}:{chain['line']}: chain {chain['in']} has no flops or inversions line")
    return chains


def chain_index(port):
    match = re.fullmatch(r"scan_(?:in|out)(?:\[(\d+)\])?", port)
    if not match:
        raise CheckError(f"unexpected scan port {port}")
    return int(match.group(1) or 0)


def scan(args):
    out = Path(args.out) / "scan" / args.level
    if not Path(args.chains).is_file():
        lines = [f"scan shift of {args.level}: FAIL",
                 f"no chain report {args.chains}: the {args.level} netlist has no stitched chains yet"]
        report(Path(args.out) / f"scan_{args.level}.txt", lines)
        return 1

    chains = read_chains(args.chains)
    plusargs = []
    for chain in chains:
        index = chain_index(chain["in"])
        if chain_index(chain["out"]) != index:
            raise CheckError(f"{args.chains}: chain {chain['in']} ends at {chain['out']}")
        plusargs += [f"+length{index}={chain['flops']}", f"+inversions{index}={chain['inversions']}"]
    if len(chains) != args.chain_count:
        raise CheckError(f"{args.chains}: {len(chains)} chains, {args.level} has {args.chain_count}")

    defines = ["SCAN_TOP"] if args.level in TOPS else []
    filelist = write_filelist(out, gate_sources(args.cells, args.bench), args.netlist, defines)
    returncode, text, seconds = simulate(args.sim, filelist, "scan_tb", plusargs, out / "scan.log")

    verdicts = re.findall(r"^SCAN (PASS|FAIL)\s*$", text, re.M)
    problems = []
    if returncode != 0:
        problems.append(status_of(returncode))
    if verdicts != ["PASS"]:
        problems.append("no SCAN PASS" if "FAIL" not in verdicts else "SCAN FAIL")
    lines = [f"scan shift of {args.level}", f"simulator: {args.sim}",
             f"chains from {args.chains}"]
    lines += [f"netlist {path} ({short_hash(path)})" for path in args.netlist]
    lines.append("")
    lines += re.findall(r"^scan: .*$", text, re.M) or ["(no chain lines in the log)"]
    lines += re.findall(r"^.*\berror\b.*$", text, re.M | re.I)[:8]
    lines += ["", f"{seconds:.1f} s", "PASS" if not problems else "FAIL: " + ", ".join(problems)]
    report(Path(args.out) / f"scan_{args.level}.txt", lines)
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="netlist simulations: latency, X on control outputs, scan shift")
    parser.add_argument("--sim", help="simulator command with {files}, {top} and {seed}")
    parser.add_argument("--cells", help="generated cell models")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--jobs", type=int, default=4)
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells", help="cell models from Liberty files")
    cells.add_argument("models", help="Verilog file to write")
    cells.add_argument("libs", nargs="+")

    netlist_help = "NAME FILE...: a configuration of netlists, top first"
    latency_parser = commands.add_parser("latency", help="the top testbench's runs on RTL and netlists")
    latency_parser.add_argument("--design", default="designs/sgm_top.json")
    latency_parser.add_argument("--expect", type=int, required=True)
    latency_parser.add_argument("--runs", nargs="+", help="a subset of the runs")
    latency_parser.add_argument("--netlist", nargs="+", action="append", default=[], help=netlist_help)
    latency_parser.add_argument("--if-present", nargs="+", action="append", help="the same, run if its files exist")

    xcheck_parser = commands.add_parser("xcheck", help="four-state control outputs after reset")
    xcheck_parser.add_argument("--bench", default="tb/xcheck_tb.sv")
    xcheck_parser.add_argument("--netlist", nargs="+", action="append", default=[], help=netlist_help)
    xcheck_parser.add_argument("--if-present", nargs="+", action="append", help="the same, run if its files exist")

    scan_parser = commands.add_parser("scan", help="shift a pattern through every chain")
    scan_parser.add_argument("--bench", default="tb/scan_tb.sv")
    scan_parser.add_argument("--level", choices=["sgm_tile", *TOPS], required=True)
    scan_parser.add_argument("--chain-count", type=int, required=True)
    scan_parser.add_argument("--chains", required=True, help="the stitcher's chain report")
    scan_parser.add_argument("--netlist", nargs="+", required=True)

    args = parser.parse_args()
    if args.command != "cells" and (not args.sim or not args.cells):
        parser.error("--sim and --cells are needed")
    if args.command != "cells" and not Path(args.cells).is_file():
        parser.error(f"no cell models {args.cells}")
    try:
        if args.command == "cells":
            make_cells(args)
            return 0
        return {"latency": latency, "xcheck": xcheck, "scan": scan}[args.command](args)
    except CheckError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
