#!/usr/bin/env python3
"""Copy a GDS or SPEF view with its write dates cleared, so that every build
of one layout gives the same bytes.

GDS: the modification and access dates of the library (BGNLIB) and of each
structure (BGNSTR) are written as zeros, the way GDS writers put down a file
without a date. SPEF: the *DATE line is written as *DATE "". Nothing else is
changed.

Usage: view_dates.py gds|spef IN OUT
"""

import struct
import sys
from pathlib import Path

GDS_BGNLIB = 0x01
GDS_BGNSTR = 0x05
GDS_ENDLIB = 0x04
GDS_DATES = bytes(24)


def fail(message):
    sys.exit(f"view_dates: {message}")


def clear_gds(data):
    data = bytearray(data)
    offset = 0
    dated = 0
    while offset < len(data):
        if offset + 4 > len(data):
            fail(f"record header cut off at byte {offset}")
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            fail(f"record of {length} bytes at byte {offset} runs past the end or is too short")
        if record in (GDS_BGNLIB, GDS_BGNSTR):
            if length != 4 + len(GDS_DATES):
                fail(f"date record of {length} bytes at byte {offset}")
            data[offset + 4:offset + length] = GDS_DATES
            dated += 1
        offset += length
        if record == GDS_ENDLIB:
            break
    else:
        fail("no ENDLIB record")
    if dated == 0 or data[0:4] != b"\x00\x06\x00\x02":
        fail("not a GDS stream (no HEADER or no BGNLIB)")
    return bytes(data), dated


def clear_spef(data):
    start = data.find(b"\n*DATE ", 0, 4096) + 1
    if start == 0:
        fail("no *DATE line in the SPEF header")
    end = data.index(b"\n", start)
    return data[:start] + b'*DATE ""' + data[end:], 1


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("gds", "spef"):
        sys.exit(__doc__)
    kind, source, target = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    clear = clear_gds if kind == "gds" else clear_spef
    data, dated = clear(source.read_bytes())
    target.write_bytes(data)
    print(f"view_dates: {target}, {dated} dated records cleared")


if __name__ == "__main__":
    main()
