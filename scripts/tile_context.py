#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}
SESSION_TIMEOUT_S = 900
TILES = 16

# The tile assumes its neighbours' clocks up to 60 ps ahead of its own
# (the links' minimum input delay in its constraints). The clock pins are
# compared early with early and late with late, since the derates' spread
# between the two lies on the common tree that the tile's own hold check
# leaves to the top.
LINK_CLOCK_LEAD_PS = 60.0

NUMBER = r"(-?\d+\.\d+)"
NAME = r"(\S+)"
TILE_LINES = {
    "header": re.compile(r"^role tile corner (slow|fast)$"),
    "clock": re.compile(rf"^clock {NAME} {NUMBER} {NUMBER} {NUMBER} {NUMBER}$"),
    "input": re.compile(rf"^input {NAME} {NUMBER} {NUMBER} {NUMBER} {NUMBER}$"),
    "output": re.compile(rf"^output {NAME} {NUMBER} {NUMBER}$"),
    "end": re.compile(r"^end$"),
}
TOP_LINES = {
    "header": re.compile(r"^role top corner (slow|fast)$"),
    "tiles": re.compile(r"^tiles (\d+)$"),
    "open": re.compile(rf"^open {NAME} {NAME}$"),
    "constant": re.compile(rf"^constant {NAME} {NAME} {NAME}$"),
    "clock": re.compile(rf"^clock {NAME} {NAME} {NUMBER} {NUMBER} {NUMBER} {NUMBER} {NAME} {NAME}$"),
    "arrival": re.compile(rf"^arrival {NAME} {NUMBER} {NUMBER}$"),
    "input": re.compile(rf"^input {NAME} {NAME} {NUMBER} {NUMBER} {NUMBER} {NUMBER} {NAME} {NAME}$"),
    "output": re.compile(rf"^output {NAME} {NAME} {NUMBER} (\d+)$"),
    "link": re.compile(rf"^link {NAME} {NAME} {NAME} {NAME}$"),
    "end": re.compile(r"^end$"),
}


class CheckError(Exception):
    pass


def port_class(name):
    return re.sub(r"\[\d+\]$", "", name)


# sessions

def run_session(args, role, corner):
    report = args.out / f"{role}_{corner}.txt"
    log = args.out / f"{role}_{corner}.log"
    report.unlink(missing_ok=True)
    env = dict(os.environ, SIGNOFF_MODE="func", CONTEXT_ROLE=role, CONTEXT_CORNER=corner,
               CONTEXT_REPORT=str(report.resolve()),
               CONTEXT_TILE_NETLIST=args.tile_netlist, CONTEXT_TILE_SPEF=args.tile_spef,
               CONTEXT_TILE_SDC=args.tile_sdc,
               CONTEXT_TILE_LIB=args.tile_lib.replace("CORNER", CORNERS[corner].lower()),
               CONTEXT_SRAM_LIB=args.sram_lib, CONTEXT_TOP_NETLIST=args.top_netlist,
               CONTEXT_TOP_SPEF=args.top_spef, CONTEXT_TOP_SDC=args.top_sdc, CONTEXT_TOP=args.top)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(shlex.split(args.timer), env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{role} {corner}: timed out after {SESSION_TIMEOUT_S} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{role} {corner}: the timer exited with {result.returncode}, see {log}")
    if not report.exists():
        raise CheckError(f"{role} {corner}: no report written, see {log}")
    return report


def parse(path, patterns):
    rows = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        for kind, pattern in patterns.items():
            match = pattern.match(text)
            if match:
                rows.append((kind, match.groups()))
                break
        else:
            raise CheckError(f"{path}:{number}: line not understood: {text}")
    kinds = [kind for kind, _ in rows]
    if not kinds or kinds[0] != "header" or kinds[-1] != "end" or kinds.count("end") != 1:
        raise CheckError(f"{path}: header or end line missing")
    return rows


# the tile's own context, from its constraints and driving cells

def read_tile(path, corner):
    rows = parse(path, TILE_LINES)
    if rows[0][1][0] != corner:
        raise CheckError(f"{path}: written for another corner")
    model = {"clock": None, "input": {}, "output": {}}
    for kind, values in rows:
        if kind == "clock":
            model["clock"] = [float(v) for v in values[1:]]
        elif kind == "input":
            model["input"][values[0]] = [float(v) for v in values[1:]]
        elif kind == "output":
            model["output"][values[0]] = (float(values[1]), float(values[2]))
    if model["clock"] is None or not model["input"] or not model["output"]:
        raise CheckError(f"{path}: clock, inputs or outputs missing")
    return model


def read_top(path, corner):
    rows = parse(path, TOP_LINES)
    if rows[0][1][0] != corner:
        raise CheckError(f"{path}: written for another corner")
    top = {"tiles": 0, "open": [], "constant": [], "clock": {}, "arrival": {}, "input": [], "output": [], "link": []}
    for kind, values in rows:
        if kind == "tiles":
            top["tiles"] = int(values[0])
        elif kind in ("open", "constant", "link"):
            top[kind].append(values)
        elif kind == "clock":
            top["clock"][values[0]] = [float(v) for v in values[2:6]]
        elif kind == "arrival":
            top["arrival"][values[0]] = (float(values[1]), float(values[2]))
        elif kind == "input":
            top["input"].append((values[0], values[1], [float(v) for v in values[2:6]], values[6], values[7]))
        elif kind == "output":
            top["output"].append((values[0], values[1], float(values[2]), int(values[3])))
    if top["tiles"] != TILES:
        raise CheckError(f"{path}: {top['tiles']} tiles found, not {TILES}")
    if len(top["clock"]) != TILES or set(top["arrival"]) != set(top["clock"]):
        raise CheckError(f"{path}: a tile's clock pin or its arrival is missing")
    return top


# judgement

def judge(corner, model, top, lines):
    name = CORNERS[corner]
    misses = 0
    classes = {}

    def note(group, side, margin, text):
        entry = classes.setdefault(group, {})
        if side not in entry or margin < entry[side][0]:
            entry[side] = (margin, text)

    seen = set()
    for instance, pin, real, driver, master in top["input"]:
        if pin not in model["input"]:
            raise CheckError(f"{name}: {instance}/{pin} is no input of the tile's own timing")
        seen.add((instance, pin))
        own = model["input"][pin]
        for index, edge in enumerate(("rise", "fall")):
            slow = own[index] - real[index]
            fast = real[2 + index] - own[2 + index]
            group = port_class(pin)
            note(group, "slew max", slow,
                 f"{instance}/{pin} {edge} {real[index]:.1f} ps, tile {own[index]:.1f} ps (driver {master})")
            note(group, "slew min", fast,
                 f"{instance}/{pin} {edge} {real[2 + index]:.1f} ps, tile {own[2 + index]:.1f} ps (driver {master})")
            if slow < 0:
                misses += 1
                lines.append(f"MISS {name} {instance}/{pin} {edge} transition {real[index]:.2f} ps above the tile's "
                             f"{own[index]:.2f} ps (setup)")
            if fast < 0:
                misses += 1
                lines.append(f"MISS {name} {instance}/{pin} {edge} transition {real[2 + index]:.2f} ps below the "
                             f"tile's {own[2 + index]:.2f} ps (hold)")

    for instance, pin, load, pins in top["output"]:
        if pin not in model["output"]:
            raise CheckError(f"{name}: {instance}/{pin} is no output of the tile's own timing")
        seen.add((instance, pin))
        low, high = model["output"][pin]
        note(port_class(pin), "load max", high - load, f"{instance}/{pin} {load:.2f} fF, tile {high:.2f} fF")
        note(port_class(pin), "load min", load - low, f"{instance}/{pin} {load:.2f} fF, tile {low:.2f} fF")
        if load > high:
            misses += 1
            lines.append(f"MISS {name} {instance}/{pin} load {load:.2f} fF above the tile's {high:.2f} fF")
        if load < low:
            misses += 1
            lines.append(f"MISS {name} {instance}/{pin} load {load:.2f} fF below the tile's {low:.2f} fF")

    for instance, real in top["clock"].items():
        seen.add((instance, "clk"))
        own = model["clock"]
        for index, edge in enumerate(("rise", "fall")):
            slow = own[index] - real[index]
            note("clk", "slew max", slow, f"{instance}/clk {edge} {real[index]:.1f} ps, tile {own[index]:.1f} ps")
            if slow < 0:
                misses += 1
                lines.append(f"MISS {name} {instance}/clk {edge} transition {real[index]:.2f} ps above the tile's "
                             f"{own[index]:.2f} ps")

    # every tile pin is judged, or named as open or constant
    for instance, pin, *_ in top["open"] + top["constant"]:
        seen.add((instance, pin))
    pins = set(model["input"]) | set(model["output"]) | {"clk"}
    for instance in top["clock"]:
        for pin in pins:
            if (instance, pin) not in seen:
                raise CheckError(f"{name}: {instance}/{pin} was neither judged nor named open or constant")

    # clocks of linked tiles
    worst_lead = None
    for source, source_pin, target, target_pin in top["link"]:
        early = top["arrival"][target][0] - top["arrival"][source][0]
        late = top["arrival"][target][1] - top["arrival"][source][1]
        lead = max(early, late)
        if worst_lead is None or lead > worst_lead[0]:
            worst_lead = (lead, f"{source}/{source_pin} to {target}/{target_pin}")
        if lead > LINK_CLOCK_LEAD_PS:
            misses += 1
            lines.append(f"MISS {name} clock of {target} {lead:.2f} ps behind {source}'s, over "
                         f"{LINK_CLOCK_LEAD_PS:.0f} ps ({source_pin} to {target_pin})")
    if worst_lead is None:
        raise CheckError(f"{name}: no tile to tile links found")

    arrivals = [late for _, late in top["arrival"].values()]
    lines.append(f"{name}: {len(top['input'])} inputs, {len(top['output'])} outputs, {len(top['clock'])} clock pins "
                 f"judged; {len(top['constant'])} constant and {len(top['open'])} open pins; "
                 f"{len(top['link'])} link pins")
    lines.append(f"{name}: clock pin arrival {min(arrivals):.1f} to {max(arrivals):.1f} ps, linked tiles' clocks "
                 f"at most {worst_lead[0]:.1f} ps apart (tile allows {LINK_CLOCK_LEAD_PS:.0f}), {worst_lead[1]}")
    lines.append(f"{name}: worst margin per port class (negative is a miss)")
    for group in sorted(classes):
        for side in ("slew max", "slew min", "load max", "load min"):
            if side in classes[group]:
                margin, text = classes[group][side]
                lines.append(f"  {group:<12} {side:<9} {margin:+8.2f}  {text}")
    return misses


def check(args):
    args.out.mkdir(parents=True, exist_ok=True)
    jobs = [(role, corner) for role in ("tile", "top") for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        futures = {job: pool.submit(run_session, args, *job) for job in jobs}
        reports = {job: future.result() for job, future in futures.items()}
    lines = []
    misses = 0
    for corner in CORNERS:
        model = read_tile(reports[("tile", corner)], corner)
        top = read_top(reports[("top", corner)], corner)
        misses += judge(corner, model, top, lines)
    verdict = "PASS" if misses == 0 else f"FAIL ({misses} misses)"
    lines.append(f"tile context: {verdict}")
    text = "\n".join(lines) + "\n"
    (args.out / "tile_context.rpt").write_text(text)
    sys.stdout.write(text)
    return misses == 0


def main():
    parser = argparse.ArgumentParser(description="Every tile port's context in the routed top against the tile's "
                                                 "own constraints, at SS and FF")
    parser.add_argument("--timer", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--tile-sdc", required=True)
    parser.add_argument("--tile-lib", required=True, help="tile timing view, CORNER standing for ss or ff")
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--top", default="sgm_top", help="the top's module")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    for name in ("tile_netlist", "tile_spef", "tile_sdc", "sram_lib", "top_netlist", "top_spef", "top_sdc"):
        if not Path(getattr(args, name)).is_file():
            print(f"tile context: FAIL, {getattr(args, name)} not found")
            return 1
    try:
        return 0 if check(args) else 1
    except CheckError as error:
        print(f"tile context: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
