"""Bump feed points for the static drop run, from a database's M9 straps.

Each rail gets a bump every 40 um in both directions, VSS shifted by half a
pitch from VDD. A bump feeds the rail through the M9 straps under its 16 um
pad, so every strap of the rail that crosses the pad gives points along its
centre line. The points replace the generated lines of [power] in the
sign-off configuration.
"""

import argparse
import re
import sys

import odb

PITCH = 40.0
PAD = 16.0
STEP = 4.0
LAYER = "M9"
BEGIN = "# bump feed points, written by flow/bump_sources.py"
END = "# end of bump feed points"


def strap_boxes(block, net_name, dbu):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"bump_sources: no net {net_name}")
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            boxes.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    if not boxes:
        sys.exit(f"bump_sources: {net_name} has no {LAYER} straps")
    return boxes


def feed_points(boxes, die, offset):
    x_min, y_min, x_max, y_max = die
    points = []
    bump_y = y_min + offset
    while bump_y < y_max:
        bump_x = x_min + offset
        while bump_x < x_max:
            pad = (bump_x - PAD / 2, bump_y - PAD / 2, bump_x + PAD / 2, bump_y + PAD / 2)
            for left, bottom, right, top in boxes:
                vertical = (top - bottom) > (right - left)
                if vertical:
                    centre = (left + right) / 2
                    if not pad[0] <= centre <= pad[2]:
                        continue
                    start, stop = max(pad[1], bottom), min(pad[3], top)
                    along = start + STEP / 2
                    while along < stop:
                        points.append((centre, along))
                        along += STEP
                else:
                    centre = (bottom + top) / 2
                    if not pad[1] <= centre <= pad[3]:
                        continue
                    start, stop = max(pad[0], left), min(pad[2], right)
                    along = start + STEP / 2
                    while along < stop:
                        points.append((along, centre))
                        along += STEP
            bump_x += PITCH
        bump_y += PITCH
    return sorted(set((round(x, 3), round(y, 3)) for x, y in points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die_box = block.getDieArea()
    die = (die_box.xMin() / dbu, die_box.yMin() / dbu, die_box.xMax() / dbu, die_box.yMax() / dbu)

    lines = [BEGIN + " from " + args.odb]
    for net_name, offset in (("VDD", PITCH / 2), ("VSS", PITCH)):
        points = feed_points(strap_boxes(block, net_name, dbu), die, offset)
        if not points:
            sys.exit(f"bump_sources: no {net_name} strap under any bump")
        entries = ", ".join(f'["{LAYER}", {x}, {y}]' for x, y in points)
        lines.append(f"sources.{net_name} = [{entries}]")
        print(f"bump_sources: {net_name} {len(points)} points")
    lines.append(END)

    text = open(args.config).read()
    block_text = "\n".join(lines) + "\n"
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    if pattern.search(text):
        text = pattern.sub(lambda match: block_text, text)
    elif "\n[power]\n" in text:
        text = text.replace("\n[power]\n", "\n[power]\n" + block_text, 1)
    else:
        sys.exit("bump_sources: the configuration has no [power] table")
    open(args.config, "w").write(text)


if __name__ == "__main__":
    main()
