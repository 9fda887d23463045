"""Gate-level simulation set-up shared by the scan and idle power checks."""

import os
import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# The layout variant (make VARIANT=NAME exports BREZICE_VARIANT); base by default
VARIANT = os.environ.get("BREZICE_VARIANT", "base")
RESULTS = ROOT / "build/flow/results/asap7/brezice_gdr" / VARIANT
KIT_CELLS = "platforms/asap7/verilog/stdcell"
MACRO_MODELS = ["models/fakeram_256x64.sv", "models/fakeram_256x128.sv"]
FLOP_DELAY_NS = 0.05

# Masters without signal pins (taps, fill, decap) stay out of the simulation netlist
WRITE_NETLIST = r"""
read_db {database}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signal 0
    foreach mterm [$master getMTerms] {{
      if {{ [$mterm getSigType] ni {{POWER GROUND}} }} {{
        set signal 1
      }}
    }}
    if {{ !$signal }} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
puts "netlist written: {netlist}"
"""


class SimError(Exception):
    pass


def default_design():
    """The newest of the final, routed, clock-tree and placed databases.
    A final database left over from an earlier run is older than a new placement, so it is not taken."""
    candidates = [RESULTS / name for name in ("6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb")]
    found = [path for path in candidates if path.is_file()]
    if not found:
        return RESULTS / "6_final.odb"
    return max(found, key=lambda path: path.stat().st_mtime)


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise SimError(f"{name} not found")
    return path


def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise SimError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise SimError(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")


def netlist_of(design, folder):
    """A Verilog netlist of the design: written from a database, or the given netlist itself."""
    design = Path(design)
    if not design.is_file():
        raise SimError(f"{design} does not exist")
    if design.suffix == ".v":
        return design
    if design.suffix != ".odb":
        raise SimError(f"{design} is neither a database (.odb) nor a netlist (.v)")
    netlist = folder / (design.stem + ".v")
    script = folder / "write_netlist.tcl"
    script.write_text(WRITE_NETLIST.format(database=design.resolve(), netlist=netlist.resolve()))
    run([tool("openroad"), "-no_splash", "-exit", "-threads", "1", str(script)], folder / "write_netlist.log", 900)
    if not netlist.is_file():
        raise SimError(f"openroad wrote no netlist, see {folder / 'write_netlist.log'}")
    return netlist


def kit_files():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    files = sorted(Path(home, KIT_CELLS).glob("asap7sc7p5t_*_RVT_*.v"))
    if len(files) < 5:
        raise SimError(f"the kit's RVT cell models are missing under {Path(home, KIT_CELLS)}")
    return files


def kit_cells(files):
    """Ports of every RVT cell model, by cell name without the flavour suffix."""
    cells = {}
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule",
                                 text, re.S | re.M):
            name, ports, body = match.groups()
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]*);", body, re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            order = [port.strip() for port in ports.split(",") if port.strip()]
            cells[name] = [(port, directions.get(port)) for port in order]
    return cells


def masters_used(netlist):
    used = set()
    with open(netlist) as stream:
        for line in stream:
            match = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire"):
                used.add(match.group(1))
    return used


def prepare(netlist, folder):
    """Cell wrappers and a renamed copy of the netlist; returns the netlist copy and the wrapper file.

    Flops and latches are used under a renamed master whose outputs change 50 ps after the
    edge. The kit's models have no delay, so a flop behind a clock gate or clock buffers
    could otherwise take the new value of a flop clocked a few delta cycles earlier.
    """
    files = kit_files()
    cells = kit_cells(files)
    used = masters_used(netlist)
    if not used:
        raise SimError(f"no cell instances found in {netlist}")

    macros = {Path(path).stem for path in MACRO_MODELS}
    wrappers = ["// cell wrappers for gate-level simulation, written by scripts/netlist_sim.py",
                "`timescale 1ns/1ps", ""]
    renamed = {}
    unknown = []
    for master in sorted(used):
        if master in macros:
            continue
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", master)
        if match is None or match.group(1) not in cells:
            unknown.append(master)
            continue
        base, flavour = match.groups()
        ports = cells[base]
        if any(direction is None for _, direction in ports):
            raise SimError(f"cannot read the ports of the kit model {base}_ASAP7_75t_R")
        sequential = re.match(r"(DFF|SDF|DHL|DLL)", base) is not None
        if flavour == "R" and not sequential:
            continue
        name = f"{master}_delayed" if sequential else master
        if sequential:
            renamed[master] = name
        wrappers.append(f"module {name} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            wrappers.append(f"  {direction} {port};")
        connections = []
        for port, direction in ports:
            if sequential and direction == "output":
                wrappers.append(f"  wire {port}_cell;")
                wrappers.append(f"  assign #{FLOP_DELAY_NS} {port} = {port}_cell;")
                connections.append(f".{port}({port}_cell)")
            else:
                connections.append(f".{port}({port})")
        wrappers.append(f"  {base}_ASAP7_75t_R kit_cell ({', '.join(connections)});")
        wrappers.append("endmodule")
        wrappers.append("")
    if unknown:
        raise SimError(f"no simulation model for {', '.join(unknown[:8])}")

    cell_file = folder / "cells.v"
    cell_file.write_text("\n".join(wrappers))

    pattern = re.compile(r"^(\s*)(" + "|".join(map(re.escape, sorted(renamed, key=len, reverse=True))) + r")(\s)")
    copy = folder / "netlist.v"
    with open(netlist) as source, open(copy, "w") as target:
        for line in source:
            target.write(pattern.sub(lambda m: m.group(1) + renamed[m.group(2)] + m.group(3), line)
                         if renamed else line)
    return copy, cell_file


def icarus(bench, top, netlist, cell_file, folder, log_name="compile.log", defines=()):
    """Compiles the bench and the netlist with the kit's cell models; returns the vvp file."""
    output = folder / f"{top}.vvp"
    command = [tool("iverilog"), "-g2012", "-o", str(output), "-s", top, *(f"-D{d}" for d in defines),
               *map(str, bench), str(netlist), str(cell_file), *(str(ROOT / m) for m in MACRO_MODELS)]
    for path in kit_files():
        command += ["-l", str(path)]
    run(command, folder / log_name, 1800)
    return output
