#!/usr/bin/env python3
"""Hand-off views of a hardened level: their manifest, and each view read back."""

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time
from collections import Counter
from functools import lru_cache
from pathlib import Path

SESSION_TIMEOUT_S = 900
MODES = ("func", "shift")
CORNERS = {"slow": "ss", "fast": "ff", "typical": "tt"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# The model and the session are the same timer on the same extracted wires,
# so they differ only by the model's rounding to 0.01 ps, the SPEF's rounding
# and the model's linear interpolation along its load axis. Either side
# beyond 0.5 ps plus 0.5% of the value is a real difference.
TOLERANCE_PS = 0.5
TOLERANCE_SHARE = 0.005


class CheckError(Exception):
    pass


@lru_cache(maxsize=None)
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# provenance

STAMP_LINE = re.compile(r"^([0-9a-f]{64})  (\S+)$")


def stamp_of(path, level_spef):
    """The stamp that hashed the inputs of a file the flow built."""
    path = Path(path)
    if path.suffix == ".gds":
        return path.parent / "gds.sha"
    if str(path) == level_spef:
        return None
    return path.parent / "inputs.sha"


def trace(stamps, build, tile_spef):
    """Every file that the stamps hashed, following the flow's own stamps back."""
    sources = {}
    stale = []
    seen = set()
    queue = list(stamps)
    while queue:
        stamp = Path(queue.pop())
        if stamp in seen:
            continue
        seen.add(stamp)
        if not stamp.exists():
            raise CheckError(f"stamp {stamp} missing")
        for line in stamp.read_text().splitlines():
            match = STAMP_LINE.match(line)
            if not match:
                continue
            recorded, name = match.groups()
            if name.startswith(build + "/"):
                if not Path(name).exists():
                    stale.append(f"{name} is gone")
                elif sha256(name) != recorded:
                    stale.append(f"{name} was rebuilt after {stamp}")
                upstream = stamp_of(name, tile_spef)
                if upstream is None:
                    # the tile's parasitics are written by a rule without a stamp
                    final = Path(name).parent
                    sources.setdefault("flow/sgm_tile/spef.tcl", sha256("flow/sgm_tile/spef.tcl"))
                    queue.append(str(final / "inputs.sha"))
                elif upstream.exists() and upstream != stamp:
                    queue.append(str(upstream))
            else:
                sources.setdefault(name, recorded)
    return sources, stale


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True)
    if result.returncode:
        raise CheckError(f"git {' '.join(words)}: {result.stderr.decode().strip()}")
    return result.stdout


def provenance(sources):
    """Files among the sources that differ from the commit at HEAD."""
    differ = []
    for name, recorded in sorted(sources.items()):
        if name.startswith("/"):
            if not Path(name).exists() or sha256(name) != recorded:
                differ.append(f"{name} (kit file changed)")
            continue
        tracked = subprocess.run(["git", "cat-file", "-e", f"HEAD:{name}"], capture_output=True).returncode == 0
        if not tracked:
            differ.append(f"{name} (not committed)")
            continue
        committed = hashlib.sha256(git("show", f"HEAD:{name}")).hexdigest()
        current = sha256(name) if Path(name).exists() else None
        if committed != recorded and current == recorded:
            differ.append(f"{name} (built from a change not committed)")
        elif committed != recorded:
            differ.append(f"{name} (built from a version that is neither HEAD nor the working tree)")
        elif current != committed:
            differ.append(f"{name} (changed in the working tree since)")
    return differ


def manifest(args):
    head = git("rev-parse", "HEAD").decode().strip()
    rows = []
    notes = []
    traced = set()
    for entry in args.files:
        name, stamp = entry.rsplit(":", 1)
        sources, stale = trace([stamp], args.build, f"{args.build}/sgm_tile/final/sgm_tile.spef")
        traced |= set(sources)
        differ = provenance(sources) + stale
        rows.append((Path(name).name, sha256(name), "modified" if differ else f"commit {head[:12]}"))
        notes += [f"#   {Path(name).name}: {line}" for line in differ]
    width = max(len(row[0]) for row in rows)
    lines = [f"# hand-off of {args.level}, written by scripts/handoff_check.py (make handoff)",
             f"# HEAD {head}; {len(traced)} sources traced back through the flow's stamps", ""]
    lines += [f"{name:<{width}}  {digest}  {source}" for name, digest, source in rows]
    if notes:
        lines += ["", "# modified: these sources differ from HEAD"] + notes
    Path(args.out).write_text("\n".join(lines) + "\n")
    modified = sum(1 for row in rows if row[2] == "modified")
    print(f"{args.out}: {len(rows)} files, {modified} modified")
    return 0


# readers

def netlist_ports(path, level):
    """Ports of the level's module, bit by bit, with their directions."""
    text = Path(path).read_text()
    start = re.search(rf"^module {re.escape(level)}\s*\(", text, re.M)
    if not start:
        raise CheckError(f"{path}: no module {level}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise CheckError(f"{path}: module {level} has no ports")
    return ports


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0
    root = Group("file", [])
    stack = [root]

    def unquote(word):
        return word[1:-1] if word.startswith('"') else word

    while position < len(tokens):
        word = tokens[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = []
            position += 2
            while tokens[position] not in (";", "}") and not (
                    position + 1 < len(tokens) and tokens[position + 1] == ":" and value):
                value.append(tokens[position])
                position += 1
            if tokens[position] == ";":
                position += 1
            stack[-1].attributes[word] = unquote(" ".join(value))
        elif following == "(":
            close = tokens.index(")", position)
            names = [unquote(token) for token in tokens[position + 2:close] if token != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(word, names)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].complex.setdefault(word, []).append(names)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise CheckError(f"{path}: cannot read the Liberty file at token {position} ({word!r})")
    if len(stack) != 1:
        raise CheckError(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(word) for word in text.replace('"', " ").replace(",", " ").split()]


class Table:
    def __init__(self, library, group):
        template = {item.names[0]: item for item in library.find("lu_table_template")}.get(group.names[0])
        if group.names[0] == "scalar":
            self.axes = []
        elif template is None:
            raise CheckError(f"table template {group.names[0]} not in the library")
        else:
            self.axes = []
            for index in ("1", "2"):
                variable = template.attributes.get(f"variable_{index}")
                if variable is None:
                    continue
                values = group.complex.get(f"index_{index}") or template.complex.get(f"index_{index}")
                self.axes.append((variable, numbers(values[0][0])))
        self.values = [numbers(row) for row in group.complex["values"][0]]

    def at(self, **point):
        """Value at the point, linear between the table's entries."""
        if not self.axes:
            return self.values[0][0]
        rows = self.values if len(self.axes) == 2 else [self.values[0]]
        if len(self.axes) == 1:
            return interpolate(self.axes[0][1], rows[0], point[self.axes[0][0]])
        first, second = self.axes
        column = [interpolate(second[1], row, point[second[0]]) for row in rows]
        return interpolate(first[1], column, point[first[0]])


def interpolate(axis, values, at):
    if len(axis) != len(values):
        raise CheckError("table row and axis differ in length")
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if at <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = (at - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])
    raise CheckError("empty table")


def liberty_arcs(library, level):
    """Directions, {pin: {(kind, related pin, early): {table: Table}}} and capacitances."""
    cells = [cell for cell in library.find("cell") if cell.names == [level]]
    if len(cells) != 1:
        raise CheckError(f"library {library.names}: {len(cells)} cells named {level}")
    pins = {}
    arcs = {}
    groups = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        groups += bus.find("pin")
    capacitance = {}
    for pin in groups:
        name = pin.names[0]
        pins[name] = pin.attributes.get("direction")
        capacitance[name] = float(pin.attributes.get("capacitance", "0"))
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            early = "sdf_cond" in timing.attributes
            related = timing.attributes.get("related_pin")
            tables = {table.kind: Table(library, table) for table in timing.groups}
            if (kind, related, early) in arcs.get(name, {}):
                raise CheckError(f"{name}: two {kind} groups to {related}")
            arcs.setdefault(name, {})[(kind, related, early)] = tables
    return pins, arcs, capacitance


def sdc_ports(path):
    """Clock of each clocked port, output loads, clock ports and derates."""
    clocks = {}
    loads = {}
    sources = {}
    derates = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$", line)
        if match:
            sources[match.group(1)] = match.group(2)
            continue
        match = re.match(r"^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$", line)
        if match:
            direction, clock, port = match.groups()
            if clocks.get(port, (direction, clock)) != (direction, clock):
                raise CheckError(f"{path}: {port} is timed against two clocks")
            clocks[port] = (direction, clock)
            continue
        # a load for one edge or one of min and max stands for that side alone
        match = re.match(r"^set_load -pin_load (?:-(?:rise|fall) )?(?:-(min|max) )?(\S+) \[get_ports \{(\S+)\}\]$",
                         line)
        if match:
            side, value, port = match.groups()
            entry = loads.setdefault(port, {})
            for key in ([side] if side else ["min", "max"]):
                entry[key] = max(entry.get(key, 0.0), float(value))
            continue
        match = re.match(r"^set_timing_derate -(early|late) (\S+)$", line)
        if match:
            derates[match.group(1)] = float(match.group(2))
    if not clocks:
        raise CheckError(f"{path}: no clocked port delays")
    unknown = sorted({clock for _, clock in clocks.values()} - set(sources))
    if unknown:
        raise CheckError(f"{path}: no clock port for {' '.join(unknown)}")
    if set(derates) != {"early", "late"}:
        raise CheckError(f"{path}: no derate on every path type for early and late")
    return clocks, loads, sources, derates


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """Die and pin shapes of a DEF, in um."""
    units = None
    die = None
    pins = {}
    name = None
    shapes = []
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[index]) for index in (2, 3, 6, 7)]
            elif words[0] == "PINS":
                inside = True
            elif inside and words[:2] == ["END", "PINS"]:
                break
            elif inside and words[0] == "-":
                name = words[1]
                shapes = []
            elif inside and "LAYER" in words:
                at = words.index("LAYER")
                layer = words[at + 1]
                x0, y0, x1, y1 = (int(words[at + index]) for index in (3, 4, 7, 8))
                shapes.append((layer, x0, y0, x1, y1))
            elif inside and ("PLACED" in words or "FIXED" in words):
                at = words.index("PLACED" if "PLACED" in words else "FIXED")
                x, y, orientation = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                turn = ORIENTATIONS[orientation]
                rects = []
                for layer, x0, y0, x1, y1 in shapes:
                    corners = [turn(x0, y0), turn(x1, y1)]
                    xs = sorted(corner[0] + x for corner in corners)
                    ys = sorted(corner[1] + y for corner in corners)
                    rects.append((layer, xs[0], ys[0], xs[1], ys[1]))
                pins.setdefault(name, []).extend(rects)
    if units is None or die is None or not pins:
        raise CheckError(f"{path}: no units, die or pins")
    scale = float(units)
    die = tuple(value / scale for value in die)
    pins = {name: sorted((layer, *(round(value / scale, 3) for value in box)) for layer, *box in rects)
            for name, rects in pins.items()}
    return die, pins


def read_gds(path, level):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise CheckError(f"{path}: top cells {tops}, expected [{level}]")
    top = layout.top_cells()[0]
    box = top.dbbox()
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            labels.setdefault(text.string, []).append((f"{info.layer}/{info.datatype}", text.x, text.y))
    return (box.left, box.bottom, box.right, box.top), labels


# timer sessions

def run_session(command, env, log):
    started = time.time()
    with open(log, "w") as out:
        try:
            code = subprocess.run(shlex.split(command), env=env, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=SESSION_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"session timed out after {SESSION_TIMEOUT_S} s, log {log}")
        except OSError as error:
            raise CheckError(f"session did not start: {error}")
    if code:
        raise CheckError(f"session ended with {code}, log {log}")
    return time.time() - started


READ_LINES = {
    "size": re.compile(r"^lef size (\S+) (\S+) class (\S+)$"),
    "liberty": re.compile(r"^liberty (\S+) (\S+)$"),
}


def tcl_words(line):
    """Words of a Tcl list line as the sessions write it."""
    words = []
    for match in re.finditer(r"\{((?:[^{}]|\{[^{}]*\})*)\}|(\S+)", line):
        words.append(match.group(1) if match.group(1) is not None else match.group(2))
    return words


def read_report(path):
    lef = {"pins": {}, "obstructions": {}}
    liberties = {}
    ended = False
    for line in Path(path).read_text().splitlines():
        if line == "end":
            ended = True
            continue
        match = READ_LINES["size"].match(line)
        if match:
            lef["size"] = (float(match.group(1)), float(match.group(2)))
            lef["class"] = match.group(3)
            continue
        match = READ_LINES["liberty"].match(line)
        if match:
            liberties[match.group(2)] = {"file": match.group(1), "pins": {}}
            continue
        words = tcl_words(line)
        if words and words[0] == "lefpin" and len(words) == 5:
            shapes = words[4].split()
            rects = [(shapes[at], *map(float, shapes[at + 1:at + 5])) for at in range(0, len(shapes), 5)]
            lef["pins"][words[1]] = {"direction": words[2], "use": words[3], "rects": rects}
        elif words and words[0] == "lefobs" and len(words) == 2:
            items = words[1].split()
            lef["obstructions"] = dict(zip(items[::2], map(int, items[1::2])))
        elif words and words[0] == "libpin" and len(words) == 4:
            if words[1] not in liberties:
                raise CheckError(f"{path}: pin of an unknown library: {line}")
            liberties[words[1]]["pins"][words[2]] = words[3]
        else:
            raise CheckError(f"{path}: line not understood: {line}")
    if not ended or "size" not in lef:
        raise CheckError(f"{path}: report incomplete")
    return lef, liberties


PORT_LINE = re.compile(r"^(input|output) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$")


def port_report(path):
    values = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("corner ") or lines[-1] != "end":
        raise CheckError(f"{path}: report incomplete")
    for line in lines[1:-1]:
        match = PORT_LINE.match(line)
        if not match:
            raise CheckError(f"{path}: line not understood: {line}")
        direction, port, clock, *figures = match.groups()
        values[port] = (direction, clock, [None if figure == "none" else float(figure) for figure in figures])
    return values


# checks

class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def add(self, text=""):
        self.lines.append(text)

    def check(self, name, ok, detail):
        self.lines.append(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failures.append(name)


def compare_pins(report, name, pins, ports):
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    wrong = sorted(port for port in set(ports) & set(pins) if pins[port] != ports[port])
    detail = f"{len(pins)} pins against {len(ports)} netlist ports"
    for label, names in (("lacks", missing), ("has extra", extra), ("differs in direction on", wrong)):
        if names:
            detail += f"; {label} {len(names)}: {' '.join(names[:8])}{' ...' if len(names) > 8 else ''}"
    report.check(name, not (missing or extra or wrong), detail)


def edge_of(rect, size):
    layer, x0, y0, x1, y1 = rect
    width, height = size
    distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= 0.001 else "inside"


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def pin_table(lef):
    """Signal pins by edge and layer, buses counted by bit."""
    rows = {}
    for name, pin in lef["pins"].items():
        if pin["use"] in SUPPLIES.values():
            continue
        for rect in pin["rects"][:1]:
            key = (edge_of(rect, lef["size"]), rect[0])
            rows.setdefault(key, {}).setdefault(port_group(name), 0)
            rows[key][port_group(name)] += 1
    return rows


def within(model, session):
    return abs(model - session) <= TOLERANCE_PS + TOLERANCE_SHARE * abs(session)


def compare_arcs(report, corner, arcs, timing, loads, sources, derates, capacitance):
    """Model arcs at zero slews against the session's port timing.

    The model's checks carry the block's derates, but its delay arcs carry
    none, since the consumer derates a model's delays with its own. An
    output's own net is its pin capacitance, and the delay tables count it
    in their load. Delays are therefore read at the constraints' load plus
    the pin capacitance, with the constraints' derate applied.
    """
    compared = 0
    misses = []
    worst = (0.0, "")
    absent = []
    unconstrained = set()
    for port, (direction, clock, figures) in sorted(timing.items()):
        pin_arcs = arcs.get(port, {})
        clock = sources[clock]
        if direction == "input":
            checks = [("setup_rising", "rise_constraint", figures[0]), ("setup_rising", "fall_constraint", figures[1]),
                      ("hold_rising", "rise_constraint", figures[2]), ("hold_rising", "fall_constraint", figures[3])]
            for kind, edge, session in checks:
                tables = pin_arcs.get((kind, clock, False), {})
                table = tables.get(edge)
                if session is None and table is None:
                    unconstrained.add(port)
                    continue
                if session is None or table is None:
                    absent.append(f"{port} {kind} {edge.split('_')[0]}: "
                                  f"{'no path in the session' if session is None else 'no arc in the model'}")
                    continue
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                model = table.at(**point)
                compared += 1
                gap = model - session
                if abs(gap) > abs(worst[0]):
                    worst = (gap, f"{port} {kind} {edge.split('_')[0]}")
                if not within(model, session):
                    misses.append(f"{port} {kind} {edge.split('_')[0]}: model {model:.2f} ps, layout {session:.2f} ps")
        else:
            port_loads = loads.get(port, {})
            if set(port_loads) != {"min", "max"}:
                absent.append(f"{port}: no set_load in the constraints for min and max")
                continue
            checks = [(False, "cell_rise", figures[0]), (False, "cell_fall", figures[1]),
                      (True, "cell_rise", figures[2]), (True, "cell_fall", figures[3])]
            for early, edge, session in checks:
                tables = pin_arcs.get(("rising_edge", clock, early), {})
                table = tables.get(edge)
                side = "min" if early else "max"
                if session is None and table is None:
                    unconstrained.add(port)
                    continue
                if session is None or table is None:
                    absent.append(f"{port} clock to output {side} {edge}: "
                                  f"{'no path in the session' if session is None else 'no arc in the model'}")
                    continue
                load = port_loads["min" if early else "max"]
                model = table.at(input_net_transition=0.0, total_output_net_capacitance=load + capacitance[port])
                model *= derates["early" if early else "late"]
                compared += 1
                gap = model - session
                if abs(gap) > abs(worst[0]):
                    worst = (gap, f"{port} clock to output {side} {edge}")
                if not within(model, session):
                    misses.append(f"{port} clock to output {side} {edge}: model {model:.2f} ps, layout {session:.2f} ps")
    detail = (f"{compared} arcs compared, worst difference {worst[0]:+.2f} ps ({worst[1] or 'none'}), "
              f"{len(misses)} beyond tolerance, {len(absent)} on one side only, "
              f"{len(unconstrained)} ports with some edge unconstrained on both sides")
    report.check(f"port arcs at {corner}", compared > 0 and not misses and not absent, detail)
    for line in (misses + absent)[:20]:
        report.add(f"      {line}")
    return compared


def check(args, report):
    level = args.level
    folder = Path(args.dir)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report.add(f"Hand-off check of {level}")
    report.add(f"views {folder}")
    report.add("")

    files = {
        "gds": folder / f"{level}.gds", "lef": folder / f"{level}.lef", "netlist": folder / f"{level}.v",
        "spef": folder / f"{level}.spef", "manifest": folder / "MANIFEST.txt",
        **{corner: folder / f"{level}_{tag}.lib" for corner, tag in CORNERS.items()},
        **{mode: folder / f"{level}_{mode}.sdc" for mode in MODES},
    }
    absent = [str(path) for path in files.values() if not path.exists() or path.stat().st_size == 0]
    report.check("files", not absent, f"{len(files) - len(absent)} of {len(files)} present"
                 + (f"; missing or empty: {' '.join(absent)}" if absent else ""))
    if absent:
        raise CheckError(f"hand-off files missing: {' '.join(absent)}")

    # manifest against the files
    listed = {}
    for line in files["manifest"].read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) < 3 or not re.fullmatch(r"[0-9a-f]{64}", words[1]):
            raise CheckError(f"{files['manifest']}: line not understood: {line}")
        listed[words[0]] = (words[1], " ".join(words[2:]))
    unlisted = [path.name for key, path in files.items() if key != "manifest" and path.name not in listed]
    changed = [path.name for key, path in files.items()
               if key != "manifest" and path.name in listed and sha256(str(path)) != listed[path.name][0]]
    origins = sorted({origin for _, origin in listed.values()})
    report.check("manifest", not unlisted and not changed,
                 f"{len(listed)} files listed, from {', '.join(origins)}"
                 + (f"; not listed: {' '.join(unlisted)}" if unlisted else "")
                 + (f"; sha256 differs: {' '.join(changed)}" if changed else ""))

    ports = netlist_ports(files["netlist"], level)
    inputs = sum(1 for direction in ports.values() if direction == "input")
    report.add(f"netlist {files['netlist'].name}: {len(ports)} ports, {inputs} inputs, {len(ports) - inputs} outputs")
    die, def_pins = read_def(args.def_file) if args.def_file else (None, None)
    if die:
        report.add(f"final layout {args.def_file}: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
                   f"{len(def_pins)} pins")

    # LEF and Liberty read by the timer
    env = dict(os.environ, HANDOFF_LEF=str(files["lef"]),
               HANDOFF_LIBS=" ".join(str(files[corner]) for corner in CORNERS),
               READ_REPORT=str((work / "read.txt").resolve()))
    (work / "read.txt").unlink(missing_ok=True)
    seconds = run_session(args.read_session, env, work / "read.log")
    lef, liberties = read_report(work / "read.txt")
    report.add(f"timer read the LEF and {len(liberties)} Liberty files in {seconds:.0f} s")
    width, height = lef["size"]
    outline_ok = lef["class"] == "BLOCK"
    detail = f"{width:.3f} x {height:.3f} um, class {lef['class']}"
    if die:
        outline_ok = outline_ok and abs(width - (die[2] - die[0])) < 0.001 and abs(height - (die[3] - die[1])) < 0.001
        detail += ", as the final layout's die" if outline_ok else ", not the final layout's die"
    report.check("LEF outline", outline_ok, detail)
    signals = {name: pin["direction"].lower() for name, pin in lef["pins"].items()
               if pin["use"] not in SUPPLIES.values()}
    compare_pins(report, "LEF pins", signals, ports)
    supplies = {name: pin["use"] for name, pin in lef["pins"].items() if pin["use"] in SUPPLIES.values()}
    supply_layers = sorted({rect[0] for name in supplies for rect in lef["pins"][name]["rects"]})
    report.check("LEF supply pins", supplies == SUPPLIES,
                 f"{' '.join(f'{name} {use}' for name, use in sorted(supplies.items())) or 'none'} on "
                 f"{' '.join(supply_layers) or 'no layer'}")
    outside = [name for name, pin in lef["pins"].items() if name in signals
               and (not pin["rects"] or edge_of(pin["rects"][0], lef["size"]) == "inside")]
    report.check("LEF pins on the edge", not outside,
                 f"{len(outside)} signal pins off the outline or without a shape"
                 + (f": {' '.join(outside[:8])}" if outside else ""))
    if def_pins is not None:
        lef_shapes = {name: sorted((layer, *(round(value, 3) for value in box)) for layer, *box in pin["rects"])
                      for name, pin in lef["pins"].items()}
        differ = sorted(name for name in set(lef_shapes) | set(def_pins)
                        if lef_shapes.get(name) != def_pins.get(name))
        report.check("LEF pin shapes as the final DEF's", not differ,
                     f"{len(lef_shapes)} LEF pins, {len(def_pins)} DEF pins, {len(differ)} differ"
                     + (f": {' '.join(differ[:8])}" if differ else ""))
    report.add(f"      obstructions by layer: {' '.join(f'{layer} {count}' for layer, count in lef['obstructions'].items())}")

    expected_libraries = {f"{level}_{tag}" for tag in CORNERS.values()}
    report.check("Liberty libraries", set(liberties) == expected_libraries,
                 f"read {' '.join(sorted(liberties))}")
    for name, library in sorted(liberties.items()):
        compare_pins(report, f"Liberty pins {name}", library["pins"], ports)

    # constraints read back and written again, which must give the same file
    for mode in MODES:
        again = work / f"again_{mode}.sdc"
        again.unlink(missing_ok=True)
        env = dict(os.environ, SDC_FILE=str(files[mode]), HANDOFF_SDC=str(again.resolve()), SIGNOFF_MODE=mode)
        seconds = run_session(args.sdc_session, env, work / f"again_{mode}.log")
        if not again.exists():
            raise CheckError(f"constraints of {mode} not written again")
        written, rewritten = (
            [line for line in path.read_text().splitlines() if not line.startswith("#")]
            for path in (files[mode], again))
        differ = sum(((Counter(written) - Counter(rewritten)) + (Counter(rewritten) - Counter(written))).values())
        report.check(f"constraints {files[mode].name}", differ == 0 and len(written) > 0,
                     f"{len(written)} lines read by the timer and written again, {differ} differ")

    # GDS
    box, labels = read_gds(files["gds"], level)
    box_ok = abs(box[0]) < 0.001 and abs(box[1]) < 0.001 and abs(box[2] - width) < 0.001 and abs(box[3] - height) < 0.001
    report.check("GDS top cell", box_ok, f"{level}, extent {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um "
                 f"from ({box[0]:.3f}, {box[1]:.3f})")
    gds_signals = {name: ports[name] for name in labels if name in ports}
    stray = sorted(set(labels) - set(ports) - set(SUPPLIES))
    compare_pins(report, "GDS pin labels", {**gds_signals, **{name: "label" for name in stray}}, ports)
    report.check("GDS supply labels", set(SUPPLIES) <= set(labels),
                 " ".join(f"{name} {len(labels.get(name, []))}" for name in SUPPLIES))
    misplaced = []
    for name, places in labels.items():
        rects = lef["pins"].get(name, {}).get("rects", [])
        for layer, x, y in places:
            if not any(x0 - 0.001 <= x <= x1 + 0.001 and y0 - 0.001 <= y <= y1 + 0.001 for _, x0, y0, x1, y1 in rects):
                misplaced.append(f"{name} at ({x:.3f}, {y:.3f})")
    report.check("GDS labels on LEF pins", not misplaced and labels,
                 f"{sum(len(places) for places in labels.values())} labels, {len(misplaced)} outside their LEF pin"
                 + (f": {' '.join(misplaced[:6])}" if misplaced else ""))

    # pins by edge and layer
    report.add("")
    report.add("Signal pins by edge and layer (LEF)")
    report.add("")
    report.add(f"{'edge':<7} {'layer':<6} {'bits':>5}  ports")
    for (edge, layer), groups in sorted(pin_table(lef).items()):
        report.add(f"{edge:<7} {layer:<6} {sum(groups.values()):>5}  "
                   + ", ".join(f"{group}" + (f" ({count})" if count > 1 else "") for group, count in sorted(groups.items())))
    report.add("")

    # model arcs against the routed layout
    clocks, loads, sources, derates = sdc_ports(files["func"])
    clock_file = work / "port_clocks.txt"
    clock_file.write_text("".join(f"{direction} {port} {clock}\n" for port, (direction, clock) in sorted(clocks.items())))
    unclocked = sorted(port for port, direction in ports.items() if port not in clocks)
    report.add(f"ports without a clocked delay in {files['func'].name}, not compared: {' '.join(unclocked)}")
    report.add(f"clock to output of the model at the constraints' load plus the pin's own capacitance, "
               f"times the constraints' derate: late {derates['late']}, early {derates['early']}")
    report.add(f"tolerance {TOLERANCE_PS} ps plus {100 * TOLERANCE_SHARE:.1f}% of the layout's figure")
    for corner in args.port_corners:
        library = parse_liberty(files[corner])
        pins, arcs, capacitance = liberty_arcs(library, level)
        output = work / f"ports_{CORNERS[corner]}.txt"
        output.unlink(missing_ok=True)
        env = dict(os.environ, VIEW_CORNER=corner, PORT_REPORT=str(output.resolve()), PORT_SPEF=str(files["spef"]),
                   PORT_CLOCKS=str(clock_file.resolve()), PORT_SDC=str(files["func"]))
        seconds = run_session(args.port_session, env, work / f"ports_{CORNERS[corner]}.log")
        timing = port_report(output)
        if set(timing) != set(clocks):
            raise CheckError(f"{output}: {len(timing)} ports timed, {len(clocks)} asked for")
        report.add(f"session at {corner}: final layout, {files['spef'].name} and {files['func'].name}, {seconds:.0f} s")
        compare_arcs(report, CORNERS[corner].upper(), arcs, timing, loads, sources, derates, capacitance)
        for clock, port in sorted(sources.items()):
            tree = arcs.get(port, {})
            figures = []
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                tables = tree.get((kind, None, False), {})
                if "cell_rise" in tables:
                    figures.append(f"{kind.split('_')[0]} {tables['cell_rise'].at(input_net_transition=0.0):.1f} ps")
            if figures:
                report.add(f"      insertion delay of {clock} ({port}) in the model, rising, ideal slew: {', '.join(figures)}")

    # views the top was timed with
    for flow_view in args.same_as:
        ours, theirs = flow_view.split("=")
        same = sha256(str(ours)) == sha256(str(theirs))
        report.check(f"same as {theirs}", same, f"{Path(ours).name} {'equals' if same else 'differs from'} the view that the top's flow read")

    report.add("")
    verdict = "FAIL" if report.failures else "PASS"
    report.add(f"handoff check {level}: {verdict}" + (f" ({', '.join(report.failures)})" if report.failures else ""))
    Path(args.out).write_text("\n".join(report.lines) + "\n")
    print("\n".join(report.lines))
    return 1 if report.failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("manifest")
    write.add_argument("--level", required=True)
    write.add_argument("--out", required=True)
    write.add_argument("--build", default="build")
    write.add_argument("files", nargs="+", help="FILE:STAMP, the stamp that hashed the file's inputs")
    read = commands.add_parser("check")
    read.add_argument("--level", required=True)
    read.add_argument("--dir", required=True, help="hand-off folder of the level")
    read.add_argument("--work", required=True)
    read.add_argument("--def", dest="def_file", help="final DEF, for the die and the pins")
    read.add_argument("--read-session", required=True, help="timer command that reads the LEF and Liberty files")
    read.add_argument("--port-session", required=True, help="timer command that times the ports on the layout")
    read.add_argument("--sdc-session", required=True, help="timer command that reads and writes the constraints")
    read.add_argument("--port-corners", nargs="+", default=["slow", "fast"])
    read.add_argument("--same-as", action="append", default=[], help="HANDOFF_FILE=FLOW_FILE, to be equal")
    read.add_argument("--out", required=True)
    args = parser.parse_args()
    report = Report()
    try:
        return manifest(args) if args.command == "manifest" else check(args, report)
    except CheckError as error:
        print(f"handoff {args.command} {args.level}: FAIL ({error})", file=sys.stderr)
        if args.command == "check":
            report.add("")
            report.add(f"handoff check {args.level}: FAIL ({error})")
            Path(args.out).parent.mkdir(parents=True, exist_ok=True)
            Path(args.out).write_text("\n".join(report.lines) + "\n")
        return 1


if __name__ == "__main__":
    sys.exit(main())
