#!/usr/bin/env python3
"""Fail where a named file or folder names a 256x64 memory, which the memory release withdraws."""

import gzip
import re
import struct
import sys
from pathlib import Path

SHAPE = re.compile(rb"[A-Za-z0-9_$]*256x64[A-Za-z0-9_$]*", re.IGNORECASE)

# gds record types that carry a cell name
STRNAME = 0x06
SNAME = 0x12


def read(path):
    data = path.read_bytes()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data


def is_gds(data):
    return len(data) >= 6 and data[:4] == b"\x00\x06\x00\x02"


def gds_names(data, path):
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        if kind in (STRNAME, SNAME):
            yield data[offset + 4:offset + length].rstrip(b"\x00")
        offset += length
        if kind == 0x04:
            return
    raise ValueError(f"{path}: no ENDLIB record")


def findings(path):
    data = read(path)
    if b"256x64" not in data.lower():
        return
    if is_gds(data):
        for name in gds_names(data, path):
            if SHAPE.search(name):
                yield f"{path}: cell {name.decode(errors='replace')}"
        return
    for number, line in enumerate(data.splitlines(), 1):
        for match in SHAPE.finditer(line):
            yield f"{path}:{number}: {match.group().decode(errors='replace')}"


def files_of(argument):
    path = Path(argument)
    if path.is_file():
        return [path]
    if path.is_dir():
        found = sorted(item for item in path.rglob("*") if item.is_file())
        if not found:
            raise ValueError(f"{argument}: empty folder")
        return found
    raise ValueError(f"{argument}: no such file or folder")


def main(arguments):
    if not arguments:
        print("usage: check_withdrawn.py PATH...", file=sys.stderr)
        return 2
    faults = []
    checked = 0
    for argument in arguments:
        try:
            for path in files_of(argument):
                faults.extend(findings(path))
                checked += 1
        except (OSError, ValueError, EOFError, gzip.BadGzipFile) as error:
            print(f"check_withdrawn: {error}", file=sys.stderr)
            return 2
    for fault in faults:
        print(f"withdrawn shape: {fault}")
    if faults:
        print(f"check_withdrawn: FAIL, {len(faults)} references in {checked} files")
        return 1
    print(f"check_withdrawn: PASS, no 256x64 shape in {checked} files")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
