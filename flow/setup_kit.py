#!/usr/bin/env python3
"""Run-time copy of the ASAP7 platform without the withdrawn fakeram7_256x256."""

import argparse
import gzip
import hashlib
import json
import os
import shutil
import sys
from pathlib import Path

WITHDRAWN = "fakeram7_256x256"
MANIFEST = ".kit_manifest.json"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def wanted_files(source):
    files = {}
    for path in sorted(source.rglob("*")):
        if path.is_dir():
            continue
        relative = path.relative_to(source).as_posix()
        if WITHDRAWN in path.name:
            continue
        files[relative] = path
    return files


def copy_is_current(source_hashes, target):
    manifest_path = target / MANIFEST
    if not manifest_path.is_file():
        return False
    try:
        recorded = json.loads(manifest_path.read_text())
    except json.JSONDecodeError:
        return False
    if recorded != source_hashes:
        return False
    present = {
        path.relative_to(target).as_posix()
        for path in target.rglob("*")
        if path.is_file() and path.name != MANIFEST
    }
    if present != set(source_hashes):
        return False
    return all(digest(target / name) == value for name, value in source_hashes.items())


def references_to_withdrawn(target):
    found = []
    for path in target.rglob("*"):
        if not path.is_file() or path.name == MANIFEST:
            continue
        if WITHDRAWN in path.name:
            found.append(path)
            continue
        content = gzip.decompress(path.read_bytes()) if path.suffix == ".gz" else path.read_bytes()
        if WITHDRAWN.encode() in content:
            found.append(path)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--target", default="build/kit/asap7")
    options = parser.parse_args()

    source = Path(options.source)
    target = Path(options.target)
    if not (source / "config.mk").is_file():
        sys.exit(f"setup_kit: no ASAP7 platform at {source}")

    files = wanted_files(source)
    withdrawn = [p for p in source.rglob("*") if WITHDRAWN in p.name]
    source_hashes = {name: digest(path) for name, path in files.items()}

    if copy_is_current(source_hashes, target):
        print(f"setup_kit: {target} is up to date ({len(files)} files)")
        return

    # Rebuild from scratch, so no stale view of the withdrawn macro survives
    if target.exists():
        shutil.rmtree(target)
    for name, path in files.items():
        destination = target / name
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(path, destination)

    leftovers = references_to_withdrawn(target)
    if leftovers:
        sys.exit("setup_kit: the copy still names " + WITHDRAWN + ": " + ", ".join(map(str, leftovers)))

    (target / MANIFEST).write_text(json.dumps(source_hashes, indent=1, sort_keys=True))
    print(f"setup_kit: copied {len(files)} files to {target}, left out {len(withdrawn)}:")
    for path in sorted(withdrawn):
        print(f"  {path.relative_to(source)}")


if __name__ == "__main__":
    main()
