"""Hold the placed brezice_gdr and the flow's settings to the floorplan and scan targets.

Run inside OpenROAD's Python:
  openroad -python -exit scripts/check_floorplan.py --odb PLACED.odb --synth-odb 1_synth.odb \
      --plan floorplan_plan.json --chains scan_chains.json --config flow/config.mk \
      [--variant flow/variants/VARIANT.mk]
"""

import argparse
import fnmatch
import json
import re
import sys

import odb

UTILIZATION_TOLERANCE = 1.0
ASPECT_TOLERANCE = 0.02
PLACE_TOLERANCE_UM = 0.05
CHANNEL_TOLERANCE_UM = 0.5
CORE_CHAINS = 16
TOP_SIGNAL_LEVEL = 7
SLVT_SHARE = 0.28

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# Exit 2, apart from the 1 of a missed target, so that a caller expecting failures
# can tell a check that could not judge the layout from one that judged it
def cannot_run(message):
    print(f"check_floorplan: {message}")
    sys.exit(2)


def read_block(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        cannot_run(f"cannot read {path}")
    return database, database.getChip().getBlock()


# Settings as make sees them: a later assignment overrides, ?= only fills a gap.
# A variant file holds nothing but assignments, so any other line in it is an error.
def read_settings(path, settings, strict=False):
    try:
        with open(path) as stream:
            lines = stream.readlines()
    except OSError as error:
        cannot_run(f"cannot read the settings {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        bare = re.sub(r"#.*", "", line).strip()
        match = re.match(r"export\s+(\w+)\s*([?:]?=)\s*(.*)$", bare)
        if match:
            name, operator, value = match.groups()
            if operator != "?=" or name not in settings:
                settings[name] = value.strip()
        elif strict and bare:
            cannot_run(f"{path}:{number}: unparsed line: {line.strip()}")
    return settings


def number_setting(settings, name, default=None):
    value = settings.get(name, default)
    if value is None:
        cannot_run(f"flow setting {name} missing")
    try:
        return float(value)
    except ValueError:
        cannot_run(f"flow setting {name} = {value} is no number")


# Targets of the variant's floorplan
def floorplan_targets(settings):
    channel = number_setting(settings, "BREZICE_CHANNEL_UM")
    targets = {
        "utilization": number_setting(settings, "BREZICE_UTILIZATION"),
        "aspect": number_setting(settings, "BREZICE_ASPECT"),
        "channel": channel,
        "map_channel": number_setting(settings, "BREZICE_MAP_CHANNEL_UM", channel),
        "row_gap": number_setting(settings, "BREZICE_ROW_GAP_UM", 0),
        # Defaults as in flow/floorplan.py
        "arrangement": settings.get("BREZICE_ARRANGEMENT", "bank_row"),
        "corner": settings.get("BREZICE_BANK_CORNER", "ne"),
    }
    if targets["arrangement"] not in ("bank_row", "bank_block"):
        cannot_run(f"BREZICE_ARRANGEMENT is {targets['arrangement']}, not bank_row or bank_block")
    if targets["arrangement"] == "bank_block" and targets["corner"] not in ("ne", "nw"):
        cannot_run(f"BREZICE_BANK_CORNER is {targets['corner']}, not ne or nw")
    place = f" in the {targets['corner']} corner" if targets["arrangement"] == "bank_block" else ""
    print(f"targets: {targets['arrangement']}{place}, utilization {targets['utilization']:g}% "
          f"+- {UTILIZATION_TOLERANCE:g}, aspect {targets['aspect']:g}, bank channel {channel:g} um "
          f"and map channel {targets['map_channel']:g} um +- {CHANNEL_TOLERANCE_UM:g}")
    return targets


def plain(name):
    return name.replace("\\", "")


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def near(a, b, tolerance=PLACE_TOLERANCE_UM):
    return abs(a - b) <= tolerance


# Floorplan outline
def check_outline(block, synth_block, plan, targets, dbu):
    core = box_um(block.getCoreArea(), dbu)
    width, height = core[2] - core[0], core[3] - core[1]
    standard = macro = 0.0
    for inst in synth_block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / (dbu * dbu)
        if master.isBlock():
            macro += area
        else:
            standard += area
    utilization = 100.0 * (standard + macro) / (width * height)
    aspect = width / height
    print(f"outline: core {width:.3f} x {height:.3f} um, utilization at floorplan {utilization:.2f}% "
          f"({standard:.1f} um2 cells, {macro:.1f} um2 macros), aspect {aspect:.4f}")
    check(abs(utilization - targets["utilization"]) <= UTILIZATION_TOLERANCE,
          f"utilization at floorplan {utilization:.2f}% is not {targets['utilization']:g} +- {UTILIZATION_TOLERANCE:g}")
    check(abs(aspect / targets["aspect"] - 1.0) <= ASPECT_TOLERANCE,
          f"aspect {aspect:.4f} is not {targets['aspect']:g} +- {100 * ASPECT_TOLERANCE:g}%")
    check(all(near(a, b) for a, b in zip(core, plan["core"])), f"core {core} is not the planned {plan['core']}")
    return core


# Macros: planned place, edges, orientation, pins on track, keep-outs
def check_macros(block, plan, core, targets, dbu):
    tracks = set()
    for layer_grid in block.getTrackGrids():
        if layer_grid.getTechLayer().getName() == "M4":
            tracks = set(layer_grid.getGridY())
    check(tracks, "no M4 tracks in the database")

    placed = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            placed[inst.getName()] = inst
    check(set(placed) == set(plan["macros"]),
          f"macros differ from the plan: {sorted(set(placed) ^ set(plan['macros']))}")

    boxes = {}
    for name, planned in plan["macros"].items():
        inst = placed.get(name)
        if inst is None:
            continue
        x, y = (value / dbu for value in inst.getLocation())
        boxes[name] = box_um(inst.getBBox(), dbu)
        check(inst.getOrient() == planned["orient"], f"{name} is {inst.getOrient()}, planned {planned['orient']}")
        check(near(x, planned["x"]) and near(y, planned["y"]),
              f"{name} at ({x:.3f}, {y:.3f}), planned ({planned['x']:.3f}, {planned['y']:.3f})")
        check(inst.getPlacementStatus() in ("LOCKED", "FIRM"), f"{name} is {inst.getPlacementStatus()}, not fixed")
        off_track = [iterm.getMTerm().getName() for iterm in inst.getITerms()
                     if iterm.getSigType() == "SIGNAL"
                     and (iterm.getBBox().yMin() + iterm.getBBox().yMax()) // 2 not in tracks]
        check(not off_track, f"{name}: {len(off_track)} pins off the M4 tracks, first {off_track[:3]}")
        halo = inst.getHalo()
        check(halo is not None and min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) >= round(plan["halo_um"] * dbu),
              f"{name} has no keep-out of {plan['halo_um']} um")

    # Sides and orientation by rule, independent of the plan's numbers. Plans
    # written before the bank block carry no arrangement.
    planned_arrangement = plan.get("arrangement", targets["arrangement"])
    check(planned_arrangement == targets["arrangement"],
          f"arrangement: the plan has a {planned_arrangement}, the settings a {targets['arrangement']}")
    groups = {"banks": [], "maps": [], "stores": []}
    for name, box in boxes.items():
        group = "banks" if "gen_bank" in name else "maps" if "u_flag_map" in name else \
            "stores" if "u_colloc_store" in name else None
        if group:
            groups[group].append((box, placed[name].getOrient(), name))
    if targets["arrangement"] == "bank_row":
        check_bank_row(groups, boxes, core, targets)
    else:
        check_bank_block(groups, boxes, core, targets)

    # Soft blockages over the pin channels
    soft = [box_um(blockage.getBBox(), dbu) for blockage in block.getBlockages() if blockage.isSoft()]
    for channel in plan["channels"]:
        covered = any(b[0] <= channel[0] + 0.01 and b[1] <= channel[1] + 0.01 and b[2] >= channel[2] - 0.01
                      and b[3] >= channel[3] - 0.01 for b in soft)
        check(covered, f"no soft blockage over the channel {channel}")
    print(f"macros: {len(boxes)} checked, {len(soft)} soft blockages")


# A west MY and an east R0 macro with their pin edges facing a channel
def check_pair(label, west, east, channel):
    check([west[1], east[1]] == ["MY", "R0"], f"{label} is {west[1]}, {east[1]}, not a MY, R0 pair")
    gap = east[0][0] - west[0][2]
    check(abs(gap - channel) <= CHANNEL_TOLERANCE_UM,
          f"{label} faces a {gap:.2f} um channel, not {channel:g} +- {CHANNEL_TOLERANCE_UM:g}")


# The base: banks in one row flush north and east, maps and store in the south-west
def check_bank_row(groups, boxes, core, targets):
    banks = sorted(groups["banks"])
    check(len(banks) == 8, f"bank row: {len(banks)} window banks found")
    if len(banks) == 8:
        check(all(near(box[3], core[3]) for box, _, _ in banks), "bank row: a window bank is not flush with the north core edge")
        check(near(banks[-1][0][2], core[2]), "bank row: the row is not flush with the east core edge")
        for pair in range(4):
            check_pair(f"bank row: bank pair {pair}", banks[2 * pair], banks[2 * pair + 1], targets["channel"])
        row_bottom = min(box[1] for box, _, _ in banks)
        row_left = banks[0][0][0]
        for name, box in boxes.items():
            if "gen_bank" not in name:
                check(box[3] < row_bottom and (box[2] <= row_left or box[3] + 20.0 <= row_bottom),
                      f"bank row: {name} stands under the bank row")
    maps = sorted(groups["maps"])
    if check(len(maps) == 2, f"{len(maps)} flag maps found"):
        check(near(maps[0][0][0], core[0]), "the flag maps are not flush with the west core edge")
        check(all(near(box[1], core[1]) for box, _, _ in maps), "a flag map is not flush with the south core edge")
        check_pair("the flag map pair", maps[0], maps[1], targets["map_channel"])
    stores = groups["stores"]
    if check(len(stores) == 1, f"{len(stores)} collocated stores found"):
        check(near(stores[0][0][1], core[1]), "the collocated store is not on the south core edge")
        check(stores[0][1] == "MY", "the collocated store's pins do not face east")


# The derivative: banks as two rows of four in a north corner, maps and store in the opposite south corner
def check_bank_block(groups, boxes, core, targets):
    banks_east = targets["corner"] == "ne"
    banks = sorted(groups["banks"], key=lambda bank: (-bank[0][3], bank[0][0]))
    if check(len(banks) == 8, f"bank block: {len(banks)} window banks found"):
        north, south = sorted(banks[:4]), sorted(banks[4:])
        check(all(near(box[3], core[3]) for box, _, _ in north),
              "bank block: a bank of the north row is not flush with the north core edge")
        north_bottom = min(box[1] for box, _, _ in north)
        check(all(near(box[3], north_bottom - targets["row_gap"]) for box, _, _ in south),
              f"bank block: the south row does not stand {targets['row_gap']:g} um under the north row")
        check(all(near(upper[0][0], lower[0][0]) for upper, lower in zip(north, south)),
              "bank block: the rows are not column on column")
        for row, label in ((north, "north"), (south, "south")):
            for pair in range(2):
                check_pair(f"bank block: {label} bank pair {pair}", row[2 * pair], row[2 * pair + 1], targets["channel"])
        block_left = min(box[0] for box, _, _ in banks)
        block_right = max(box[2] for box, _, _ in banks)
        if banks_east:
            check(near(block_right, core[2]), "bank block: the block is not flush with the east core edge")
        else:
            check(near(block_left, core[0]), "bank block: the block is not flush with the west core edge")
        for name, box in boxes.items():
            if "gen_bank" not in name:
                check(box[2] <= block_left + PLACE_TOLERANCE_UM or box[0] >= block_right - PLACE_TOLERANCE_UM,
                      f"bank block: {name} stands under the bank block")

    maps = sorted(groups["maps"])
    if not check(len(maps) == 2, f"{len(maps)} flag maps found"):
        return
    check(all(near(box[1], core[1]) for box, _, _ in maps), "a flag map is not flush with the south core edge")
    if banks_east:
        check(near(maps[0][0][0], core[0]), "the flag maps are not flush with the west core edge")
    else:
        check(near(maps[1][0][2], core[2]), "the flag maps are not flush with the east core edge")
    check_pair("the flag map pair", maps[0], maps[1], targets["map_channel"])
    stores = groups["stores"]
    if check(len(stores) == 1, f"{len(stores)} collocated stores found"):
        box, orient, _ = stores[0]
        check(near(box[1], core[1]), "the collocated store is not on the south core edge")
        if banks_east:
            check(near(box[0], maps[1][0][2]), "the collocated store is not back to back with the east flag map")
            check(orient == "MY", "the collocated store's pins do not face east, away from the flag maps")
        else:
            check(near(box[2], maps[0][0][0]), "the collocated store is not back to back with the west flag map")
            check(orient == "R0", "the collocated store's pins do not face west, away from the flag maps")


# Pins by side
def check_pins(block, plan, dbu):
    die = box_um(block.getDieArea(), dbu)
    patterns = sorted(plan["pins"], key=lambda p: ("*" in p, -len(p)))
    counted = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pattern = next((p for p in patterns if fnmatch.fnmatchcase(name, p)), None)
        if not check(pattern is not None, f"pin {name} has no planned side"):
            continue
        rule = plan["pins"][pattern]
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not check(boxes, f"pin {name} is not placed"):
            continue
        box = box_um(boxes[0], dbu)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
        side = min(distances, key=distances.get)
        along = x if side in ("top", "bottom") else y
        check(side == rule["side"] and rule["from"] - 0.01 <= along <= rule["to"] + 0.01,
              f"pin {name} is on the {side} edge at {along:.2f} um, planned {rule['side']} "
              f"{rule['from']:.2f} to {rule['to']:.2f}")
        for box in boxes:
            level = box.getTechLayer().getRoutingLevel()
            check(level <= TOP_SIGNAL_LEVEL, f"pin {name} lies on {box.getTechLayer().getName()}")
        counted += 1
    print(f"pins: {counted} checked")


# Clock domains and synchronizers
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net):
    """Driver of a net behind buffers and inverters: ('port', name), ('pin', iterm) or (None, None)."""
    for _ in range(64):
        if net is None:
            return None, None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return "port", bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None, None
        master = driver.getInst().getMaster().getName()
        if re.match(r"^(BUF|HB|INV|CKINV|CKBUF)", master):
            net = driver.getInst().findITerm("A").getNet()
            continue
        return "pin", driver
    return None, None


def clock_source(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        kind, found = through_buffers(net)
        if kind == "port":
            return found
        if kind is None:
            return None
        if found.getInst().getMaster().getName().startswith("ICG"):
            net = found.getInst().findITerm("CLK").getNet()
            continue
        return None
    return None


def is_flop(inst):
    return re.match(r"^(SDFH|DFFHQ)", inst.getMaster().getName()) is not None


def loads_through_buffers(net, depth=0):
    loads = []
    if net is None or depth > 16:
        return loads
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if re.match(r"^(BUF|HB|INV)", inst.getMaster().getName()):
            for output in inst.getITerms():
                if output.isOutputSignal():
                    loads += loads_through_buffers(output.getNet(), depth + 1)
        else:
            loads.append(iterm)
    return loads


def synchronizer_flops(block):
    """Flops of two-flop synchronizers, by name and by shape: a first stage takes a raw reset
    or another domain's flop and feeds exactly one flop of its own domain, the second stage."""
    domains = {}
    for inst in block.getInsts():
        if is_flop(inst):
            domains[inst.getName()] = clock_source(inst)
    found_flops = {name for name in domains if re.search(r"(^|\.)u_sync_[^.]*\.", plain(name))}
    for inst in block.getInsts():
        if not is_flop(inst):
            continue
        kind, source = through_buffers(inst.findITerm("D").getNet())
        foreign = (kind == "port" and source in ("rst_n", "ring_rst_n")) or \
            (kind == "pin" and is_flop(source.getInst())
             and domains.get(source.getInst().getName()) not in (None, domains[inst.getName()]))
        if not foreign:
            continue
        loads = loads_through_buffers(inst.findITerm("QN").getNet())
        if len(loads) == 1 and loads[0].getMTerm().getName() == "D" and is_flop(loads[0].getInst()):
            found_flops.add(inst.getName())
            found_flops.add(loads[0].getInst().getName())
    return domains, found_flops


# Scan chains
def check_chains(block, chains_path):
    try:
        with open(chains_path) as stream:
            record = json.load(stream)
    except (OSError, json.JSONDecodeError) as error:
        check(False, f"scan chain record unreadable: {error}")
        return
    domains, synchronizers = synchronizer_flops(block)
    chains = record.get("chains", [])
    core = [c for c in chains if c["clock"] == "clk"]
    ring = [c for c in chains if c["clock"] == "ring_clk"]
    check(len(core) == CORE_CHAINS and len(ring) == 1,
          f"{len(core)} core chains and {len(ring)} ring chains, expected {CORE_CHAINS} and 1")

    chained = set()
    for chain in chains:
        label = chain["scan_in"]
        previous = ("port", chain["scan_in"])
        for name in chain["flops"]:
            inst = block.findInst(name)
            if not check(inst is not None, f"{label}: flop {name} is missing"):
                previous = None
                continue
            check(name not in chained, f"{label}: {name} is in two chains")
            chained.add(name)
            check(domains.get(name) == chain["clock"],
                  f"{label}: {name} is clocked by {domains.get(name)}, the chain by {chain['clock']}")
            check(name not in synchronizers, f"{label}: {name} is a synchronizer flop")
            si = inst.findITerm("SI")
            kind, found = through_buffers(si.getNet() if si else None)
            actual = ("port", found) if kind == "port" else \
                ("pin", found.getInst().getName()) if kind == "pin" and found.getMTerm().getName() == "QN" else None
            check(previous is None or actual == previous, f"{label}: {name} SI is not fed by {previous}")
            previous = ("pin", name)
        out = block.findBTerm(chain["scan_out"])
        kind, found = through_buffers(out.getNet()) if out else (None, None)
        check(kind == "pin" and found.getInst().getName() == (chain["flops"] or [None])[-1],
              f"{chain['scan_out']} is not driven by the last flop of its chain")

    # Scan enables of every scan flop and clock gate
    loose = []
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith(("SDFH", "ICG")):
            kind, found = through_buffers(inst.findITerm("SE").getNet())
            if (kind, found) != ("port", "scan_en"):
                loose.append(inst.getName())
    check(not loose, f"{len(loose)} scan flops or clock gates have SE off scan_en, first {loose[:3]}")

    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    check(scan_flops == chained, f"{len(scan_flops - chained)} scan flops are in no chain")
    lengths = [c["length"] for c in core]
    print(f"chains: {len(core)} core ({min(lengths, default=0)} to {max(lengths, default=0)} flops), "
          f"ring {[c['length'] for c in ring]}, {len(synchronizers)} synchronizer flops outside")


# Routing layers, in the settings and in the database
def check_layers(block, settings):
    tech_levels = {}
    for name in ("MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        value = settings.get(name)
        if not check(value is not None, f"flow setting {name} missing"):
            continue
        layer = block.getDataBase().getTech().findLayer(value)
        if check(layer is not None, f"flow setting {name} = {value} is no layer"):
            tech_levels[name] = layer.getRoutingLevel()
            check(layer.getRoutingLevel() <= TOP_SIGNAL_LEVEL, f"flow setting {name} = {value} allows signals above M7")
    check(settings.get("MAX_ROUTING_LAYER") == "M7", "MAX_ROUTING_LAYER is not M7")

    above = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > TOP_SIGNAL_LEVEL:
                    above.add(net.getName())
        for special in net.getSWires():
            for shape in special.getWires():
                if shape.getTechLayer().getRoutingLevel() > TOP_SIGNAL_LEVEL:
                    above.add(net.getName())
    check(not above, f"{len(above)} signal nets routed above M7, first {sorted(above)[:3]}")


# Vt mix
def check_vt(block):
    counts = {"L": 0, "R": 0, "SL": 0}
    for inst in block.getInsts():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", inst.getMaster().getName())
        if match and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    share = counts["SL"] / total if total else 1.0
    print(f"vt: {total} cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({100 * share:.1f}%)")
    check(total > 0 and share <= SLVT_SHARE, f"SLVT on {100 * share:.1f}% of the cells, over {100 * SLVT_SHARE:.0f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--synth-odb", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--variant")
    options = parser.parse_args()

    settings = read_settings(options.config, {})
    if options.variant:
        read_settings(options.variant, settings, strict=True)
    targets = floorplan_targets(settings)

    _, block = read_block(options.odb)
    _, synth_block = read_block(options.synth_odb)
    try:
        with open(options.plan) as stream:
            plan = json.load(stream)
    except (OSError, json.JSONDecodeError) as error:
        cannot_run(f"floorplan plan {options.plan} unreadable: {error}")
    dbu = block.getDbUnitsPerMicron()

    core = check_outline(block, synth_block, plan, targets, dbu)
    check_macros(block, plan, core, targets, dbu)
    check_pins(block, plan, dbu)
    check_chains(block, options.chains)
    check_layers(block, settings)
    check_vt(block)

    for message in failures[:60]:
        print(f"FAIL: {message}")
    if len(failures) > 60:
        print(f"FAIL: ... and {len(failures) - 60} more")
    if failures:
        print(f"check_floorplan: {len(failures)} failures in {options.odb}")
        sys.exit(1)
    print(f"check_floorplan: {options.odb} meets the floorplan and scan targets")


try:
    main()
except SystemExit:
    raise
except Exception as error:  # a check that crashes must not pass
    print(f"check_floorplan: crashed: {error!r}")
    sys.exit(2)
