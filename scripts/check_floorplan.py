#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Failures:
    def __init__(self):
        self.lines = []
        self.checked = 0

    def check(self, ok, text):
        self.checked += 1
        if not ok:
            self.lines.append(text)


def read_config(path, names, optional=False, level=None):
    lines = ["source {" + str(path) + "}"]
    for name in names:
        lines.append("if {[info exists NAME]} {puts \"NAME [string map [list \\n { }] $NAME]\"} else {puts NAME}".replace("NAME", name))
    # a level laid out by another level's scripts reads its own settings after those
    env = dict(os.environ, LEVEL=level) if level else None
    result = subprocess.run(["tclsh"], input="\n".join(lines) + "\n", capture_output=True, text=True, check=True,
                            env=env)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        values[name] = value.strip()
    missing = [name for name in names if not values.get(name)]
    if missing and not optional:
        raise SystemExit(f"check_floorplan: {path} lacks {', '.join(missing)}")
    return values


def tcl_dict(text):
    script = "foreach {k v} {" + text + "} {puts \"$k\\t[lindex $v 0]\\t[join [lindex $v 1] { }]\"}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    edges = {}
    for line in result.stdout.splitlines():
        edge, layer, ports = line.split("\t")
        edges[edge] = (layer, ports.split())
    return edges


def lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes, classes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x), int(step_x) / units))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            location = None
            if place:
                location = (place.group(1), int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
            components[match.group(1)] = (match.group(2), location)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
            if not match or "+ SPECIAL" in entry:
                continue
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if not layer or not place:
                pins[match.group(1)] = None
                continue
            pins[match.group(1)] = (layer.group(1), int(place.group(2)) / units, int(place.group(3)) / units)
    return die, rows, components, pins


def pin_edge(die, x, y, tolerance=0.5):
    x0, y0, x1, y1 = die
    if abs(x - x0) <= tolerance:
        return "west"
    if abs(x - x1) <= tolerance:
        return "east"
    if abs(y - y0) <= tolerance:
        return "south"
    if abs(y - y1) <= tolerance:
        return "north"
    return "inside"


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def check_pins(fail, die, pins, edges):
    expected = {}
    for edge, (layer, ports) in edges.items():
        for port in ports:
            expected[port] = (edge, layer)
    for name, pin in sorted(pins.items()):
        base = port_base(name)
        if base not in expected:
            fail.check(False, f"pin {name}: no edge is planned for it")
            continue
        if pin is None:
            fail.check(False, f"pin {name}: not placed")
            continue
        edge, layer = expected[base]
        placed_edge = pin_edge(die, pin[1], pin[2])
        fail.check(placed_edge == edge, f"pin {name}: on the {placed_edge} edge, planned {edge}")
        fail.check(pin[0] == layer, f"pin {name}: on {pin[0]}, planned {layer}")
    planned_ports = {port for _, ports in edges.values() for port in ports}
    placed_ports = {port_base(name) for name in pins}
    for port in sorted(planned_ports - placed_ports):
        fail.check(False, f"port {port}: planned on an edge but has no pin")


def check_tile(args, fail):
    config = read_config(args.config, ["core_utilization", "signal_layers", "pin_edges"])
    sizes, classes = lef_sizes(args.lef)
    die, rows, components, pins = read_def(args.def_file)
    width = die[2] - die[0]
    height = die[3] - die[1]

    # square outline
    fail.check(abs(width - height) <= 0.01 * width, f"outline {width:.3f} x {height:.3f} um is not square within 1%")

    # starting utilization from the synthesized netlist; a grade that keeps
    # another grade's outline sets the die instead
    fixed = read_config(args.config, ["tile_die"], optional=True).get("tile_die")
    if fixed:
        planned = [float(value) for value in fixed.split()]
        fail.check(len(planned) == 2 and abs(width - planned[0]) < 0.0005 and abs(height - planned[1]) < 0.0005,
                   f"outline {width:.3f} x {height:.3f} um, set as {fixed}")
    else:
        fail.check(abs(float(config["core_utilization"]) - 0.62) < 1e-6, f"core_utilization is {config['core_utilization']}, planned 0.62")
    core_x0 = min(row[0] for row in rows)
    core_x1 = max(row[0] + row[2] * row[3] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_y1 = max(row[1] for row in rows) + 0.27
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    synth_area = 0.0
    unknown = set()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\(", Path(args.netlist).read_text(), re.M):
        cell = match.group(1)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if cell in sizes:
            synth_area += sizes[cell][0] * sizes[cell][1]
        else:
            unknown.add(cell)
    fail.check(not unknown, f"netlist cells without a LEF size: {', '.join(sorted(unknown)[:5])}")
    utilization = synth_area / core_area
    fail.check(0.60 <= utilization <= 0.64, f"starting utilization {utilization:.3f} (synthesized {synth_area:.1f} um2 over core {core_area:.1f} um2), planned 0.62")

    # pins by edge, with matching offsets on the west and east edges
    edges = tcl_dict(config["pin_edges"])
    check_pins(fail, die, pins, edges)
    pairs = [("right_out", "right_in"), ("east_out", "west_in"), ("east_in", "west_out")]
    for east, west in pairs:
        for name, pin in pins.items():
            if port_base(name) != east or pin is None:
                continue
            other = pins.get(west + name[len(east):])
            fail.check(other is not None and abs(other[2] - pin[2]) < 0.001,
                       f"pin {name} at y {pin[2]:.3f} does not face {west}{name[len(east):]}")

    # routing layers
    top = config["signal_layers"].split("-")[-1]
    fail.check(LAYER_ORDER.index(top) <= LAYER_ORDER.index(args.top_layer), f"signal layers reach {top}, above {args.top_layer}")

    # scan flip-flops
    plain = [name for name, (master, _) in components.items() if re.match(r"DFF", master)]
    scan = [name for name, (master, _) in components.items() if re.match(r"SDF", master)]
    fail.check(not plain, f"{len(plain)} flip-flops are not scan flip-flops, e.g. {plain[:3]}")
    fail.check(scan, "no scan flip-flop found")
    return {"die_um": f"{width:.3f} x {height:.3f}", "utilization": f"{utilization:.3f}", "scan_flops": len(scan), "pins": len(pins)}


def main():
    parser = argparse.ArgumentParser(description="hold a placed level to its floorplan and scan targets")
    parser.add_argument("--level", required=True, choices=["sgm_tile", "sgm_top", "sgm_top_2k"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", required=True, help="the level's limits, for the top routing layer")
    args = parser.parse_args()
    with open(args.limits, "rb") as handle:
        args.top_layer = tomllib.load(handle)["routing"]["top_layer"]

    fail = Failures()
    if args.level == "sgm_tile":
        figures = check_tile(args, fail)
    else:
        figures = check_top(args, fail)
    for line in fail.lines[:40]:
        print(f"FAIL {line}")
    if len(fail.lines) > 40:
        print(f"FAIL ... and {len(fail.lines) - 40} more")
    summary = ", ".join(f"{key} {value}" for key, value in figures.items())
    if fail.lines:
        print(f"floorplan {args.level}: FAIL, {len(fail.lines)} of {fail.checked} checks failed ({summary})")
        sys.exit(1)
    print(f"floorplan {args.level}: PASS, {fail.checked} checks ({summary})")


def check_top(args, fail):
    config = read_config(args.config, ["aspect_ratio", "tile_pattern", "sram_master", "pin_channel", "macro_halo", "signal_layers", "site"],
                         level=args.level)
    extra = read_config(args.config, ["sram_rows", "outer_band"], optional=True, level=args.level)
    sram_rows = int(extra.get("sram_rows") or 1)
    if sram_rows not in (1, 2) or (sram_rows == 2 and not extra.get("outer_band")):
        raise SystemExit(f"check_floorplan: {args.config}: sram_rows {sram_rows} with outer_band {extra.get('outer_band')!r}, not 1, or 2 with a band")
    outer_bands = 2 * float(extra["outer_band"]) if sram_rows == 2 else 0.0
    sizes, classes = lef_sizes(args.lef)
    die, rows, components, pins = read_def(args.def_file)
    width = die[2] - die[0]
    height = die[3] - die[1]

    # outline, long west to east; an outer SRAM row on each side adds its band to the height
    inner = height - outer_bands
    if outer_bands:
        fail.check(abs(width / inner - float(config["aspect_ratio"])) <= 0.02, f"outline {width:.3f} x {height:.3f} um is {width / inner:.3f} to 1 without the outer bands ({outer_bands:.3f} um), planned {config['aspect_ratio']}")
    else:
        fail.check(abs(width / height - float(config["aspect_ratio"])) <= 0.02, f"outline {width:.3f} x {height:.3f} um is {width / height:.3f} to 1, planned 1.8")

    # macros fixed inside the die, on the site and row grid
    site_width = sizes.get(config["site"], (0.054, 0.27))[0]
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    macros = {name: entry for name, entry in components.items() if classes.get(entry[0], "").startswith("BLOCK")}
    for name, (master, location) in macros.items():
        if location is None:
            fail.check(False, f"macro {name}: not placed")
            continue
        status, x, y, orient = location
        mw, mh = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            mw, mh = mh, mw
        fail.check(status == "FIXED", f"macro {name}: {status}, not FIXED")
        fail.check(die[0] <= x and x + mw <= die[2] and die[1] <= y and y + mh <= die[3], f"macro {name}: outside the die")
        fail.check(abs(round((x - core_x0) / site_width) * site_width - (x - core_x0)) < 0.0015, f"macro {name}: x {x:.3f} off the site grid")
        fail.check(abs(round((y - core_y0) / 0.27) * 0.27 - (y - core_y0)) < 0.0015, f"macro {name}: y {y:.3f} off the row grid")

    # tiles: 2 by 8 serpentine, north row R0 west to east, south row R180 east to west
    tiles = {}
    for name, (master, location) in macros.items():
        match = re.search(config["tile_pattern"], name)
        if match and location:
            tiles[int(match.group(1))] = location
    fail.check(sorted(tiles) == list(range(16)), f"tiles found: {sorted(tiles)}, planned 0 to 15")
    if sorted(tiles) == list(range(16)):
        tile_width = sizes["sgm_tile"][0]
        north_y = tiles[0][2]
        south_y = tiles[15][2]
        fail.check(north_y > south_y, "tile 0 is not in the north row")
        for index in range(8):
            fail.check(tiles[index][3] == "N" and abs(tiles[index][2] - north_y) < 0.001, f"tile {index}: {tiles[index][3]} at y {tiles[index][2]:.3f}, planned R0 in the north row")
            fail.check(tiles[15 - index][3] == "S" and abs(tiles[15 - index][2] - south_y) < 0.001, f"tile {15 - index}: {tiles[15 - index][3]} at y {tiles[15 - index][2]:.3f}, planned R180 in the south row")
        for index in range(7):
            for west, east in ((index, index + 1), (15 - index, 14 - index)):
                channel = tiles[east][1] - tiles[west][1] - tile_width
                fail.check(0 <= channel <= 10.0, f"channel between tiles {west} and {east} is {channel:.3f} um, at most 10")
        fail.check(abs(tiles[7][1] - tiles[8][1]) < 0.5, "tile 8 does not sit under tile 7")

    # SRAM rows with pin edges facing across pin channels
    srams = [(name, location) for name, (master, location) in macros.items() if master == config["sram_master"] and location]
    fail.check(len(srams) == 32 * sram_rows, f"{len(srams)} SRAMs placed, planned {32 * sram_rows}")
    sram_width = sizes[config["sram_master"]][0]
    sides = (("north", [s for s in srams if s[1][2] > die[3] / 2]), ("south", [s for s in srams if s[1][2] <= die[3] / 2]))
    sram_row_list = []
    for side, members in sides:
        if sram_rows == 1:
            sram_row_list.append((side, members))
            continue
        # split halfway between the lowest and highest SRAM; the inner row is the one nearer the tiles
        heights = [location[2] for _, location in members] or [0.0]
        middle = (min(heights) + max(heights)) / 2
        upper = [s for s in members if s[1][2] > middle]
        lower = [s for s in members if s[1][2] <= middle]
        inner, outer = (lower, upper) if side == "north" else (upper, lower)
        sram_row_list += [(f"{side} inner", inner), (f"{side} outer", outer)]
    for row_name, members in sram_row_list:
        fail.check(len(members) == 16, f"SRAM row {row_name} has {len(members)} macros, planned 16")
        members.sort(key=lambda item: item[1][1])
        for (left_name, left), (right_name, right) in zip(members, members[1:]):
            gap = right[1] - left[1] - sram_width
            left_pins_east = left[3] in ("S", "FN")
            right_pins_west = right[3] in ("N", "FS")
            if left_pins_east or right_pins_west:
                fail.check(left_pins_east and right_pins_west, f"SRAM {left_name} ({left[3]}) and {right_name} ({right[3]}): a pin edge faces a macro that does not face it")
                fail.check(gap >= float(config["pin_channel"]) - 0.001, f"pin channel between {left_name} and {right_name} is {gap:.3f} um, planned {config['pin_channel']}")
            else:
                fail.check(gap >= -0.001, f"SRAMs {left_name} and {right_name} overlap")

    # keep-outs around macros
    halo = float(config["macro_halo"])
    boxes = []
    for name, (master, location) in macros.items():
        mw, mh = sizes[master]
        boxes.append((location[1] - halo, location[2] - halo, location[1] + mw + halo, location[2] + mh + halo, name))
    inside = []
    for name, (master, location) in components.items():
        if name in macros or location is None or master not in sizes:
            continue
        cx = location[1] + sizes[master][0] / 2
        cy = location[2] + sizes[master][1] / 2
        for box in boxes:
            if box[0] < cx < box[2] and box[1] < cy < box[3]:
                inside.append((name, box[4]))
                break
    fail.check(not inside, f"{len(inside)} cells inside a macro keep-out, e.g. {inside[:3]}")

    # pins by edge
    planned = {"west": ["in_valid", "in_frame_start", "in_line_start", "in_left", "in_right"],
               "east": ["out_valid", "out_frame_start", "out_line_start", "out_disparity", "out_cost", "out_invalid"],
               "north": ["apb_clk", "apb_rst_n", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata", "apb_prdata", "apb_pready", "apb_pslverr"],
               "south": ["clk", "rst_n", "scan_en", "scan_in", "scan_out"]}
    expected = {port: edge for edge, ports in planned.items() for port in ports}
    for name, pin in sorted(pins.items()):
        base = port_base(name)
        if base not in expected:
            fail.check(False, f"pin {name}: no edge is planned for it")
            continue
        if pin is None:
            fail.check(False, f"pin {name}: not placed")
            continue
        placed_edge = pin_edge(die, pin[1], pin[2])
        fail.check(placed_edge == expected[base], f"pin {name}: on the {placed_edge} edge, planned {expected[base]}")
    for port in sorted(set(expected) - {port_base(name) for name in pins}):
        fail.check(False, f"port {port}: planned on an edge but has no pin")

    # routing layers
    top = config["signal_layers"].split("-")[-1]
    fail.check(LAYER_ORDER.index(top) <= LAYER_ORDER.index(args.top_layer), f"signal layers reach {top}, above {args.top_layer}")

    # scan flip-flops
    plain = [name for name, (master, _) in components.items() if re.match(r"DFF", master)]
    scan = [name for name, (master, _) in components.items() if re.match(r"SDF", master)]
    fail.check(not plain, f"{len(plain)} flip-flops are not scan flip-flops, e.g. {plain[:3]}")
    fail.check(scan, "no scan flip-flop found")
    return {"die_um": f"{width:.3f} x {height:.3f}", "ratio": f"{width / height:.3f}", "tiles": len(tiles), "srams": len(srams), "scan_flops": len(scan), "pins": len(pins)}


if __name__ == "__main__":
    main()
