#!/usr/bin/env python3
"""Fail when a netlist or layout names the withdrawn SRAM fakeram7_256x256.

Arguments are files (.v, .def, .odb, .gds, .gds.gz) or folders, searched for those files.
An .odb is read in OpenROAD, so both its instances and the masters of its libraries count.
"""

import gzip
import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

WITHDRAWN = "fakeram7_256x256"
SUFFIXES = (".v", ".def", ".odb", ".gds", ".gds.gz")

ODB_QUERY = """
import sys, odb
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
found = [lib.getName() + "/" + master.getName() for lib in database.getLibs()
         for master in lib.getMasters() if "{name}" in master.getName()]
chip = database.getChip()
if chip is not None:
    found += [inst.getName() for inst in chip.getBlock().getInsts() if "{name}" in inst.getMaster().getName()]
print("WITHDRAWN " + " ".join(found) if found else "CLEAN")
""".format(name=WITHDRAWN)


def collect(arguments):
    files = []
    for argument in arguments:
        path = Path(argument)
        if path.is_dir():
            files += sorted(p for p in path.rglob("*") if p.is_file() and p.name.endswith(SUFFIXES))
        elif path.is_file():
            files.append(path)
        else:
            sys.exit(f"check_withdrawn: {argument} does not exist")
    return list(dict.fromkeys(path.resolve() for path in files))


def names_withdrawn(path, openroad):
    if path.name.endswith(".odb"):
        with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
            script.write(ODB_QUERY)
        try:
            result = subprocess.run([openroad, "-python", "-exit", "-no_splash", script.name, str(path)],
                                    capture_output=True, text=True, timeout=600)
        finally:
            os.unlink(script.name)
        verdict = [line for line in result.stdout.splitlines() if line.startswith(("WITHDRAWN", "CLEAN"))]
        if result.returncode != 0 or not verdict:
            sys.exit(f"check_withdrawn: could not read {path}: {result.stderr.strip()[-300:]}")
        return verdict[0].startswith("WITHDRAWN"), verdict[0]
    content = gzip.decompress(path.read_bytes()) if path.name.endswith(".gz") else path.read_bytes()
    return WITHDRAWN.encode() in content, ""


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_withdrawn.py FILE_OR_FOLDER...")
    files = collect(sys.argv[1:])
    if not files:
        sys.exit("check_withdrawn: no netlist or layout to check")
    openroad = shutil.which("openroad")
    if any(f.name.endswith(".odb") for f in files) and openroad is None:
        sys.exit("check_withdrawn: openroad is needed to read .odb files")

    bad = []
    for path in files:
        found, detail = names_withdrawn(path, openroad)
        print(f"{'FAIL' if found else 'ok  '} {path} {detail if found else ''}".rstrip())
        if found:
            bad.append(path)
    if bad:
        sys.exit(f"check_withdrawn: {len(bad)} of {len(files)} files name {WITHDRAWN}")
    print(f"check_withdrawn: none of {len(files)} files names {WITHDRAWN}")


main()
