#!/usr/bin/env python3
"""Late and early Liberty timing models of the block at one corner and in one
mode, written from the flat timing that flow/port_timing.tcl measured on a
grid: the points of the tables and the middle of every interval between them.

The late model holds the setup times and the latest output changes and
transitions, with the block's late derates; the early model holds the hold
times and the earliest output changes and transitions, with the early
derates. Both carry the same arcs, setup and hold included, so that a chip
can read them as a max and min pair. Every figure is rounded away from the
optimistic side to 0.01 ps, after a guard of 0.01 ps.

The tables interpolate in straight lines, and the flat figure in the middle
of an interval can lie beyond the line. There the table's points are moved
to the pessimistic side until the line covers it, all but the first point
(least slews and load), which keeps its own figure.

The pins carry the tables' range as max_transition (inputs and clocks) and
max_capacitance (outputs), so that a chip's timing flags what lies beyond it.

Usage: liberty_model.py --flat TSV --lef LEF --kit KIT --out DIR
"""

import argparse
import decimal
import re
import sys
from pathlib import Path

CLOCK_PORTS = ("clk", "ring_clk")
KINDS = ("setup", "hold", "latest", "earliest", "slew_latest", "slew_earliest")
STEP = decimal.Decimal("0.01")


def fail(message):
    sys.exit(f"liberty_model: {message}")


def read_flat(path):
    """Rows of the flat TSV, checked for completeness."""
    text = Path(path).read_text().splitlines()
    if not text or text[-1] != "# end":
        fail(f"{path} is not complete")
    header = re.match(r"# port timing, source flat, mode (\w+), corner (\w+)$", text[0])
    if not header:
        fail(f"{path} is not a flat port timing file")
    mode, corner = header.groups()
    points = {}
    ports = {}
    caps = {}
    arrivals = {}
    figures = {}
    for line in text[1:-1]:
        if line.startswith("# point "):
            fields = line.split()
            points[fields[2]] = {fields[i]: float(fields[i + 1]) for i in range(3, len(fields), 2)}
            continue
        fields = line.split("\t")
        if len(fields) != 9:
            fail(f"unreadable line in {path}: {line}")
        point, port, direction, kind, edge, clock, other, value, where = fields
        if kind == "port":
            ports[port] = direction
        elif kind == "cap":
            caps[port] = float(value)
        elif kind == "mean_arrival":
            arrivals[port] = float(value)
        elif kind in KINDS and point in points and edge in ("rise", "fall"):
            figures[(port, kind, clock, edge, point)] = decimal.Decimal(value)
        else:
            fail(f"unreadable line in {path}: {line}")
    if set(arrivals) != set(CLOCK_PORTS):
        fail(f"{path} lacks the mean clock arrival of {set(CLOCK_PORTS) - set(arrivals)}")
    return mode, corner, points, ports, caps, arrivals, figures


def grid(points):
    """Measured axes and the point at each place of the grid. Data slew and
    load share an index, since each point sets both. An axis holds the
    table's points at even places and the middle of each interval at odd
    ones."""
    clock = sorted({setting["clock_slew"] for setting in points.values()})
    data = sorted({setting["data_slew"] for setting in points.values()})
    load = sorted({setting["load"] for setting in points.values()})
    if len(data) != len(load):
        fail(f"data slews {data} and loads {load} do not pair up")
    for name, axis in (("clock slew", clock), ("data slew", data), ("load", load)):
        if len(axis) < 3 or len(axis) % 2 == 0:
            fail(f"the {name} axis {axis} has no middle for each interval")
        for index in range(1, len(axis), 2):
            if abs(axis[index] - (axis[index - 1] + axis[index + 1]) / 2) > 1e-9:
                fail(f"the {name} axis {axis} has {axis[index]} off the middle of its interval")
    places = {}
    for name, setting in points.items():
        place = (clock.index(setting["clock_slew"]), data.index(setting["data_slew"]))
        if load.index(setting["load"]) != place[1]:
            fail(f"point {name} pairs data slew {setting['data_slew']} with load {setting['load']}")
        if place in places:
            fail(f"points {places[place]} and {name} are the same")
        places[place] = name
    if len(places) != len(clock) * len(data):
        fail(f"{len(places)} points do not fill the {len(clock)} x {len(data)} grid")
    return clock, data, load, places


def covering_table(values, sign):
    """Table points that cover the flat figures on the grid: at each table
    point the figure and the guard, and in the middle of each interval an
    interpolation no less than that. sign is 1 where larger is pessimistic and
    -1 where smaller is. The guard of 0.01 ps covers OpenSTA's
    single-precision times, which read back a figure of a 10 ns period up to
    0.001 ps off. Raising a point never lowers another place's interpolation,
    so one pass over the middles is enough."""
    rows, columns = len(values), len(values[0])
    need = [[sign * value + STEP for value in row] for row in values]
    table = {(row, column): need[row][column] for row in range(0, rows, 2) for column in range(0, columns, 2)}
    for row in range(rows):
        for column in range(columns):
            if row % 2 == 0 and column % 2 == 0:
                continue
            around = sorted({(r, c) for r in (row - row % 2, row + row % 2) for c in (column - column % 2, column + column % 2)})
            shortfall = need[row][column] - sum(table[place] for place in around) / len(around)
            if shortfall <= 0:
                continue
            raised = [place for place in around if place != (0, 0)]
            for place in raised:
                table[place] += shortfall * len(around) / len(raised)
    return [[sign * table[(row, column)].quantize(STEP, rounding=decimal.ROUND_CEILING)
             for column in range(0, columns, 2)] for row in range(0, rows, 2)]


def number_list(values):
    return ", ".join(f"{value:g}" for value in values)


def table(figures, key, kind, late, template, places, axis_1, axis_2):
    values = []
    for row in range(len(axis_1)):
        values.append([])
        for column in range(len(axis_2)):
            point = places[(row, column)]
            if key + (point,) not in figures:
                fail(f"{key} has no figure at {point}")
            values[-1].append(figures[key + (point,)])
    sign = -1 if kind == "earliest" or (kind.startswith("slew") and not late) else 1
    rows = covering_table(values, sign)
    return [
        f"{template} {{",
        f"  index_1 (\"{number_list(axis_1[::2])}\");",
        f"  index_2 (\"{number_list(axis_2[::2])}\");",
        "  values (" + ", ".join("\"" + ", ".join(f"{value:.2f}" for value in row) + "\"" for row in rows) + ");",
        "}",
    ]


def nominal(kit, corner):
    """Nominal process, voltage and temperature of the corner's cells."""
    lib = Path(kit) / "lib" / "NLDM" / f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib"
    if not lib.exists():
        fail(f"{lib} is missing")
    text = lib.read_text(errors="replace")[:20000]
    values = {}
    for name in ("nom_process", "nom_temperature", "nom_voltage"):
        match = re.search(rf"\b{name}\s*:\s*([-0-9.eE]+)\s*;", text)
        if not match:
            fail(f"{lib} has no {name}")
        values[name] = match.group(1)
    return values


def block_area(lef):
    match = re.search(r"MACRO\s+brezice_gdr\b.*?\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", Path(lef).read_text(), re.S)
    if not match:
        fail(f"{lef} has no SIZE for brezice_gdr")
    return float(match.group(1)) * float(match.group(2))


def write_model(path, late, mode, corner, points, ports, caps, arrivals, figures, nominal_values, area):
    clock_axis, data_axis, load_axis, places = grid(points)
    first = places[(0, 0)]
    size = f"{len(clock_axis[::2])}x{len(data_axis[::2])}"
    kinds = ("setup", "hold", "latest" if late else "earliest")
    slew_kind = "slew_latest" if late else "slew_earliest"
    which = "late" if late else "early"
    name = f"brezice_gdr_{mode}_{corner}_{which}"
    lines = [
        "/*",
        f" * {name}: {which} timing model of brezice_gdr, {mode} mode, {corner} corner.",
        " * Generated by flow/liberty_model.py from the flat timing that flow/port_timing.tcl",
        " * measured on the routed block (netlist, parasitics, the mode's SDC with the block's",
        " * derates, no clock uncertainty, no input driver). Do not edit; run make views.",
        " * Setup and hold times are from the clock edge at the block's clock pin; output",
        " * changes are after it. "
        + ("Latest output changes and transitions, late derates." if late
           else "Earliest output changes and transitions, early derates."),
        " * The tables cover the flat timing at their points and in the middle of each",
        " * interval; max_transition and max_capacitance give their range.",
        " * Read with the other model of the pair as -max (late) and -min (early).",
        " */",
        f"library ({name}) {{",
        "  delay_model : table_lookup;",
        "  time_unit : \"1ps\";",
        "  voltage_unit : \"1V\";",
        "  current_unit : \"1mA\";",
        "  pulling_resistance_unit : \"1kohm\";",
        "  leakage_power_unit : \"1pW\";",
        "  capacitive_load_unit (1, ff);",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  slew_derate_from_library : 1.0;",
        f"  nom_process : {nominal_values['nom_process']};",
        f"  nom_temperature : {nominal_values['nom_temperature']};",
        f"  nom_voltage : {nominal_values['nom_voltage']};",
        f"  lu_table_template (constraint_{size}) {{",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        f"    index_1 (\"{number_list(clock_axis[::2])}\");",
        f"    index_2 (\"{number_list(data_axis[::2])}\");",
        "  }",
        f"  lu_table_template (delay_{size}) {{",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f"    index_1 (\"{number_list(clock_axis[::2])}\");",
        f"    index_2 (\"{number_list(load_axis[::2])}\");",
        "  }",
    ]
    buses = {}
    singles = []
    for port in sorted(ports):
        match = re.match(r"^(.*)\[(\d+)\]$", port)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(port)
    for base, indices in sorted(buses.items()):
        if sorted(indices) != list(range(len(indices))):
            fail(f"bus {base} has the bits {sorted(indices)}")
        lines += [
            f"  type (bus_{base}) {{",
            "    base_type : array;",
            "    data_type : bit;",
            f"    bit_width : {len(indices)};",
            f"    bit_from : {len(indices) - 1};",
            "    bit_to : 0;",
            "    downto : true;",
            "  }",
        ]
    lines += [
        "  cell (brezice_gdr) {",
        f"    area : {area:.4f};",
        "    is_macro_cell : true;",
        "    dont_touch : true;",
        "    dont_use : true;",
        "    interface_timing : true;",
    ]

    clocks_of = {}
    for (port, kind, clock, edge, point) in figures:
        if not kind.startswith("slew"):
            clocks_of.setdefault(port, set()).add(clock)

    def pin_lines(port, indent):
        pad = " " * indent
        direction = ports[port]
        out = [f"{pad}pin ({port}) {{", f"{pad}  direction : {direction};"]
        cap = caps.get(port, 0.0) if direction == "input" else 0.0
        out.append(f"{pad}  capacitance : {cap:.4f};")
        if direction == "input":
            most = clock_axis[-1] if port in CLOCK_PORTS else data_axis[-1]
            out.append(f"{pad}  max_transition : {most:g};")
        else:
            out.append(f"{pad}  max_capacitance : {load_axis[-1]:g};")
        if port in CLOCK_PORTS:
            out.append(f"{pad}  clock : true;")
            # The mean clock arrival at the registers, as the insertion delay
            # that a chip's clock tree balances against
            for role in ("min_clock_tree_path", "max_clock_tree_path"):
                value = f"{arrivals[port]:.2f}"
                out += [f"{pad}  timing () {{", f"{pad}    timing_sense : positive_unate;",
                        f"{pad}    timing_type : {role};",
                        f"{pad}    cell_rise (scalar) {{ values (\"{value}\"); }}",
                        f"{pad}    cell_fall (scalar) {{ values (\"{value}\"); }}",
                        f"{pad}  }}"]
        for clock in sorted(clocks_of.get(port, ())):
            if clock not in CLOCK_PORTS:
                fail(f"{port} is related to {clock}, which is no clock port")
            for kind in kinds:
                edges = [edge for edge in ("rise", "fall") if (port, kind, clock, edge, first) in figures]
                if not edges:
                    continue
                if direction == "input":
                    timing_type = {"setup": "setup_rising", "hold": "hold_rising"}[kind]
                    groups = [(f"{edge}_constraint (constraint_{size})", kind, edge) for edge in edges]
                    axis_2 = data_axis
                else:
                    timing_type = "rising_edge"
                    groups = []
                    for edge in edges:
                        groups.append((f"cell_{edge} (delay_{size})", kind, edge))
                        groups.append((f"{edge}_transition (delay_{size})", slew_kind, edge))
                    axis_2 = load_axis
                out += [f"{pad}  timing () {{", f"{pad}    related_pin : \"{clock}\";",
                        f"{pad}    timing_type : {timing_type};"]
                for template, figure_kind, edge in groups:
                    key_clock = "-" if figure_kind.startswith("slew") else clock
                    body = table(figures, (port, figure_kind, key_clock, edge), figure_kind, late, template,
                                 places, clock_axis, axis_2)
                    out += [f"{pad}    {text}" for text in body]
                out.append(f"{pad}  }}")
        out.append(f"{pad}}}")
        return out

    for port in singles:
        lines += pin_lines(port, 4)
    for base, indices in sorted(buses.items()):
        direction = ports[f"{base}[0]"]
        lines += [f"    bus ({base}) {{", f"      bus_type : bus_{base};", f"      direction : {direction};"]
        for index in sorted(indices, reverse=True):
            lines += pin_lines(f"{base}[{index}]", 6)
        lines.append("    }")
    lines += ["  }", "}"]
    Path(path).write_text("\n".join(lines) + "\n")
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flat", required=True, help="flat TSV of flow/port_timing.tcl")
    parser.add_argument("--lef", required=True, help="the block's abstract LEF, for its area")
    parser.add_argument("--kit", required=True, help="run-time copy of the platform")
    parser.add_argument("--out", required=True, help="folder of the models")
    args = parser.parse_args()
    mode, corner, points, ports, caps, arrivals, figures = read_flat(args.flat)
    # The slew rows carry no clock; keep them under "-"
    for (port, kind, clock, edge, point) in list(figures):
        if kind.startswith("slew") and clock != "-":
            fail(f"slew row of {port} names a clock")
    timing_ports = {key[0] for key in figures if not key[1].startswith("slew")}
    for port in timing_ports:
        if port not in ports:
            fail(f"{port} has figures but is no port")
    nominal_values = nominal(args.kit, corner)
    area = block_area(args.lef)
    Path(args.out).mkdir(parents=True, exist_ok=True)
    for late in (True, False):
        which = "late" if late else "early"
        path = Path(args.out) / f"brezice_gdr_{mode}_{corner}_{which}.lib"
        name = write_model(path, late, mode, corner, points, ports, caps, arrivals, figures, nominal_values, area)
        print(f"liberty_model: {name} in {path}")


if __name__ == "__main__":
    main()
