#!/usr/bin/env python3
"""Draw a box round each cell that an ECO added, on the layout picture of the viewer.

The picture is an 8-bit RGBA PNG at 0.1 um a pixel with a margin round the die, as flow/picture.tcl
writes it. The cells and their places (um) are read from the ECO stage's report."""

import argparse
import re
import struct
import sys
import zlib


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"{path}: not a PNG")
    position = 8
    header = None
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour != 6 or interlace:
        sys.exit(f"{path}: only 8-bit RGBA without interlace is read")
    raw = zlib.decompress(compressed)
    stride = width * 4
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for i in range(stride):
            left = line[i - 4] if i >= 4 else 0
            up = previous[i]
            corner = previous[i - 4] if i >= 4 else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                line[i] = (line[i] + (left, up, corner)[distances.index(min(distances))]) & 255
        rows.append(line)
        previous = line
    return width, height, rows


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 6, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--picture", required=True)
    parser.add_argument("--report", required=True, help="the ECO stage's eco.txt")
    parser.add_argument("--die", nargs=2, type=float, required=True, help="die width and height, um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    places = [(float(x), float(y)) for x, y in re.findall(r"^\s+\S+ \S+ at ([\d.]+) ([\d.]+)$",
                                                            open(arguments.report).read(), re.MULTILINE)]
    if not places:
        sys.exit(f"{arguments.report}: no added cell")
    width, height, rows = read_png(arguments.picture)
    margin_x = (width - round(arguments.die[0] * 10)) // 2
    margin_y = (height - round(arguments.die[1] * 10)) // 2
    for x, y in places:
        centre_x = margin_x + round(x * 10)
        centre_y = height - margin_y - round(y * 10)
        for dx in range(-20, 21):
            for dy in range(-20, 21):
                if max(abs(dx), abs(dy)) >= 17:
                    px, py = centre_x + dx, centre_y + dy
                    if 0 <= px < width and 0 <= py < height:
                        rows[py][px * 4:px * 4 + 4] = b"\xff\xff\x00\xff"
    write_png(arguments.out, width, height, rows)
    print(f"mark_picture: {len(places)} cells marked, {arguments.out}")


if __name__ == "__main__":
    main()
