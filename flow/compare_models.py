#!/usr/bin/env python3
"""Compare the port figures of the late and early Liberty models with the
flat timing of the block, for each mode and corner, at the two compared
points (P1: the input slew and output load that a chip most likely uses;
P2: the largest of the tables).

Both sides come from flow/port_timing.tcl: flat_MODE_CORNER.tsv from the
flat netlist with its parasitics, model_MODE_CORNER.tsv from the models read
as a max and min pair. Every arc is compared by port, kind (setup, hold,
latest, earliest), edge and clock. A model is optimistic where its setup,
hold or latest change is smaller than the flat figure, or its earliest
change later. The comparison fails on any optimistic arc, on an arc that
only one side has, and on pessimism over the bar at P1.

Usage: compare_models.py --flat-dir DIR --model-dir DIR --report FILE
       [--modes func shift] [--corners SS TT FF] [--bar 5.0]
"""

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

KINDS = ("setup", "hold", "latest", "earliest")
COMPARED = ("P1", "P2")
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
    if not lines[0].startswith(f"# port timing, source {source},"):
        raise SystemExit(f"compare_models: {path} is not a {source} port timing file")
    figures = {}
    arrivals = {}
    for line in lines[1:-1]:
        if line.startswith("# point "):
            continue
        fields = line.split("\t")
        if len(fields) != 9:
            raise SystemExit(f"compare_models: unreadable line in {path}: {line}")
        point, port, direction, kind, edge, clock, other, value, where = fields
        if kind == "mean_arrival":
            arrivals[port] = value
        if kind in KINDS and point in COMPARED:
            try:
                figures[(point, port, kind, edge, clock)] = (Decimal(value), where)
            except ArithmeticError:
                raise SystemExit(f"compare_models: unreadable value in {path}: {line}")
    return figures, arrivals


def pessimism(kind, model, flat):
    return flat - model if kind == "earliest" else model - flat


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
    summary = {}
    arrival_rows = []
    arcs = 0
    for mode in args.modes:
        for corner in args.corners:
            flat, arrivals = read_rows(Path(args.flat_dir) / f"flat_{mode}_{corner}.tsv", "flat")
            model, _ = read_rows(Path(args.model_dir) / f"model_{mode}_{corner}.tsv", "model")
            arrival_rows.append((mode, corner, arrivals.get("clk", "none"), arrivals.get("ring_clk", "none")))
            if not flat:
                faults.append(f"{mode} {corner}: the flat timing has no arc")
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
                if margin < 0:
                    faults.append(f"{mode} {corner} {point} {port} {kind} {edge} {clock}: model {model_value} is"
                                  f" optimistic against flat {flat_value} by {-margin} ps ({where})")
                elif point == "P1" and margin > args.bar:
                    faults.append(f"{mode} {corner} {point} {port} {kind} {edge} {clock}: model {model_value} is"
                                  f" {margin} ps pessimistic against flat {flat_value}, over the bar of {args.bar} ps")
                slot = (mode, group_of(port), kind, corner, point)
                entry = summary.setdefault(slot, {"arcs": 0, "flat": None, "model": None, "least": None, "most": None})
                entry["arcs"] += 1
                worse = min if kind == "earliest" else max
                entry["flat"] = flat_value if entry["flat"] is None else worse(entry["flat"], flat_value)
                entry["model"] = model_value if entry["model"] is None else worse(entry["model"], model_value)
                entry["least"] = margin if entry["least"] is None else min(entry["least"], margin)
                entry["most"] = margin if entry["most"] is None else max(entry["most"], margin)

    lines = ["Mean clock arrival at the registers, ps (flat)", "",
             f"{'mode':<6} {'corner':<6} {'clk':>10} {'ring_clk':>10}"]
    lines += [f"{mode:<6} {corner:<6} {clk:>10} {ring:>10}" for mode, corner, clk, ring in arrival_rows]
    lines += ["", "Worst port figure by group, ps from the clock edge at the block's clock pin: flat timing and",
              "model, and the model's pessimism over flat (least and most over the group's arcs and edges).",
              f"P1: the first index of each table; P2: the last. Bar: no arc optimistic (pessimism under 0),"
              f" pessimism at P1 at most {args.bar} ps.", ""]
    header = f"{'mode':<6} {'group':<8} {'kind':<9} {'corner':<6} {'point':<5} {'arcs':>5} {'flat':>9} {'model':>9}" \
             f" {'least':>7} {'most':>7}"
    lines += [header, "-" * len(header)]
    order = {name: index for index, (name, _) in enumerate(GROUPS)}
    for slot in sorted(summary, key=lambda s: (args.modes.index(s[0]), order.get(s[1], 99), KINDS.index(s[2]),
                                                 args.corners.index(s[3]), s[4])):
        mode, group, kind, corner, point = slot
        entry = summary[slot]
        lines.append(f"{mode:<6} {group:<8} {kind:<9} {corner:<6} {point:<5} {entry['arcs']:>5} {entry['flat']:>9.2f}"
                     f" {entry['model']:>9.2f} {entry['least']:>7.2f} {entry['most']:>7.2f}")
    lines.append("")
    if faults:
        lines.append(f"compare_models: FAIL, {len(faults)} faults in {arcs} compared arcs:")
        lines += faults[:50]
        if len(faults) > 50:
            lines.append(f"... and {len(faults) - 50} more")
    else:
        lines.append(f"compare_models: PASS, {arcs} arcs compared in {' '.join(args.modes)} at"
                     f" {' '.join(args.corners)}, none optimistic, pessimism at P1 within {args.bar} ps")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
