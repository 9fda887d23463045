#!/usr/bin/env python3
"""Standard-cell power with the ports idle against full load on the sustained workload (limit 15%)."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim  # noqa: E402
from netlist_sim import ROOT, SimError  # noqa: E402

IDLE_LIMIT = 0.15
ANNOTATED_SHARE = 0.95
BENCH = ROOT / "tb/power/power_tb.sv"
KIT = ROOT / "build/kit/asap7"
RUNS = {"full": "workload", "idle": "idle"}

# Typical corner: every flavour's TT views and the SRAMs' only view
POWER_TCL = r"""
read_db {database}
foreach flavour {{LVT RVT SLVT}} {{
  foreach pattern {{AO_*_TT_nldm_211120.lib.gz INVBUF_*_TT_nldm_220122.lib.gz OA_*_TT_nldm_211120.lib.gz
                   SIMPLE_*_TT_nldm_211120.lib.gz SEQ_*_TT_nldm_220123.lib}} {{
    read_liberty {kit}/lib/NLDM/asap7sc7p5t_[string map [list * $flavour] $pattern]
  }}
}}
read_liberty {kit}/lib/NLDM/fakeram_256x64.lib
read_liberty {kit}/lib/NLDM/fakeram_256x128.lib
read_sdc constraints/func.sdc
{parasitics}
read_vcd -scope power_tb/dut {vcd}
report_activity_annotation
report_power -digits 6

set macros [get_cells -filter "ref_name =~ fakeram*"]
puts "MACROS [llength $macros]"
report_power -instances $macros -digits 6
"""

PLACEMENT_PARASITICS = """source {kit}/setRC.tcl
estimate_parasitics -placement"""


def simulate(netlist, folder, window, timeout):
    sim_netlist, cell_file = netlist_sim.prepare(netlist, folder)
    vvp = netlist_sim.icarus([BENCH], "power_tb", sim_netlist, cell_file, folder)

    # Both runs at once, and neither outlives the check
    processes = {}
    try:
        for key, run in RUNS.items():
            vcd = folder / f"{run}.vcd"
            log = folder / f"{run}.log"
            vcd.unlink(missing_ok=True)
            command = [netlist_sim.tool("vvp"), "-n", str(vvp), f"+run={run}", f"+vcd={vcd}",
                       f"+window={window}", f"+cases={ROOT / 'tests/cases'}"]
            with open(log, "w") as stream:
                processes[key] = (subprocess.Popen(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT),
                                  vcd, log)
        results = {}
        for key, (process, vcd, log) in processes.items():
            try:
                status = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                raise SimError(f"the {RUNS[key]} simulation timed out after {timeout} s, see {log}")
            results[key] = read_simulation(RUNS[key], status, vcd, log, window)
        return results
    finally:
        for process, _, _ in processes.values():
            if process.poll() is None:
                process.kill()


def read_simulation(run, status, vcd, log, window):
    text = log.read_text()
    fill = re.search(r"^POWER scan fill (\d+) cycles", text, re.M)
    start = re.search(r"^POWER window from ([\d.]+) ns, cycle (\d+), result (\d+)", text, re.M)
    end = re.search(r"^POWER window to ([\d.]+) ns, (\d+) cycles of ([\d.]+) ns, result (\d+)", text, re.M)
    checked = re.search(r"^POWER results (\d+), mismatches (\d+)", text, re.M)
    if status != 0 or "POWER end" not in text or not (fill and start and end and checked):
        raise SimError(f"the {run} simulation did not finish, see {log}")
    if not vcd.is_file() or vcd.stat().st_size == 0:
        raise SimError(f"the {run} simulation wrote no activity file {vcd}")
    if int(checked.group(2)) != 0:
        raise SimError(f"the {run} simulation gave {checked.group(2)} result beats that differ from the model")
    if int(end.group(2)) != window:
        raise SimError(f"the {run} simulation ran {end.group(2)} cycles in its window, not {window}")
    beats = int(end.group(4)) - int(start.group(3))
    if run == "workload" and beats == 0:
        raise SimError(f"no result beat left in the {run} window")
    if run == "idle" and int(checked.group(1)) != 0:
        raise SimError(f"the {run} run gave {checked.group(1)} result beats with the ports idle")
    return {"run": run, "vcd": vcd, "fill": int(fill.group(1)), "from_ns": float(start.group(1)),
            "to_ns": float(end.group(1)), "cycles": int(end.group(2)), "period_ns": float(end.group(3)),
            "beats": beats}


def power_groups(text, after=0):
    """The Total and Macro rows of a report_power group table, in watts."""
    rows = {}
    for match in re.finditer(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+((?:[-\d.eE+]+\s+){3}[-\d.eE+]+)",
                             text[after:], re.M):
        rows.setdefault(match.group(1), [float(value) for value in match.group(2).split()])
    return rows


def analyse(database, simulation, folder, parasitics):
    vcd = simulation["vcd"]
    script = folder / f"power_{simulation['run']}.tcl"
    script.write_text(POWER_TCL.format(database=Path(database).resolve(), kit=KIT.resolve(),
                                       parasitics=parasitics, vcd=vcd.resolve()))
    log = folder / f"power_{simulation['run']}.log"
    netlist_sim.run([netlist_sim.tool("openroad"), "-no_splash", "-exit", "-threads", "1", str(script)], log, 1800)
    text = log.read_text()
    if re.search(r"^\[ERROR", text, re.M):
        raise SimError(f"openroad reported an error, see {log}")

    # Pins annotated from the activity file against all pins
    annotation = re.search(r"^vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotation or not unannotated:
        raise SimError(f"no activity annotation summary in {log}")
    annotated, missing = int(annotation.group(1)), int(unannotated.group(1))

    macros = re.search(r"^MACROS (\d+)", text, re.M)
    if not macros or int(macros.group(1)) != 11:
        raise SimError(f"expected 11 SRAM macros in {database}, found {macros.group(1) if macros else 'none'}")
    design = power_groups(text)
    if "Total" not in design:
        raise SimError(f"no power report in {log}")
    # The Macro group must hold exactly the SRAMs, so the rest is standard cells
    rows = re.findall(r"^\s*[-\d.eE+]+\s+[-\d.eE+]+\s+[-\d.eE+]+\s+([-\d.eE+]+)\s+\S+\s*$",
                      text[macros.end():], re.M)
    macro_total = sum(float(value) for value in rows)
    if len(rows) != 11 or "Macro" not in design:
        raise SimError(f"no power of the 11 SRAM instances in {log}")
    if abs(design["Macro"][3] - macro_total) > 1e-3 * max(macro_total, 1e-9):
        raise SimError(f"the Macro group ({design['Macro'][3]:.6e} W) is not the SRAMs' {macro_total:.6e} W")
    total = design["Total"][3]
    return {"total_mw": 1e3 * total, "macro_mw": 1e3 * macro_total, "cells_mw": 1e3 * (total - macro_total),
            "annotated": annotated, "pins": annotated + missing, "log": log}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", default=None,
                        help="database (.odb); default: the newest of the ECO round's 6_final, 6_final, 5_route, 4_cts and 3_place")
    parser.add_argument("--netlist", default=None, help="netlist to simulate; default: written from the database")
    parser.add_argument("--build", default=str(ROOT / "build/own/power"))
    parser.add_argument("--window", type=int, default=2000, help="cycles of activity in each run")
    parser.add_argument("--limit", type=float, default=IDLE_LIMIT)
    parser.add_argument("--timeout", type=int, default=5400)
    options = parser.parse_args()

    database = Path(os.path.abspath(options.design)) if options.design else netlist_sim.default_design()
    if database.suffix != ".odb" or not database.is_file():
        raise SimError(f"{database} is not a database")
    folder = Path(os.path.abspath(options.build))
    folder.mkdir(parents=True, exist_ok=True)
    print(f"check_power_idle: {database}")

    netlist = netlist_sim.netlist_of(Path(os.path.abspath(options.netlist)) if options.netlist else database, folder)
    spef = database.with_suffix(".spef")
    if spef.is_file():
        parasitics = f"read_spef {spef.resolve()}"
        print(f"parasitics: {spef}")
    else:
        parasitics = PLACEMENT_PARASITICS.format(kit=KIT.resolve())
        print("parasitics: estimated from placement (no SPEF beside the database)")

    simulations = simulate(netlist, folder, options.window, options.timeout)
    figures = {key: analyse(database, simulation, folder, parasitics) for key, simulation in simulations.items()}

    for key in ("full", "idle"):
        simulation, power = simulations[key], figures[key]
        share = power["annotated"] / power["pins"] if power["pins"] else 0.0
        print(f"{key:4} load: run {simulation['run']} (tests/cases/{simulation['run']}), "
              f"{simulation['from_ns']:.1f} to {simulation['to_ns']:.1f} ns, {simulation['cycles']} cycles of "
              f"{simulation['period_ns']} ns, {simulation['beats']} result beats, "
              f"scan fill {simulation['fill']} cycles")
        print(f"          standard cells {power['cells_mw']:.4f} mW (all {power['total_mw']:.4f} mW, "
              f"SRAMs {power['macro_mw']:.4f} mW), {power['annotated']} of {power['pins']} pins "
              f"annotated ({100 * share:.1f}%)")

    failures = []
    for key, power in figures.items():
        if power["pins"] == 0 or power["annotated"] < ANNOTATED_SHARE * power["pins"]:
            failures.append(f"the {key} activity annotates {power['annotated']} of {power['pins']} pins, "
                            f"under {100 * ANNOTATED_SHARE:.0f}%")
    if figures["full"]["cells_mw"] <= 0.0:
        failures.append("full-load standard-cell power is not positive")
        ratio = float("inf")
    else:
        ratio = figures["idle"]["cells_mw"] / figures["full"]["cells_mw"]
    print(f"idle / full load: {100 * ratio:.2f}% (limit {100 * options.limit:.0f}%)")
    if ratio > options.limit:
        failures.append(f"idle power is {100 * ratio:.2f}% of full load, over {100 * options.limit:.0f}%")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_power_idle: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SimError as error:
        print(f"check_power_idle: FAIL, {error}")
        sys.exit(1)
    except Exception as error:  # a check that crashes must not pass
        print(f"check_power_idle: FAIL, crashed: {error!r}")
        sys.exit(2)
