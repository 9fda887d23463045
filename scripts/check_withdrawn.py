#!/usr/bin/env python3
"""Fail when a netlist, the DEF, the LEF set or the GDS holds the withdrawn SRAM fakeram7_256x256."""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

WITHDRAWN = "fakeram7_256x256"

# Any fakeram or regfile of 256 words by 256 bits counts, whatever its prefix
WITHDRAWN_NAME = re.compile(r"fake\w*?_256x256(?![0-9])")

# Footprint of fakeram7_256x256 in the platform's LEF, in um. No macro that the
# design may use has it, so a renamed copy of the withdrawn view shows up too.
WITHDRAWN_SIZE = (33.25, 84.0)

FINAL_FILES = {"final netlist": "6_final.v", "DEF": "6_final.def", "GDS": "6_final.gds"}
PLACED_FILES = {"placed database": "3_3_place_gp.odb"}

VERILOG_KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
                    "parameter", "localparam", "defparam", "specify", "endspecify", "timescale"}

ODB_QUERY = """
import sys, odb
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
masters = sorted({lib.getName() + "/" + master.getName() for lib in database.getLibs() for master in lib.getMasters()})
chip = database.getChip()
if chip is None:
    print("NOCHIP")
    sys.exit(0)
used = {}
for inst in chip.getBlock().getInsts():
    name = inst.getMaster().getName()
    used[name] = used.get(name, 0) + 1
print("MASTERS " + " ".join(masters))
print("USED " + " ".join(f"{name}:{count}" for name, count in sorted(used.items())))
"""

GDS_QUERY = """
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
print("TOPS " + " ".join(tops))
for cell in layout.each_cell():
    box = cell.bbox()
    size = "empty" if cell.is_empty() or box.empty() else f"{box.width() * layout.dbu:.4f} {box.height() * layout.dbu:.4f}"
    print(f"CELL {cell.name} {size}")
"""


class CheckError(Exception):
    pass


def counted(count, noun):
    count = int(count)
    return f"{count} {noun}" + ("" if count == 1 else "s")


def is_withdrawn(name):
    return name == WITHDRAWN or WITHDRAWN_NAME.search(name) is not None


def same_size(width, height):
    return abs(width - WITHDRAWN_SIZE[0]) < 0.0005 and abs(height - WITHDRAWN_SIZE[1]) < 0.0005


def read_text(path):
    data = path.read_bytes()
    if path.name.endswith(".gz"):
        data = gzip.decompress(data)
    return data.decode("utf-8", errors="replace")


# Verilog netlists

def verilog_cells(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`[^\n]*", " ", text)
    text = re.sub(r"(?<![\w$\\])endmodule(?![\w$])", ";endmodule;", text)

    modules = []
    cells = {}
    inside = False
    instance = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(.*\)\Z", re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("module", "macromodule"):
            match = re.match(r"(?:macro)?module\s+(\\\S+|[A-Za-z_][\w$]*)", statement)
            if not match:
                raise CheckError(f"{path}: unreadable module header: {statement[:80]}")
            modules.append(match.group(1).lstrip("\\"))
            inside = True
            continue
        if word == "endmodule":
            inside = False
            continue
        if not inside:
            raise CheckError(f"{path}: statement outside a module: {statement[:80]}")
        if word in VERILOG_KEYWORDS or word.startswith("`"):
            continue
        match = instance.match(statement)
        if not match:
            raise CheckError(f"{path}: unreadable statement: {statement[:80]}")
        master = match.group(1).lstrip("\\")
        cells[master] = cells.get(master, 0) + 1
    if inside:
        raise CheckError(f"{path}: the last module has no endmodule")
    if not modules or not cells:
        raise CheckError(f"{path}: no module with instances found")
    return modules, cells


def check_netlist(path, macros):
    modules, cells = verilog_cells(path)
    found = [f"module {name}" for name in modules if is_withdrawn(name)]
    found += [f"{counted(count, 'instance')} of {name}" for name, count in sorted(cells.items()) if is_withdrawn(name)]
    unknown = sorted(name for name in cells if name not in macros and name not in modules)
    detail = f"{sum(cells.values())} instances of {len(cells)} masters in {len(modules)} modules"
    return found, unknown, detail


# DEF

def check_def(path, macros):
    text = read_text(path)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(entries) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS declares {section.group(1)} entries, {len(entries)} read")
    masters = {}
    for _, master in entries:
        masters[master] = masters.get(master, 0) + 1
    found = [f"{counted(count, 'component')} of {name}" for name, count in sorted(masters.items()) if is_withdrawn(name)]
    found += [f"{counted(count, 'component')} of {name}, which has the withdrawn footprint" for name, count in sorted(masters.items())
              if name in macros and macros[name] is not None and same_size(*macros[name])]
    unknown = sorted(name for name in masters if name not in macros)
    return found, unknown, f"{len(entries)} components of {len(masters)} masters"


# LEF

def lef_macros(path):
    text = read_text(path)
    text = re.sub(r"^\s*PROPERTYDEFINITIONS\b.*?^\s*END\s+PROPERTYDEFINITIONS", "", text, flags=re.S | re.M)
    macros = {}
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
        macros[match.group(1)] = (float(size.group(1)), float(size.group(2))) if size else None
    opened = len(re.findall(r"^\s*MACRO\s+\S+", text, re.M))
    if opened != len(macros):
        raise CheckError(f"{path}: {opened} MACRO statements, {len(macros)} read to their END")
    layers = len(re.findall(r"^\s*LAYER\s+\S+\s*$", text, re.M))
    if not macros and not layers:
        raise CheckError(f"{path}: neither macros nor layers found")
    return macros, layers


def config_lefs(config, kit):
    text = config.read_text()
    values = {}
    for match in re.finditer(r"^(?:export\s+)?(\w+)\s*[:?]?=\s*((?:[^\n]*\\\n)*[^\n]*)", text, re.M):
        values.setdefault(match.group(1), " ".join(match.group(2).replace("\\\n", " ").split()))
    if "ADDITIONAL_LEFS" not in values:
        raise CheckError(f"{config}: no ADDITIONAL_LEFS")
    words = values["ADDITIONAL_LEFS"].split()
    paths = []
    for word in words:
        word = word.replace("$(PLATFORM_DIR)", str(kit))
        if "$" in word:
            raise CheckError(f"{config}: can't resolve {word} in ADDITIONAL_LEFS")
        paths.append(Path(word))
    if not paths:
        raise CheckError(f"{config}: ADDITIONAL_LEFS is empty")
    return paths


# GDS

def gds_cells(path):
    try:
        import klayout.db  # noqa: F401
        interpreter = sys.executable
    except ImportError:
        interpreter = os.environ.get("PYTHON_EXE")
        if not interpreter:
            raise CheckError("the klayout Python module is not importable and PYTHON_EXE is not set")
    result = subprocess.run([interpreter, "-c", GDS_QUERY, str(path)], capture_output=True, text=True, timeout=1800)
    if result.returncode != 0:
        raise CheckError(f"{path}: klayout could not read it: {result.stderr.strip()[-300:]}")
    tops, cells = [], {}
    for line in result.stdout.splitlines():
        if line.startswith("TOPS "):
            tops = line.split()[1:]
        elif line.startswith("CELL "):
            fields = line.split()
            if len(fields) == 3 and fields[2] == "empty":
                cells[fields[1]] = None
            elif len(fields) == 4:
                cells[fields[1]] = (float(fields[2]), float(fields[3]))
            else:
                raise CheckError(f"{path}: unreadable klayout line: {line}")
        else:
            raise CheckError(f"{path}: unreadable klayout line: {line}")
    if not tops or not cells:
        raise CheckError(f"{path}: no top cell")
    return tops, cells


def check_gds(path):
    tops, cells = gds_cells(path)
    found = [f"cell {name}" for name in sorted(cells) if is_withdrawn(name)]
    found += [f"cell {name} with the withdrawn footprint" for name, size in sorted(cells.items())
              if size is not None and same_size(*size) and not is_withdrawn(name)]
    return found, [], f"{len(cells)} cells under {', '.join(tops)}"


# Databases

def check_odb(path, macros):
    openroad = shutil.which("openroad")
    if openroad is None:
        raise CheckError("openroad is needed to read .odb files")
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
        script.write(ODB_QUERY)
    try:
        result = subprocess.run([openroad, "-python", "-exit", "-no_splash", script.name, str(path)],
                                capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(script.name)
    lines = {line.split(" ", 1)[0]: line for line in result.stdout.splitlines() if line.startswith(("MASTERS", "USED", "NOCHIP"))}
    if result.returncode != 0 or "NOCHIP" in lines or "USED" not in lines or "MASTERS" not in lines:
        raise CheckError(f"{path}: could not read it: {result.stderr.strip()[-300:]}")
    masters = lines["MASTERS"].split()[1:]
    used = dict(entry.rsplit(":", 1) for entry in lines["USED"].split()[1:])
    found = [f"library master {name}" for name in masters if is_withdrawn(name.split("/", 1)[1])]
    found += [f"{counted(count, 'instance')} of {name}" for name, count in sorted(used.items()) if is_withdrawn(name)]
    unknown = sorted(name for name in used if name not in macros)
    return found, unknown, f"{sum(int(count) for count in used.values())} instances of {len(used)} masters"


def inputs_of(arguments, stage):
    named = []
    for argument in arguments:
        path = Path(argument)
        if path.is_dir():
            named.append(("synthesized netlist", path / "1_2_yosys.v"))
            files = FINAL_FILES if stage == "final" else PLACED_FILES
            named += [(category, path / name) for category, name in files.items()]
        elif path.name == "1_2_yosys.v":
            named.append(("synthesized netlist", path))
        elif path.name.endswith(".v"):
            named.append(("final netlist", path))
        elif path.name.endswith(".def"):
            named.append(("DEF", path))
        elif path.name.endswith((".gds", ".gds.gz")):
            named.append(("GDS", path))
        elif path.name.endswith(".odb"):
            named.append(("placed database", path))
        elif path.name.endswith(".lef"):
            named.append(("LEF", path))
        elif not path.exists():
            raise CheckError(f"{argument} does not exist")
        else:
            raise CheckError(f"{argument}: not a netlist, DEF, GDS, LEF, database or results folder")
    unique = {}
    for category, path in named:
        unique.setdefault(path.resolve(), (category, path))
    return list(unique.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", nargs="+", help="netlists, DEF, GDS, LEF or .odb files, or a results folder")
    parser.add_argument("--stage", choices=("final", "placed"), default="final",
                        help="what a results folder must hold: the final netlist, DEF and GDS, or the placed database")
    parser.add_argument("--kit", default="build/kit/asap7", help="the run-time kit copy, whose LEF files are checked")
    parser.add_argument("--config", default="flow/config.mk", help="flow configuration with ADDITIONAL_LEFS")
    options = parser.parse_args()

    try:
        kit = Path(options.kit)
        config = Path(options.config)
        if not config.is_file():
            raise CheckError(f"{config} does not exist")
        kit_lefs = sorted((kit / "lef").glob("*.lef"))
        if not kit_lefs:
            raise CheckError(f"{kit}/lef holds no LEF file; run make kit")
        lef_set = {path.resolve(): path for path in kit_lefs + config_lefs(config, kit)}

        inputs = inputs_of(options.inputs, options.stage)
        required = ["synthesized netlist", "LEF"]
        required += list(FINAL_FILES) if options.stage == "final" else list(PLACED_FILES)
        categories = {category for category, _ in inputs} | {"LEF"}
        missing = [category for category in required if category not in categories]
        if missing:
            raise CheckError(f"no {', '.join(missing)} among the inputs")
        absent = [str(path) for path in list(lef_set.values()) + [path for _, path in inputs] if not path.is_file()]
        if absent:
            raise CheckError("missing inputs: " + ", ".join(absent))
    except CheckError as error:
        print(f"check_withdrawn: FAIL, {error}")
        return 1

    failures = 0
    errors = 0

    # LEF set first
    # It has to define each master that the netlists and the layout use.
    macros = {}
    for path in lef_set.values():
        try:
            found_macros, layers = lef_macros(path)
        except CheckError as error:
            print(f"FAIL LEF {path}: {error}")
            errors += 1
            continue
        for name, size in found_macros.items():
            macros.setdefault(name, size)
        found = [f"macro {name}" for name in sorted(found_macros) if is_withdrawn(name)]
        found += [f"macro {name} with the withdrawn footprint" for name, size in sorted(found_macros.items())
                  if size is not None and same_size(*size) and not is_withdrawn(name)]
        if found:
            print(f"FAIL LEF {path}: {', '.join(found)}")
            failures += 1
        else:
            print(f"ok   LEF {path}: {counted(len(found_macros), 'macro')}" + (f", {layers} layers" if layers else ""))

    for category, path in inputs:
        try:
            if category in ("synthesized netlist", "final netlist"):
                found, unknown, detail = check_netlist(path, macros)
            elif category == "DEF":
                found, unknown, detail = check_def(path, macros)
            elif category == "GDS":
                found, unknown, detail = check_gds(path)
            elif category == "placed database":
                found, unknown, detail = check_odb(path, macros)
            else:
                found_macros, _ = lef_macros(path)
                found = [f"macro {name}" for name in sorted(found_macros) if is_withdrawn(name)]
                found += [f"macro {name} with the withdrawn footprint" for name, size in sorted(found_macros.items())
                          if size is not None and same_size(*size) and not is_withdrawn(name)]
                unknown, detail = [], counted(len(found_macros), "macro")
        except CheckError as error:
            print(f"FAIL {category} {path}: {error}")
            errors += 1
            continue
        if found:
            print(f"FAIL {category} {path}: {', '.join(found)}")
            failures += 1
        elif unknown:
            print(f"FAIL {category} {path}: {counted(len(unknown), 'master')} not in the LEF set: {', '.join(unknown[:5])}")
            failures += 1
        else:
            print(f"ok   {category} {path}: {detail}")

    checked = len(lef_set) + len(inputs)
    if failures or errors:
        print(f"check_withdrawn: FAIL, {failures + errors} of {checked} inputs hold {WITHDRAWN} or its footprint, "
              f"use a master outside the LEF set, or could not be read")
        return 1
    print(f"check_withdrawn: PASS, none of {checked} inputs holds {WITHDRAWN} or its footprint")
    return 0


if __name__ == "__main__":
    sys.exit(main())
