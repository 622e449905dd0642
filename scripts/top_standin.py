#!/usr/bin/env python3
"""Stand-in abstract and timing views of sgm_tile for the top's floorplan trials.

The tile's own views come from its layout. Until they exist, the top's
floorplan, pins, power grid and placement are built against these, made from
the tile's port table in the interface description. The pins follow the
specification's edges and layers, the supply pins are M5 straps, and the
timing arcs take the loop budget's port shares.
"""

import argparse
import pathlib
import re

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_PITCH = 0.048
M5_PITCH = 0.048
M5_OFFSET = 0.012
PIN_DEPTH = 0.192


def read_ports(doc, heading):
    """Port rows (name, direction, width, edge) of the table under a heading."""
    text = doc.read_text()
    start = text.index(f"\n{heading}\n")
    ports = []
    for line in text[start:].splitlines()[3:]:
        if re.fullmatch(r"[-~=]{4,}", line) and ports:
            break
        match = re.match(r"``(\w+)``\s+(in|out)\s+(\d+)\s+(\w+)", line)
        if match:
            name, direction, width, edge = match.groups()
            ports.append((name, direction, int(width), edge))
    if not ports:
        raise SystemExit(f"no port table under '{heading}' in {doc}")
    return ports


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]


def snap(value, step):
    return round(round(value / step) * step, 4)


# tile abstract

def tile_lef(ports, size):
    width = snap(size, SITE_WIDTH * 8)
    height = snap(size, ROW_HEIGHT * 2)
    edges = {"north": [], "south": [], "west": [], "east": []}
    for name, direction, count, edge in ports:
        edges[edge] += [(pin, direction) for pin in bits(name, count)]

    # west and east pins that meet across a channel share their height
    pairs = {"right_in": "right_out", "west_in": "east_out", "west_out": "east_in"}
    shapes = {}

    def along(count, length, pitch):
        start = (length - (count - 1) * pitch) / 2
        return [start + i * pitch for i in range(count)]

    west = edges["west"]
    heights = along(len(west), height / 2, 4 * M4_PITCH)
    for (pin, _), y in zip(west, heights):
        y = snap(y, M4_PITCH) + 0.012
        shapes[pin] = ("M4", (0, y - 0.012, PIN_DEPTH, y + 0.012))
        base, _, index = pin.partition("[")
        partner = pairs[base] + ("[" + index if index else "")
        shapes[partner] = ("M4", (width - PIN_DEPTH, y - 0.012, width, y + 0.012))

    # north pins sit on M5 tracks, south pins on the M4 track along the edge
    for (pin, _), x in zip(edges["north"], along(len(edges["north"]), width, 5 * M5_PITCH)):
        x = snap(x, M5_PITCH) + M5_OFFSET
        shapes[pin] = ("M5", (x - 0.012, height - PIN_DEPTH, x + 0.012, height))
    for (pin, _), x in zip(edges["south"], along(len(edges["south"]), width, 4 * M5_PITCH)):
        x = snap(x, M5_PITCH) + M5_OFFSET
        shapes[pin] = ("M4", (x - 0.036, 0, x + 0.036, 0.024))

    lines = [
        "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
        "MACRO sgm_tile", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN sgm_tile 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;",
    ]
    for name, direction, count, _ in ports:
        for pin in bits(name, count):
            layer, box = shapes[pin]
            use = "CLOCK" if name == "clk" else "SIGNAL"
            lines += [
                f"  PIN {pin}",
                f"    DIRECTION {'INPUT' if direction == 'in' else 'OUTPUT'} ;",
                f"    USE {use} ;",
                "    PORT",
                f"      LAYER {layer} ;",
                "      RECT " + " ".join(f"{v:.3f}" for v in box) + " ;",
                "    END",
                f"  END {pin}",
            ]

    # supply straps on M5, as the tile's grid brings them out
    for net, offset in (("VDD", 2.7), ("VSS", 8.1)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;",
                  f"    USE {'POWER' if net == 'VDD' else 'GROUND'} ;", "    PORT", "      LAYER M5 ;"]
        x = offset
        while x + 0.2 < width:
            lines.append(f"      RECT {x - 0.12:.3f} 0.500 {x + 0.12:.3f} {height - 0.5:.3f} ;")
            x += 10.8
        lines += ["    END", f"  END {net}"]

    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M5"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0 0 {width:.3f} {height:.3f} ;"]
    lines += ["  END", "END sgm_tile", "", "END LIBRARY", ""]
    return "\n".join(lines), width, height


# tile timing

def tile_lib(ports, corner, width, height):
    scale = {"ss": 1.0, "ff": 0.6}[corner]
    launch = {"min_out": 100, "win_sum": 100, "win_index": 100, "win_none": 100,
              "rf_out": 100, "right_out": 70, "east_out": 70, "west_out": 70, "scan_out": 80}
    setup = {"min_in": 85, "right_in": 40, "west_in": 40, "east_in": 40}
    hold = {"right_in": -60, "west_in": -60, "east_in": -60}

    def table(value):
        return ('          index_1 ("5, 50");\n          index_2 ("1, 20");\n'
                f'          values ("{value:.1f}, {value + 10:.1f}", "{value + 8:.1f}, {value + 18:.1f}");')

    def constraint(value):
        return ('          index_1 ("5, 50");\n          index_2 ("5, 50");\n'
                f'          values ("{value:.1f}, {value:.1f}", "{value:.1f}, {value:.1f}");')

    out = [
        f"library (sgm_tile_{corner}) {{",
        '  delay_model : table_lookup;', '  time_unit : "1ps";', '  voltage_unit : "1V";',
        '  current_unit : "1mA";', '  leakage_power_unit : "1nW";', '  pulling_resistance_unit : "1kohm";',
        '  capacitive_load_unit (1, ff);',
        '  input_threshold_pct_rise : 50;', '  input_threshold_pct_fall : 50;',
        '  output_threshold_pct_rise : 50;', '  output_threshold_pct_fall : 50;',
        '  slew_lower_threshold_pct_rise : 10;', '  slew_upper_threshold_pct_rise : 90;',
        '  slew_lower_threshold_pct_fall : 10;', '  slew_upper_threshold_pct_fall : 90;',
        f"  nom_voltage : {0.63 if corner == 'ss' else 0.77};",
        "  lu_table_template (delay) { variable_1 : input_net_transition; variable_2 : total_output_net_capacitance;"
        ' index_1 ("5, 50"); index_2 ("1, 20"); }',
        "  lu_table_template (check) { variable_1 : related_pin_transition; variable_2 : constrained_pin_transition;"
        ' index_1 ("5, 50"); index_2 ("5, 50"); }',
        "  cell (sgm_tile) {",
        f"    area : {width * height:.2f};",
        "    interface_timing : true;",
    ]
    for name, direction, count, _ in ports:
        header = f"    bus ({name}) {{" if count > 1 else f"    pin ({name}) {{"
        if count > 1:
            out.append(f"    type (bus_{name}) {{ base_type : array; data_type : bit; bit_width : {count};"
                       f" bit_from : {count - 1}; bit_to : 0; downto : true; }}")
        out.append(header)
        if count > 1:
            out.append(f"      bus_type : bus_{name};")
        if direction == "in":
            out += ["      direction : input;", "      capacitance : 0.6;"]
            if name == "clk":
                out.append("      clock : true;")
            else:
                for kind, value in (("setup_rising", setup.get(name, 85)), ("hold_rising", hold.get(name, 10))):
                    out += ["      timing () {", '        related_pin : "clk";', f"        timing_type : {kind};"]
                    for edge in ("rise_constraint", "fall_constraint"):
                        out += [f"        {edge} (check) {{", constraint(value * scale), "        }"]
                    out.append("      }")
        else:
            out += ["      direction : output;", "      max_capacitance : 40;", "      timing () {",
                    '        related_pin : "clk";', "        timing_type : rising_edge;"]
            delay = launch.get(name, 100) * scale
            for edge in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                value = delay if edge.startswith("cell") else 12 * scale
                out += [f"        {edge} (delay) {{", table(value), "        }"]
            out.append("      }")
        out.append("    }")
    out += ["  }", "}", ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--doc", default="doc/interface.rst", type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--tile-size", type=float, default=63.0, help="tile edge in um, as the specification's first size")
    args = parser.parse_args()

    tile_ports = read_ports(args.doc, "Tile ports")
    args.out.mkdir(parents=True, exist_ok=True)

    lef, width, height = tile_lef(tile_ports, args.tile_size)
    (args.out / "sgm_tile.lef").write_text(lef)
    for corner in ("ss", "ff"):
        (args.out / f"sgm_tile_{corner}.lib").write_text(tile_lib(tile_ports, corner, width, height))
    print(f"stand-in tile {width:.3f} x {height:.3f} um, {len(tile_ports)} ports")


if __name__ == "__main__":
    main()
