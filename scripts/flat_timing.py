#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
SESSION_TIMEOUT_S = 900
TILES = 16
COLUMNS = 8

# limits in ps
SKEW_LIMIT = 120.0
SRAM_LEAD = (40.0, 60.0)
# The loop budget of a grade: each register-to-register cycle gets the core
# period less 21 ps of setup uncertainty, and the tile's output and input
# shares are physical delays held in ps at every grade.
UNCERTAINTY = 21
OUTPUT_SHARE = 110
INPUT_SHARE = 95


def segments(period):
    cycle = period - UNCERTAINTY
    return [
        ("1", "tile stage 1 (L to min_out registers)", cycle),
        ("output", "tile output share (clock pin to min_out pin)", OUTPUT_SHARE),
        ("2", "top stage 2 (min_out pins to centre registers)", cycle - OUTPUT_SHARE),
        ("3", "top stage 3 (centre registers to min_in pins)", cycle - INPUT_SHARE),
        ("input", "tile input share (min_in pin to setup)", INPUT_SHARE),
        ("4", "tile stage 4 (min_q to L registers)", cycle),
    ]


SEGMENTS = []  # set by check() from --period-ps

NUMBER = r"(-?\d+\.\d+)"
NAME = r"(\S+)"
LINES = {
    "header": re.compile(r"^corner (slow|fast) mode (func|shift)$"),
    "parasitics": re.compile(r"^parasitics unannotated (\d+) loaded (\d+) partial (\d+)$"),
    "setup_wns": re.compile(rf"^setup_wns {NUMBER} from {NAME} to {NAME}$"),
    "setup_tns": re.compile(rf"^setup_tns {NUMBER}$"),
    "hold_wns": re.compile(rf"^hold_wns {NUMBER} from {NAME} to {NAME}$"),
    "hold_tns": re.compile(rf"^hold_tns {NUMBER}$"),
    "skew": re.compile(rf"^skew registers (\d+) earliest {NUMBER} latest {NUMBER} spread {NUMBER}$"),
    "sram": re.compile(rf"^sram {NAME} column (\d+) lead {NUMBER}$"),
    "boundary": re.compile(
        rf"^boundary (\d+) (\d+) hold {NUMBER} clock_pins {NUMBER} register_means {NUMBER} from {NAME} to {NAME}$"),
    "segment": re.compile(rf"^segment ([1-4]|output|input) tile (\d+) slack {NUMBER} (?:from {NAME} to {NAME}|pin {NAME})$"),
    "clock_context": re.compile(rf"^context tile (\d+) clock slew {NUMBER} entry {NUMBER} inside {NUMBER}$"),
    "port_context": re.compile(rf"^context tile (\d+) port {NAME} (load|slew) {NUMBER}$"),
    "end": re.compile(r"^end$"),
}


class CheckError(Exception):
    pass


# one session

def run_session(args, mode, corner, folder):
    report = folder / f"{mode}_{corner}.txt"
    log = folder / f"{mode}_{corner}.log"
    report.unlink(missing_ok=True)
    env = dict(os.environ, SIGNOFF_MODE=mode, FLAT_CORNER=corner, FLAT_REPORT=str(report.resolve()),
               FLAT_TOP_NETLIST=args.top_netlist, FLAT_TOP_SPEF=args.top_spef,
               FLAT_TILE_NETLIST=args.tile_netlist, FLAT_TILE_SPEF=args.tile_spef,
               FLAT_SDC=args.sdc, SRAM_LIB=args.sram_lib, FLAT_TOP=args.top, FLAT_SRAMS=str(args.srams))
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            code = subprocess.run(shlex.split(args.timer), env=env, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=SESSION_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            code = f"time-out after {SESSION_TIMEOUT_S} s"
    seconds = time.monotonic() - start
    if code != 0:
        raise CheckError(f"session ended with {code}, see {log}")
    if not report.is_file():
        raise CheckError(f"no report {report}")
    return parse_report(report, mode, corner, args.srams), seconds


def parse_report(path, mode, corner, srams):
    found = {"sram": {}, "boundary": {}, "segment": {}, "clock_context": {}, "port_context": {}}
    lines = path.read_text().splitlines()
    for number, text in enumerate(lines, 1):
        for kind, pattern in LINES.items():
            match = pattern.match(text)
            if match:
                break
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {text}")
        values = match.groups()
        # the timer gives a huge slack where no path is constrained
        if any(abs(float(value)) > 1e6 for value in values if value and re.fullmatch(NUMBER, value)):
            raise CheckError(f"{path}:{number}: no timed path behind: {text}")
        if kind == "header":
            if values != (corner, mode):
                raise CheckError(f"{path}: report of {values[1]} {values[0]}, not {mode} {corner}")
            found[kind] = values
        elif kind in ("setup_wns", "hold_wns"):
            found[kind] = (float(values[0]), values[1], values[2])
        elif kind in ("setup_tns", "hold_tns"):
            found[kind] = float(values[0])
        elif kind == "parasitics":
            found[kind] = tuple(map(int, values))
        elif kind == "skew":
            found[kind] = (int(values[0]), *map(float, values[1:]))
        elif kind == "sram":
            found[kind][values[0]] = (int(values[1]), float(values[2]))
        elif kind == "boundary":
            found[kind][int(values[0])] = (int(values[1]), *map(float, values[2:5]), values[5], values[6])
        elif kind == "segment":
            where = values[5] if values[5] else f"{values[3]} to {values[4]}"
            found[kind][(values[0], int(values[1]))] = (float(values[2]), where)
        elif kind == "clock_context":
            found[kind][int(values[0])] = tuple(map(float, values[1:]))
        elif kind == "port_context":
            found[kind][(int(values[0]), values[1])] = (values[2], float(values[3]))
        else:
            found[kind] = True

    expected = ["header", "parasitics", "hold_wns", "hold_tns", "skew", "end"]
    if corner == "slow":
        expected += ["setup_wns", "setup_tns"]
    missing = [kind for kind in expected if kind not in found]
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)}")
    counts = {"sram": srams, "boundary": TILES - 1, "clock_context": TILES}
    if (mode, corner) == ("func", "slow"):
        counts.update(segment=len(SEGMENTS) * TILES)
    groups = {group for _, group in found["port_context"]}
    if len(found["port_context"]) != TILES * len(groups):
        raise CheckError(f"{path}: port context for {len(found['port_context'])} tile ports, "
                         f"not {TILES} tiles of {len(groups)} groups")
    for kind in ("sram", "boundary", "segment", "clock_context"):
        if len(found[kind]) != counts.get(kind, 0):
            raise CheckError(f"{path}: {len(found[kind])} {kind} lines, not {counts.get(kind, 0)}")
    return found


# judgement and report

def verdict(ok):
    return "pass" if ok else "FAIL"


def table(title, head, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(head, *rows)]
    text = [title, ""]
    for row in [head, ["-" * width for width in widths], *rows]:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(text) + "\n\n"


def judge(results, errors, seconds, args):
    failures = []
    text = f"Flat timing of {args.top} with 16 sgm_tile netlists linked under it\n\n"
    text += f"top netlist {args.top_netlist}\ntop parasitics {args.top_spef}\n"
    text += f"tile netlist {args.tile_netlist}\ntile parasitics {args.tile_spef} (read for u_tile_0 to u_tile_15)\n"
    text += f"constraints {args.sdc}, core period {args.period_ps} ps\n\n"

    rows = []
    for mode, corner in SESSIONS:
        key = (mode, corner)
        if key in results:
            rows.append([mode, corner, f"{seconds[key]:.0f}", "ran"])
        else:
            rows.append([mode, corner, f"{seconds[key]:.0f}" if key in seconds else "-", "FAIL " + errors[key]])
            failures.append(f"{mode} {corner}: {errors[key]}")
    text += table("Sessions", ["mode", "corner", "seconds", "status"], rows)

    # parasitics
    rows = []
    for (mode, corner), found in results.items():
        unannotated, loaded, partial = found["parasitics"]
        rows.append([mode, corner, unannotated, loaded, partial, verdict(loaded == 0 and partial == 0)])
        if loaded or partial:
            failures.append(f"{mode} {corner}: {loaded} drivers with loads and {partial} in part without parasitics")
    text += table("Drivers without parasitics; those without a load are only counted",
                  ["mode", "corner", "no parasitics", "with a load", "in part", "result"], rows)

    # whole design
    rows = []
    for (mode, corner), found in results.items():
        setup = found.get("setup_wns")
        hold = found["hold_wns"]
        ok = hold[0] >= 0 and (setup is None or setup[0] >= 0)
        rows.append([mode, corner, f"{setup[0]:.1f}" if setup else "not timed", f"{found['setup_tns']:.1f}" if setup else "",
                     f"{hold[0]:.1f}", f"{found['hold_tns']:.1f}", verdict(ok)])
        if setup and setup[0] < 0:
            failures.append(f"{mode} {corner} setup WNS {setup[0]:.1f} ps, {setup[1]} to {setup[2]}")
        if hold[0] < 0:
            failures.append(f"{mode} {corner} hold WNS {hold[0]:.1f} ps, {hold[1]} to {hold[2]}")
    text += table("Whole design (ps); setup is timed at SS only",
                  ["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "result"], rows)
    worst = [f"{mode} {corner} setup: {found['setup_wns'][1]} to {found['setup_wns'][2]}"
             for (mode, corner), found in results.items() if "setup_wns" in found]
    worst += [f"{mode} {corner} hold: {found['hold_wns'][1]} to {found['hold_wns'][2]}"
              for (mode, corner), found in results.items()]
    text += "Worst paths\n\n" + "\n".join(worst) + "\n\n"

    # loop
    if ("func", "slow") in results:
        found = results[("func", "slow")]
        rows = []
        for tile in range(TILES):
            rows.append([tile] + [f"{found['segment'][(segment, tile)][0]:.1f}" for segment, _, _ in SEGMENTS])
        worst = []
        for segment, name, budget in SEGMENTS:
            slack, tile = min((found["segment"][(segment, tile)][0], tile) for tile in range(TILES))
            worst.append(f"{slack:.1f}")
            if slack < 0:
                where = found["segment"][(segment, tile)][1]
                failures.append(f"loop {name}: slack {slack:.1f} ps in u_tile_{tile} ({where})")
        rows.append(["worst"] + worst)
        rows.append(["result"] + [verdict(min(found["segment"][(segment, tile)][0] for tile in range(TILES)) >= 0)
                                  for segment, _, _ in SEGMENTS])
        head = ["tile"] + [f"{segment} ({budget})" for segment, _, budget in SEGMENTS]
        text += table("Loop budget, func at SS: routed slack of each segment against its budget (ps), per tile",
                      head, rows)
        text += "".join(f"  {segment:<7} {name}, budget {budget} ps\n" for segment, name, budget in SEGMENTS)
        text += ("\nStages 1 and 4 are register to register inside the tile. Stages 2 and 3 are split at the\n"
                 "tile's min_out and min_in pins. A tile is referred to its clock pin's arrival plus its mean\n"
                 "insertion delay, late where it launches (min_out) and early where it captures (min_in), so\n"
                 "that the top's tree and its derates stay with the top. The output share must reach the pin\n"
                 f"{OUTPUT_SHARE} ps after the reference, and stage 2 has from there to the pin's required time. Stage 3\n"
                 f"must deliver min_in {SEGMENTS[3][2]} ps after the reference, and the input share has from there to the\n"
                 "pin's required time less the path's clock reconvergence credit. A pin's two slacks add up\n"
                 "to its path slack. The timer puts a hierarchical pin at its net's driver, so the wire from\n"
                 "the driver onwards counts in the receiving part.\n\n")
        rows = []
        for segment, name, budget in SEGMENTS:
            slack, tile = min((found["segment"][(segment, tile)][0], tile) for tile in range(TILES))
            rows.append([segment, f"{slack:.1f}", tile, found["segment"][(segment, tile)][1]])
        text += table("Worst place of each segment", ["segment", "slack", "tile", "pin or path"], rows)
    else:
        text += "Loop segments: not timed, since the func session at SS did not run.\n\n"

    # context of the tiles
    for (mode, corner), found in results.items():
        if mode != "func":
            continue
        rows = []
        for tile in range(TILES):
            slew, entry, inside = found["clock_context"][tile]
            rows.append([tile, f"{slew:.1f}", f"{entry:.1f}", f"{inside:.1f}"])
        text += table(f"Clock at each tile's clock pin, func at {CORNER_NAMES[corner]} (ps): transition, "
                      "arrival midway between early and late, and mean insertion inside the tile",
                      ["tile", "transition", "arrival", "inside"], rows)
        rows = []
        for group in sorted({group for _, group in found["port_context"]}):
            values = [(found["port_context"][(tile, group)], tile) for tile in range(TILES)]
            kind = values[0][0][0]
            high, tile = max((value[1], tile) for value, tile in values)
            low = min(value[1] for value, _ in values)
            rows.append([group, "load (fF)" if kind == "load" else "transition (ps)", f"{low:.1f}", f"{high:.1f}", tile])
        text += table(f"What the top presents at the tiles' ports, func at {CORNER_NAMES[corner]}: the largest total "
                      "load on a group's drivers, or the slowest transition at its inputs, least and most over the tiles",
                      ["port group", "figure", "least", "most", "tile of most"], rows)

    # boundaries
    rows = []
    for corner in ("slow", "fast"):
        for west in range(TILES - 1):
            row = [f"{west}|{west + 1}" + (" (centre)" if west == 7 else ""), corner]
            clocks = None
            for mode in ("func", "shift"):
                found = results.get((mode, corner))
                if found is None:
                    row.append("not run")
                    continue
                east, hold, pins, means, start, end = found["boundary"][west]
                row.append(f"{hold:.1f}")
                if hold < 0:
                    failures.append(f"{mode} {corner} boundary {west}|{east} hold {hold:.1f} ps, {start} to {end}")
                clocks = clocks or (pins, means, start, end)
            if clocks:
                row += [f"{clocks[0]:+.1f}", f"{clocks[1]:+.1f}", f"{clocks[2]} to {clocks[3]}"]
            else:
                row += ["-", "-", "-"]
            rows.append(row)
    text += table("Tile boundaries: worst hold slack over both directions (ps), and the later tile's clock "
                  "against the earlier tile's. Tiles 7 and 8 meet across the centre strip, the other 14 pairs abut.",
                  ["tiles", "corner", "hold func", "hold shift", "clock pin", "register mean", "worst path (func)"],
                  rows)

    # skew
    rows = []
    for (mode, corner), found in results.items():
        count, earliest, latest, spread = found["skew"]
        rows.append([mode, corner, count, f"{earliest:.1f}", f"{latest:.1f}", f"{spread:.1f}",
                     verdict(spread <= SKEW_LIMIT)])
        if spread > SKEW_LIMIT:
            failures.append(f"{mode} {corner} clock skew {spread:.1f} ps over {SKEW_LIMIT:.0f} ps")
    text += table(f"Clock skew of core_clk over the registers of tiles and top, each midway between early and "
                  f"late arrival, SRAMs and clock gates left out (ps), limit {SKEW_LIMIT:.0f}",
                  ["mode", "corner", "registers", "earliest", "latest", "spread", "result"], rows)

    # SRAM leads
    rows = []
    low, high = SRAM_LEAD
    for (mode, corner), found in results.items():
        columns = {}
        for name, (column, lead) in sorted(found["sram"].items()):
            columns.setdefault(column, []).append(lead)
            if corner == "fast" and not low <= lead <= high:
                failures.append(f"{mode} {corner} SRAM {name} lead {lead:.1f} ps outside {low:.0f} to {high:.0f} ps")
        for column, leads in sorted(columns.items()):
            judged = corner == "fast"
            ok = all(low <= lead <= high for lead in leads)
            rows.append([mode, corner, column, " ".join(f"{lead:.1f}" for lead in leads),
                         verdict(ok) if judged else "not judged"])
    text += table(f"SRAM clock lead on the mean of its column's stage registers (ps), held to {low:.0f} to "
                  f"{high:.0f} at FF", ["mode", "corner", "column", f"banks 0 to {args.srams // COLUMNS - 1}", "result"],
                  rows)

    text += "Result: " + ("PASS" if not failures else f"FAIL, {len(failures)} limits missed or checks not run") + "\n"
    text += "".join(f"  {failure}\n" for failure in failures)
    return text, failures


def check(args):
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    results, errors, seconds = {}, {}, {}
    for mode, corner in SESSIONS:
        key = (mode, corner)
        if f"{mode}:{corner}" not in args.sessions:
            errors[key] = "not run"
            continue
        missing = [path for path in (args.top_netlist, args.top_spef, args.tile_netlist, args.tile_spef, args.sdc,
                                     args.sram_lib) if not Path(path).is_file()]
        if missing:
            errors[key] = f"missing {' '.join(missing)}"
            continue
        print(f"flat timing: {mode} at {CORNER_NAMES[corner]}", flush=True)
        start = time.monotonic()
        try:
            results[key], seconds[key] = run_session(args, mode, corner, folder)
        except CheckError as error:
            errors[key] = str(error)
            seconds[key] = time.monotonic() - start
    text, failures = judge(results, errors, seconds, args)
    report = folder / "flat_timing.rpt"
    report.with_suffix(".partial").write_text(text)
    report.with_suffix(".partial").replace(report)
    print(text, end="")
    return 1 if failures else 0


# fault: a tile boundary net with its capacitance scaled

def scale_net(args):
    text = Path(args.spef).read_text()
    instance = re.search(rf"^\*(\d+) {re.escape(args.instance)}$", text, re.M)
    if not instance:
        raise CheckError(f"{args.instance} is not in the name map of {args.spef}")
    connection = f"\n*I *{instance.group(1)}:{args.pin} I "
    if text.count(connection) != 1:
        raise CheckError(f"{text.count(connection)} nets reach {args.instance}/{args.pin} in {args.spef}, not one")
    at = text.index(connection)
    start = text.rindex("\n*D_NET ", 0, at) + 1
    end = text.index("\n*END", at)
    head, caps = text[start:end].split("\n*CAP\n", 1)
    caps, rest = caps.split("\n*RES\n", 1)
    # Coupling capacitances are left alone, since the timer grounds them on
    # both nets and the fault would spread to the neighbours.
    _, name, total = head.split("\n", 1)[0].split()
    total = float(total)
    lines = ["", "*CAP"]
    for line in caps.splitlines():
        fields = line.split()
        if len(fields) == 3:
            total += float(fields[2]) * (args.factor - 1)
            fields[2] = f"{float(fields[2]) * args.factor:g}"
        lines.append(" ".join(fields))
    lines[0] = f"*D_NET {name} {total:g}" + head[head.index("\n"):]
    lines += ["*RES", rest]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text[:start] + "\n".join(lines) + text[end:])
    print(f"{args.instance}/{args.pin}: net {name} at {total * 1000:.1f} fF, its ground capacitance {args.factor:g} times its own")


def main():
    parser = argparse.ArgumentParser(description="flat timing of the top with its tiles")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("check", help="time every mode and corner and judge the limits")
    run.add_argument("--timer", required=True, help="timer command that runs the session script")
    run.add_argument("--out", required=True)
    run.add_argument("--top-netlist", required=True)
    run.add_argument("--top-spef", required=True)
    run.add_argument("--tile-netlist", required=True)
    run.add_argument("--tile-spef", required=True)
    run.add_argument("--sdc", required=True)
    run.add_argument("--sram-lib", required=True)
    run.add_argument("--top", default="sgm_top", help="the top's module")
    run.add_argument("--srams", type=int, default=32, help="SRAMs in the top's register file")
    run.add_argument("--period-ps", type=int, required=True, help="the grade's core period, which the loop budget follows")
    run.add_argument("--sessions", nargs="+", default=[f"{mode}:{corner}" for mode, corner in SESSIONS],
                     help="mode:corner pairs; any left out fail the check as not run")

    fault = commands.add_parser("scale-net", help="copy a SPEF with the net on one instance pin scaled")
    fault.add_argument("--instance", required=True)
    fault.add_argument("--pin", required=True)
    fault.add_argument("--factor", type=float, required=True)
    fault.add_argument("spef")
    fault.add_argument("out")

    args = parser.parse_args()
    try:
        if args.command == "check":
            global SEGMENTS
            SEGMENTS = segments(args.period_ps)
            if args.srams <= 0 or args.srams % COLUMNS:
                raise CheckError(f"--srams {args.srams} is not a whole number of banks in {COLUMNS} columns")
            if os.environ.get("CORE_PERIOD_PS") != str(args.period_ps):
                raise CheckError(f"CORE_PERIOD_PS is {os.environ.get('CORE_PERIOD_PS')}, not the {args.period_ps} ps given")
            return check(args)
        scale_net(args)
        return 0
    except CheckError as error:
        print(f"flat timing: FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
