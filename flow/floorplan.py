"""Outline, macro places, keep-outs and pin sides of brezice_gdr, from the synthesized netlist.

Run inside OpenROAD's Python: openroad -python -exit floorplan.py --odb 1_synth.odb --out DIR --plan PLAN.json
It writes outline.tcl (die and core), macros.tcl (macros, halos, channel blockages) and
pins.tcl (pin sides) into DIR, and the plan that the floorplan check holds the layout to.
"""

import argparse
import json
import math
import os
import re
import sys

import odb

ROW_UM = 0.27
SITE_UM = 0.054
MACRO_TRACK_UM = 0.048   # M4 pitch: macro pins sit on M4 tracks when the origin is a multiple
OUTLINE_GRID_UM = 2.16   # smallest step that is both whole rows and whole M4 pitches
MARGIN_UM = 2.16
MIN_LOGIC_UNDER_ROW_UM = 20.0


def fail(message):
    sys.exit(f"floorplan: {message}")


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def find_macros(block):
    banks, maps, store, others = {}, {}, [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name = inst.getName()
        plain = name.replace("\\", "")
        bank = re.search(r"u_window_buffer\.gen_bank\[(\d+)\]\.u_bank\.u_ram$", plain)
        flag = re.search(r"u_merge_filter_gate\.u_flag_map([01])\.u_ram$", plain)
        if bank and master.getName() == "fakeram_256x64":
            banks[int(bank.group(1))] = inst
        elif flag and master.getName() == "fakeram_256x128":
            maps[int(flag.group(1))] = inst
        elif plain.endswith("u_merge_filter_gate.u_colloc_store.u_ram") and master.getName() == "fakeram_256x64":
            store.append(inst)
        else:
            others.append(f"{name} ({master.getName()})")
    if others:
        fail("unplanned macros: " + ", ".join(others))
    if sorted(banks) != list(range(8)) or sorted(maps) != [0, 1] or len(store) != 1:
        fail(f"expected 8 window banks, 2 flag maps and 1 collocated store, found {len(banks)}, {len(maps)}, {len(store)}")
    return banks, maps, store[0]


def cell_areas(block):
    to_um = 1.0 / block.getDbUnitsPerMicron()
    standard = macro = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * to_um * master.getHeight() * to_um
        if master.isBlock():
            macro += area
        elif master.getType() != "CORE_WELLTAP":
            standard += area
    return standard, macro


def size_core(total_area, utilization, aspect):
    """Pick a core on the outline grid (height) and site grid (width) nearest to the targets."""
    ideal_area = total_area / utilization
    ideal_height = math.sqrt(ideal_area / aspect)
    best = None
    for step in range(-3, 4):
        height = snap(ideal_height, OUTLINE_GRID_UM) + step * OUTLINE_GRID_UM
        for width in (snap(ideal_area / height, SITE_UM), snap(aspect * height, SITE_UM)):
            utilization_error = abs(total_area / (width * height) - utilization) / 0.01
            aspect_error = abs(width / height - aspect) / aspect / 0.02
            score = max(utilization_error, aspect_error)
            if best is None or score < best[0]:
                best = (score, width, height)
    return best[1], best[2]


def tcl_name(inst):
    return "{" + inst.getName() + "}"


def bank_row(block, banks, maps, store, core, channel, halo):
    """The base: the eight window banks in one row along the north edge, flush east, as four
    MY, R0 pairs facing a channel; the flag maps as a pair and the store in the south-west."""
    core_left, core_bottom, core_right, core_top = core
    width, height = core_right - core_left, core_top - core_bottom

    dbu = block.getDbUnitsPerMicron()

    def size(inst):
        master = inst.getMaster()
        return master.getWidth() / dbu, master.getHeight() / dbu

    places = {}

    # Window banks: one row flush north and east, pairs MY then R0 with their pin edges facing a channel
    bank_width, bank_height = size(banks[0])
    bank_bottom = snap(core_top - bank_height, MACRO_TRACK_UM)
    pair_width = 2 * bank_width + channel
    row_left = core_right - 4 * pair_width
    channels = []
    for pair in range(4):
        left = row_left + pair * pair_width
        west, east = banks[2 * pair], banks[2 * pair + 1]
        places[west.getName()] = (round(left, 4), bank_bottom, "MY")
        places[east.getName()] = (round(left + bank_width + channel, 4), bank_bottom, "R0")
        channels.append([round(left + bank_width, 4), bank_bottom, round(left + bank_width + channel, 4), core_top])

    # Flag maps: mirrored pair in the south-west corner around a shared channel
    map_width, map_height = size(maps[0])
    places[maps[0].getName()] = (core_left, core_bottom, "MY")
    places[maps[1].getName()] = (round(core_left + map_width + channel, 4), core_bottom, "R0")
    channels.append([round(core_left + map_width, 4), core_bottom,
                     round(core_left + map_width + channel, 4), round(core_bottom + map_height, 4)])

    # Collocated store: back to back with the second map, pins facing east
    store_width, store_height = size(store)
    store_left = round(core_left + 2 * map_width + channel, 4)
    places[store.getName()] = (store_left, core_bottom, "MY")

    # Legality: inside the core, no overlap, maps under no bank, and room for logic under the row
    boxes = {}
    for name, (x, y, _) in places.items():
        master = block.findInst(name).getMaster()
        boxes[name] = (x, y, x + master.getWidth() / dbu, y + master.getHeight() / dbu)
    for name, (x1, y1, x2, y2) in boxes.items():
        if x1 < core_left - 1e-6 or y1 < core_bottom - 1e-6 or x2 > core_right + 1e-6 or y2 > core_top + 1e-6:
            fail(f"{name} leaves the core ({width:.2f} x {height:.2f} um)")
        for other, (u1, v1, u2, v2) in boxes.items():
            if other < name and x1 < u2 - 1e-6 and u1 < x2 - 1e-6 and y1 < v2 - 1e-6 and v1 < y2 - 1e-6:
                fail(f"{name} overlaps {other}")
    maps_right = core_left + 2 * map_width + channel
    if maps_right + 2 * halo > row_left:
        fail(f"the flag maps reach under the bank row (core {width:.2f} x {height:.2f} um)")
    if bank_bottom - (core_bottom + store_height) < MIN_LOGIC_UNDER_ROW_UM:
        fail(f"only {bank_bottom - core_bottom - store_height:.1f} um between the store and the bank row")

    # Pin sides (die coordinates)
    row_middle = (row_left + core_right) / 2.0
    row_span = core_right - row_left
    west_bottom = core_bottom + map_height + 2 * halo
    pin_regions = {
        "fetch_*": ("top", row_left, core_right),
        "cur_*": ("top", row_middle - row_span / 4.0, row_middle + row_span / 4.0),
        "seed_*": ("left", west_bottom, core_top),
        "ring_*": ("left", west_bottom, core_top),
        "result_*": ("right", core_bottom, bank_bottom - 2 * halo),
        "filter_*": ("right", core_bottom, bank_bottom - 2 * halo),
        "clk": ("bottom", store_left + store_width + 2 * halo, core_right),
        "rst_n": ("bottom", store_left + store_width + 2 * halo, core_right),
        "scan_*": ("bottom", store_left + store_width + 2 * halo, core_right),
    }

    return places, channels, pin_regions


def bank_block(block, banks, maps, store, core, channel, map_channel, halo, corner):
    """The compact derivative: the eight window banks as a block of two rows of four in a
    north corner (ne or nw), each column pair MY then R0 facing a channel that runs through
    both rows; the flag maps as a pair and the store in the opposite south corner."""
    core_left, core_bottom, core_right, core_top = core
    dbu = block.getDbUnitsPerMicron()

    def size(inst):
        master = inst.getMaster()
        return master.getWidth() / dbu, master.getHeight() / dbu

    places = {}
    channels = []

    # Window banks: banks 0 to 3 in the north row, 4 to 7 under them; the block is flush
    # north and with the east (ne) or west (nw) core edge
    bank_width, bank_height = size(banks[0])
    north_y = round(math.floor((core_top - bank_height) / MACRO_TRACK_UM + 1e-6) * MACRO_TRACK_UM, 4)
    row_gap = snap(float(os.environ.get("BREZICE_ROW_GAP_UM", "0")), MACRO_TRACK_UM)
    south_y = round(north_y - bank_height - row_gap, 4)
    pair_width = 2 * bank_width + channel
    block_width = 2 * pair_width
    block_left = core_right - block_width if corner == "ne" else core_left
    block_right = block_left + block_width
    for row, y in enumerate((north_y, south_y)):
        for pair in range(2):
            left = block_left + pair * pair_width
            west, east = banks[4 * row + 2 * pair], banks[4 * row + 2 * pair + 1]
            places[west.getName()] = (round(left, 4), y, "MY")
            places[east.getName()] = (round(left + bank_width + channel, 4), y, "R0")
    for pair in range(2):
        left = block_left + pair * pair_width
        channels.append([round(left + bank_width, 4), south_y, round(left + bank_width + channel, 4), core_top])

    # Flag maps: a mirrored pair around a shared channel in the opposite south corner, the
    # store back to back with the inner map, its pins facing the logic
    map_width, map_height = size(maps[0])
    store_width, store_height = size(store)
    group_width = 2 * map_width + map_channel + store_width
    if corner == "ne":
        maps_left = core_left
        places[maps[0].getName()] = (maps_left, core_bottom, "MY")
        places[maps[1].getName()] = (round(maps_left + map_width + map_channel, 4), core_bottom, "R0")
        store_left = round(maps_left + 2 * map_width + map_channel, 4)
        places[store.getName()] = (store_left, core_bottom, "MY")
        group_left, group_right = core_left, store_left + store_width
    else:
        group_left = round(core_right - group_width, 4)
        store_left = group_left
        places[store.getName()] = (store_left, core_bottom, "R0")
        maps_left = round(group_left + store_width, 4)
        places[maps[0].getName()] = (maps_left, core_bottom, "MY")
        places[maps[1].getName()] = (round(maps_left + map_width + map_channel, 4), core_bottom, "R0")
        group_right = core_right
    channels.append([round(maps_left + map_width, 4), core_bottom,
                     round(maps_left + map_width + map_channel, 4), round(core_bottom + map_height, 4)])

    # Nothing stands under the bank block, and a column of logic stays between the groups
    if corner == "ne" and group_right + 2 * halo > block_left:
        fail(f"the map group reaches under the bank block ({group_right:.2f} > {block_left:.2f})")
    if corner == "nw" and block_right + 2 * halo > group_left:
        fail(f"the map group reaches under the bank block ({group_left:.2f} < {block_right:.2f})")
    if south_y - core_bottom < 20.0 or core_top - (core_bottom + map_height) < 20.0:
        fail("less than 20 um of logic under the bank block or over the flag maps")

    # Pin sides (die coordinates): fetch over the bank block, current block over the
    # column between the groups, seeds and ring beside the free west strip, results and
    # filter flags beside the free east strip, clock, resets and scan beside the free south strip
    maps_top = core_bottom + map_height
    if corner == "ne":
        middle = (group_right + 2 * halo, block_left - 2 * halo)
        west = (maps_top + 2 * halo, core_top)
        east = (core_bottom, south_y - 2 * halo)
        south = (group_right + 2 * halo, core_right)
    else:
        middle = (block_right + 2 * halo, group_left - 2 * halo)
        west = (core_bottom, south_y - 2 * halo)
        east = (maps_top + 2 * halo, core_top)
        south = (core_left, group_left - 2 * halo)
    pin_regions = {
        "fetch_*": ("top", block_left, block_right),
        "cur_*": ("top",) + middle,
        "seed_*": ("left",) + west,
        "ring_*": ("left",) + west,
        "result_*": ("right",) + east,
        "filter_*": ("right",) + east,
        "clk": ("bottom",) + south,
        "rst_n": ("bottom",) + south,
        "scan_*": ("bottom",) + south,
    }
    return places, channels, pin_regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--plan", required=True)
    options = parser.parse_args()

    utilization = float(os.environ.get("BREZICE_UTILIZATION", "54")) / 100.0
    aspect = float(os.environ.get("BREZICE_ASPECT", "1.5"))
    channel = float(os.environ.get("BREZICE_CHANNEL_UM", "5.0"))
    halo = float(os.environ.get("BREZICE_HALO_UM", "1.0"))

    database = odb.dbDatabase.create()
    odb.read_db(database, options.odb)
    block = database.getChip().getBlock()
    banks, maps, store = find_macros(block)
    standard_area, macro_area = cell_areas(block)

    # Outline: sized from the netlist until RTL freeze, fixed after it
    fixed = os.environ.get("BREZICE_CORE_UM", "").split()
    if fixed:
        if len(fixed) != 2:
            raise SystemExit(f"floorplan: BREZICE_CORE_UM needs a width and a height, got {fixed}")
        width, height = float(fixed[0]), float(fixed[1])
    else:
        width, height = size_core(standard_area + macro_area, utilization, aspect)
    core = [MARGIN_UM, MARGIN_UM, round(MARGIN_UM + width, 4), round(MARGIN_UM + height, 4)]
    die = [0.0, 0.0, round(core[2] + MARGIN_UM, 4), round(core[3] + MARGIN_UM, 4)]
    dbu = block.getDbUnitsPerMicron()

    arrangement = os.environ.get("BREZICE_ARRANGEMENT", "bank_row")
    if arrangement == "bank_row":
        places, channels, pin_regions = bank_row(block, banks, maps, store, core, channel, halo)
    elif arrangement == "bank_block":
        corner = os.environ.get("BREZICE_BANK_CORNER", "ne")
        if corner not in ("ne", "nw"):
            fail(f"BREZICE_BANK_CORNER is {corner}, not ne or nw")
        map_channel = float(os.environ.get("BREZICE_MAP_CHANNEL_UM", str(channel)))
        places, channels, pin_regions = bank_block(block, banks, maps, store, core, channel, map_channel, halo, corner)
    else:
        fail(f"BREZICE_ARRANGEMENT is {arrangement}, not bank_row or bank_block")

    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "outline.tcl"), "w") as stream:
        stream.write("# Generated by flow/floorplan.py\n")
        stream.write(f"set ::env(DIE_AREA) {{{' '.join(f'{v:.3f}' for v in die)}}}\n")
        stream.write(f"set ::env(CORE_AREA) {{{' '.join(f'{v:.3f}' for v in core)}}}\n")

    with open(os.path.join(options.out, "macros.tcl"), "w") as stream:
        stream.write("# Generated by flow/floorplan.py\n\n# Macros\n")
        for name, (x, y, orientation) in places.items():
            stream.write(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}\n")
        stream.write("\n# Keep-outs\n")
        for name in places:
            stream.write(f"odb::dbBox_create [[ord::get_db_block] findInst {{{name}}}] "
                         f"{' '.join([str(round(halo * dbu))] * 4)}\n")
        stream.write("\n# Pin channels stay free of logic in global placement\n")
        for box in channels:
            stream.write(f"create_blockage -soft -region {{{' '.join(f'{v:.3f}' for v in box)}}}\n")

    with open(os.path.join(options.out, "pins.tcl"), "w") as stream:
        stream.write("# Generated by flow/floorplan.py\n")
        for pattern, (side, start, end) in pin_regions.items():
            stream.write(f"set_io_pin_constraint -region {side}:{start:.3f}-{end:.3f} "
                         f"-pin_names [get_ports {{{pattern}}}]\n")

    plan = {
        "arrangement": arrangement,
        "die": die,
        "core": core,
        "standard_cell_area_um2": round(standard_area, 3),
        "macro_area_um2": round(macro_area, 3),
        "utilization": round((standard_area + macro_area) / (width * height), 5),
        "aspect": round(width / height, 5),
        "halo_um": halo,
        "macros": {name: {"x": x, "y": y, "orient": orientation} for name, (x, y, orientation) in places.items()},
        "channels": channels,
        "pins": {pattern: {"side": side, "from": round(start, 3), "to": round(end, 3)}
                 for pattern, (side, start, end) in pin_regions.items()},
    }
    with open(options.plan, "w") as stream:
        json.dump(plan, stream, indent=1)

    print(f"floorplan: standard cells {standard_area:.1f} um2, macros {macro_area:.1f} um2")
    print(f"floorplan: core {width:.3f} x {height:.3f} um, utilization {100 * plan['utilization']:.2f}%, "
          f"aspect {plan['aspect']:.4f}")


main()
