#!/usr/bin/env python3
"""Shift a walking one and a random pattern through every scan chain of a brezice_gdr netlist."""

import argparse
import json
import os
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim  # noqa: E402
from netlist_sim import ROOT, RESULTS, SimError  # noqa: E402

CORE_CHAINS = 16
RING_BIT = 16
BENCH = ROOT / "tb/scan/scan_shift_tb.sv"


def read_chains(path):
    try:
        record = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise SimError(f"cannot read the chain record {path}: {error}")
    if not isinstance(record.get("inverting_stages"), bool):
        raise SimError(f"{path} does not say whether the chain stages invert")

    chains = {}
    for chain in record.get("chains", []):
        match = re.fullmatch(r"scan_in\[(\d+)\]", chain.get("scan_in", ""))
        if match and int(match.group(1)) < CORE_CHAINS:
            bit = int(match.group(1))
            expected_out = f"scan_out[{bit}]"
        elif chain.get("scan_in") == "ring_scan_in":
            bit = RING_BIT
            expected_out = "ring_scan_out"
        else:
            raise SimError(f"{path}: unknown scan input {chain.get('scan_in')}")
        if chain.get("scan_out") != expected_out:
            raise SimError(f"{path}: {chain['scan_in']} ends at {chain.get('scan_out')}, not {expected_out}")
        if bit in chains:
            raise SimError(f"{path}: {chain['scan_in']} starts two chains")
        length = chain.get("length")
        if not isinstance(length, int) or length < 1 or length != len(chain.get("flops", [])):
            raise SimError(f"{path}: {chain['scan_in']} has length {length} and {len(chain.get('flops', []))} flops")
        chains[bit] = {"name": f"{chain['scan_in']} -> {expected_out}", "length": length, "flops": chain["flops"]}

    missing = [bit for bit in list(range(CORE_CHAINS)) + [RING_BIT] if bit not in chains]
    if missing:
        raise SimError(f"{path} has no chain for scan bits {missing}")
    return chains, record["inverting_stages"]


def instance_names(netlist):
    names = set()
    with open(netlist) as stream:
        for line in stream:
            match = re.match(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line)
            if match:
                names.add(match.group(1).lstrip("\\").replace("\\", ""))
    return names


def patterns(chains, margin, seed):
    """Per-chain input bits: a walking one at a chain's own position, then random bits, then zeros."""
    longest = max(chain["length"] for chain in chains.values())
    width = longest + margin
    generator = random.Random(seed)
    bits = {}
    for bit in chains:
        walking = [0] * width
        walking[1 + 3 * bit] = 1
        noise = [generator.randint(0, 1) for _ in range(width)]
        bits[bit] = walking + noise + [0] * width
    return bits, 3 * width, width


def measured_length(observed, sent, cycles, width):
    """The shift and inversion under which the output matches the input, if there is one.
    Shifts beyond the pattern's width would compare only the trailing zeros."""
    for shift in range(1, width + 1):
        for inversion in (0, 1):
            if all(observed[k] == sent[k - shift] ^ inversion for k in range(shift, cycles + 1)):
                return shift, inversion
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", default=None,
                        help="database (.odb) or netlist (.v); default: the newest of the ECO round's 6_final, 6_final, 5_route, 4_cts, 3_place")
    parser.add_argument("--chains", default=None,
                        help="chain record; default: the stitch step's for a placed design, the clock tree step's reordered one after it")
    parser.add_argument("--build", default=str(ROOT / "build/own/scan"))
    parser.add_argument("--margin", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period-ns", type=float, default=10.0)
    options = parser.parse_args()

    design = Path(os.path.abspath(options.design)) if options.design else netlist_sim.default_design()
    folder = Path(os.path.abspath(options.build))
    folder.mkdir(parents=True, exist_ok=True)
    if options.chains is None:
        placed = design.name.startswith(("2_", "3_"))
        options.chains = str(RESULTS / ("scan_chains.json" if placed else "scan_chains_cts.json"))
    print(f"check_scan: {design}, chains from {options.chains}")

    chains, inverting = read_chains(options.chains)
    netlist = netlist_sim.netlist_of(design, folder)
    names = instance_names(netlist)
    for chain in chains.values():
        absent = [flop for flop in chain["flops"] if flop.replace("\\", "") not in names]
        if absent:
            raise SimError(f"{chain['name']}: {len(absent)} recorded flops are not in the netlist, first {absent[0]}")

    sim_netlist, cell_file = netlist_sim.prepare(netlist, folder)
    vvp = netlist_sim.icarus([BENCH], "scan_shift_tb", sim_netlist, cell_file, folder)

    bits, cycles, width = patterns(chains, options.margin, options.seed)
    stimulus = folder / "stimulus.hex"
    with open(stimulus, "w") as stream:
        for k in range(cycles):
            stream.write(f"{sum(bits[bit][k] << bit for bit in bits):05x}\n")

    log = folder / "shift.log"
    netlist_sim.run([netlist_sim.tool("vvp"), "-n", str(vvp), f"+stimulus={stimulus.resolve()}",
                     f"+cycles={cycles}", f"+period_ns={options.period_ns}"], log, 3600)

    # Outputs after k rising edges, None where a bit is unknown
    observed = {bit: [None] * (cycles + 1) for bit in bits}
    seen = 0
    text = log.read_text()
    if "SCAN end" not in text:
        raise SimError(f"the shift simulation did not finish, see {log}")
    for line in text.splitlines():
        if not line.startswith("SHIFT"):
            continue
        match = re.fullmatch(r"SHIFT (\d+) ([01xXzZ]{17})", line.strip())
        if not match or not 0 <= int(match.group(1)) <= cycles:
            raise SimError(f"unreadable line in {log}: {line}")
        k, value = int(match.group(1)), match.group(2)
        seen += 1
        for bit in bits:
            if value[16 - bit] in "01":
                observed[bit][k] = int(value[16 - bit])
    if seen != cycles + 1:
        raise SimError(f"{log} has {seen} output samples, expected {cycles + 1}")

    failures = 0
    for bit in sorted(chains):
        chain = chains[bit]
        length = chain["length"]
        inversion = length % 2 if inverting else 0
        wrong = [k for k in range(length, cycles + 1) if observed[bit][k] != bits[bit][k - length] ^ inversion]
        if not wrong:
            print(f"ok   {chain['name']}: {length} flops, output {'inverted' if inversion else 'true'}")
            continue
        failures += 1
        found = measured_length(observed[bit], bits[bit], cycles, width)
        detail = f"it shifts as {found[0]} stages{' inverted' if found[1] else ''}" if found else \
            "no shift of the pattern matches the output"
        print(f"FAIL {chain['name']}: {len(wrong)} of {cycles + 1 - length} samples differ from {length} stages, "
              f"first after {wrong[0]} edges; {detail}")

    print(f"check_scan: {cycles} shift cycles at {options.period_ns} ns on {len(chains)} chains")
    if failures:
        print(f"check_scan: FAIL, {failures} of {len(chains)} chains do not shift as recorded")
        return 1
    print("check_scan: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SimError as error:
        print(f"check_scan: FAIL, {error}")
        sys.exit(1)
    except Exception as error:  # a check that crashes must not pass
        print(f"check_scan: FAIL, crashed: {error!r}")
        sys.exit(2)
