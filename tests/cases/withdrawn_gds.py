#!/usr/bin/env python3
"""Write a small GDS whose top cell places the withdrawn fakeram_256x64."""

import struct
import sys


def record(kind, datatype, payload=b""):
    if len(payload) % 2:
        payload += b"\x00"
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def name(kind, text):
    return record(kind, 0x06, text.encode())


stamp = struct.pack(">12h", *([2024, 1, 1, 0, 0, 0] * 2))
units = bytes.fromhex("3e4189374bc6a7f0") + bytes.fromhex("3944b82fa09b5a54")

layout = b"".join([
    record(0x00, 0x02, struct.pack(">h", 600)),
    record(0x01, 0x02, stamp),
    name(0x02, "withdrawn"),
    record(0x03, 0x05, units),
    record(0x05, 0x02, stamp),
    name(0x06, "fakeram_256x64"),
    record(0x07, 0x00),
    record(0x05, 0x02, stamp),
    name(0x06, "top"),
    record(0x0A, 0x00),
    name(0x12, "fakeram_256x64"),
    record(0x10, 0x03, struct.pack(">2i", 0, 0)),
    record(0x11, 0x00),
    record(0x07, 0x00),
    record(0x04, 0x00),
])

with open(sys.argv[1], "wb") as output:
    output.write(layout)
