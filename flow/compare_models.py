#!/usr/bin/env python3
"""Compare the port figures of the late and early Liberty models with the
flat timing of the block, for each mode and corner, at every point of the
grid that flow/port_timing.tcl measures: the points of the tables and the
middle of every interval between them.

Both sides come from flow/port_timing.tcl: flat_MODE_CORNER.tsv from the
flat netlist with its parasitics, model_MODE_CORNER.tsv from the models read
as a max and min pair. Every arc is compared by point, port, kind (setup,
hold, latest, earliest), edge and clock. A model is optimistic where its
setup, hold or latest change is smaller than the flat figure, or its
earliest change later. The comparison fails on any optimistic arc, on an arc
or a point that only one side has, and on pessimism over the bar at the
first point (least slews and load).

Usage: compare_models.py --flat-dir DIR --model-dir DIR --report FILE
       [--modes func shift] [--corners SS TT FF] [--bar 5.0]
"""

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

KINDS = ("setup", "hold", "latest", "earliest")
GROUPS = (
    ("fetch", r"^fetch_"), ("cur", r"^cur_"), ("seed", r"^seed_"), ("result", r"^result_"),
    ("filter", r"^filter_"), ("ring", r"^ring_(in|out)_"), ("scan", r"^(ring_)?scan_(in|out)"),
    ("scan_en", r"^scan_en$"), ("reset", r"^(ring_)?rst_n$"),
)


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return "other"


def read_rows(path, source):
    if not path.exists():
        raise SystemExit(f"compare_models: {path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "# end":
        raise SystemExit(f"compare_models: {path} is not complete")
    if not re.match(rf"# port timing, source {source}, mode \w+, corner \w+$", lines[0]):
        raise SystemExit(f"compare_models: {path} is not a {source} port timing file")
    points = {}
    figures = {}
    arrivals = {}
    for line in lines[1:-1]:
        if line.startswith("# point "):
            fields = line.split()
            if len(fields) != 9:
                raise SystemExit(f"compare_models: unreadable line in {path}: {line}")
            points[fields[2]] = tuple(Decimal(fields[index]) for index in (4, 6, 8))
            continue
        fields = line.split("\t")
        if len(fields) != 9:
            raise SystemExit(f"compare_models: unreadable line in {path}: {line}")
        point, port, direction, kind, edge, clock, other, value, where = fields
        if kind == "mean_arrival":
            arrivals[port] = value
        if kind in KINDS:
            if point not in points:
                raise SystemExit(f"compare_models: {path} has a figure at {point}, which it does not define")
            try:
                figures[(point, port, kind, edge, clock)] = (Decimal(value), where)
            except ArithmeticError:
                raise SystemExit(f"compare_models: unreadable value in {path}: {line}")
    return points, figures, arrivals


def places(points, path):
    """Place of each point on the grid: its index on the clock slew axis and
    on the data axis (data slew and load)."""
    clock = sorted({setting[0] for setting in points.values()})
    data = sorted({setting[1:] for setting in points.values()})
    found = {name: (clock.index(setting[0]), data.index(setting[1:])) for name, setting in points.items()}
    if len(clock) < 3 or len(clock) % 2 == 0 or len(data) != len(clock) or len(set(found.values())) != len(clock) ** 2 \
            or len(found) != len(clock) ** 2:
        raise SystemExit(f"compare_models: the points of {path} make no grid of table points and middles")
    return found


def pessimism(kind, model, flat):
    return flat - model if kind == "earliest" else model - flat


def span(entry, key):
    if entry[key] is None:
        return f"{'-':>7} {'-':>7}"
    return f"{entry[key][0]:>7.2f} {entry[key][1]:>7.2f}"


def widen(entry, key, margin):
    low, high = entry[key] if entry[key] is not None else (margin, margin)
    entry[key] = (min(low, margin), max(high, margin))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flat-dir", required=True)
    parser.add_argument("--model-dir", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--bar", type=Decimal, default=Decimal("5.0"))
    args = parser.parse_args()

    faults = []
    by_group = {}
    by_case = {}
    arrival_rows = []
    arcs = 0
    grid = None
    for mode in args.modes:
        for corner in args.corners:
            flat_path = Path(args.flat_dir) / f"flat_{mode}_{corner}.tsv"
            model_path = Path(args.model_dir) / f"model_{mode}_{corner}.tsv"
            flat_points, flat, arrivals = read_rows(flat_path, "flat")
            model_points, model, _ = read_rows(model_path, "model")
            arrival_rows.append((mode, corner, arrivals.get("clk", "none"), arrivals.get("ring_clk", "none")))
            if flat_points != model_points:
                faults.append(f"{mode} {corner}: the flat timing and the model have other points")
                continue
            grid = places(flat_points, flat_path)
            first = next(name for name, place in grid.items() if place == (0, 0))
            if not flat:
                faults.append(f"{mode} {corner}: the flat timing has no arc")
            case = by_case.setdefault((mode, corner), {"arcs": 0, "first": None, "table": None, "middle": None})
            for key in sorted(set(flat) | set(model)):
                point, port, kind, edge, clock = key
                if key not in model:
                    faults.append(f"{mode} {corner} {point} {port} {kind} {edge} {clock}: no arc in the model")
                    continue
                if key not in flat:
                    faults.append(f"{mode} {corner} {point} {port} {kind} {edge} {clock}: no arc in the flat timing")
                    continue
                arcs += 1
                flat_value, where = flat[key]
                model_value = model[key][0]
                margin = pessimism(kind, model_value, flat_value)
                middle = grid[point][0] % 2 == 1 or grid[point][1] % 2 == 1
                if margin < 0:
                    faults.append(f"{mode} {corner} {point} {port} {kind} {edge} {clock}: model {model_value} is"
                                  f" optimistic against flat {flat_value} by {-margin} ps"
                                  f" ({'middle' if middle else 'table point'}, {where})")
                elif point == first and margin > args.bar:
                    faults.append(f"{mode} {corner} {point} {port} {kind} {edge} {clock}: model {model_value} is"
                                  f" {margin} ps pessimistic against flat {flat_value}, over the bar of {args.bar} ps")
                slot = (mode, group_of(port), kind, corner)
                entry = by_group.setdefault(slot, {"arcs": 0, "flat": None, "model": None, "first": None,
                                                   "table": None, "middle": None})
                worse = min if kind == "earliest" else max
                if point == first:
                    entry["arcs"] += 1
                    case["arcs"] += 1
                    entry["flat"] = flat_value if entry["flat"] is None else worse(entry["flat"], flat_value)
                    entry["model"] = model_value if entry["model"] is None else worse(entry["model"], model_value)
                    widen(entry, "first", margin)
                    widen(case, "first", margin)
                widen(entry, "middle" if middle else "table", margin)
                widen(case, "middle" if middle else "table", margin)

    points_line = "none"
    if grid:
        table = sorted(name for name, place in grid.items() if place[0] % 2 == 0 and place[1] % 2 == 0)
        points_line = (f"{len(grid)} points, {len(table)} of them table points ({' '.join(table)}),"
                       f" the others in the middle of an interval")
    lines = ["Mean clock arrival at the registers, ps (flat)", "",
             f"{'mode':<6} {'corner':<6} {'clk':>10} {'ring_clk':>10}"]
    lines += [f"{mode:<6} {corner:<6} {clk:>10} {ring:>10}" for mode, corner, clk, ring in arrival_rows]
    lines += ["", f"Compared points: {points_line}. C0D0 is the first point, with the least slews and load.",
              "Pessimism of the model over flat in ps, least and most over the arcs and edges: at the first point,",
              "at the table points and in the middles. Bar: no arc optimistic (pessimism under 0),"
              f" pessimism at the first point at most {args.bar} ps.", ""]
    header = f"{'mode':<6} {'corner':<6} {'arcs':>5}  {'first':>15}  {'table points':>15}  {'middles':>15}"
    lines += [header, "-" * len(header)]
    for (mode, corner), case in by_case.items():
        lines.append(f"{mode:<6} {corner:<6} {case['arcs']:>5}  {span(case, 'first')}  {span(case, 'table')}"
                     f"  {span(case, 'middle')}")
    lines += ["", "By group: the worst port figure at the first point, ps from the clock edge at the block's clock pin,",
              "of flat timing and model, and the pessimism as above.", ""]
    header = f"{'mode':<6} {'group':<8} {'kind':<9} {'corner':<6} {'arcs':>5} {'flat':>9} {'model':>9}" \
             f"  {'first':>15}  {'table points':>15}  {'middles':>15}"
    lines += [header, "-" * len(header)]
    order = {name: index for index, (name, _) in enumerate(GROUPS)}
    for slot in sorted(by_group, key=lambda s: (args.modes.index(s[0]), order.get(s[1], 99), KINDS.index(s[2]),
                                                  args.corners.index(s[3]))):
        mode, group, kind, corner = slot
        entry = by_group[slot]
        flat_text = f"{entry['flat']:>9.2f}" if entry["flat"] is not None else f"{'-':>9}"
        model_text = f"{entry['model']:>9.2f}" if entry["model"] is not None else f"{'-':>9}"
        lines.append(f"{mode:<6} {group:<8} {kind:<9} {corner:<6} {entry['arcs']:>5} {flat_text} {model_text}"
                     f"  {span(entry, 'first')}  {span(entry, 'table')}  {span(entry, 'middle')}")
    lines.append("")
    if faults:
        lines.append(f"compare_models: FAIL, {len(faults)} faults in {arcs} compared arcs:")
        lines += faults[:50]
        if len(faults) > 50:
            lines.append(f"... and {len(faults) - 50} more")
    else:
        lines.append(f"compare_models: PASS, {arcs} arcs compared in {' '.join(args.modes)} at"
                     f" {' '.join(args.corners)} at {len(grid)} points each, none optimistic,"
                     f" pessimism at the first point within {args.bar} ps")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
