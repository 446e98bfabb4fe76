#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# png_title.py   Title band above a layout picture
# ----------------------------------------------------------------------------

import argparse
import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drop_map import GLYPHS  # noqa: E402

BAND = 28
SCALE = 2


def fail(text):
    print(f"png_title: FAIL {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# PNG reading, 8-bit RGB or RGBA, not interlaced
# ----------------------------------------------------------------------------

def read_png(path):
    with open(path, "rb") as file:
        data = file.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path} is no PNG")
    position = 8
    header = None
    compressed = b""
    while position < len(data):
        length, = struct.unpack(">I", data[position:position + 4])
        kind = data[position + 4:position + 8]
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    if header is None:
        fail(f"{path} has no header")
    width, height, depth, color, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(color)
    if depth != 8 or channels is None or interlace:
        fail(f"{path}: only 8-bit RGB or RGBA without interlace is read (depth {depth}, color type {color})")
    raw = zlib.decompress(compressed)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for y in range(height):
        kind = raw[y * (stride + 1)]
        line = bytearray(raw[y * (stride + 1) + 1:(y + 1) * (stride + 1)])
        for x in range(stride):
            left = line[x - channels] if x >= channels else 0
            up = previous[x]
            corner = previous[x - channels] if x >= channels else 0
            if kind == 1:
                line[x] = (line[x] + left) & 0xFF
            elif kind == 2:
                line[x] = (line[x] + up) & 0xFF
            elif kind == 3:
                line[x] = (line[x] + (left + up) // 2) & 0xFF
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                nearest = (left, up, corner)[distances.index(min(distances))]
                line[x] = (line[x] + nearest) & 0xFF
            elif kind != 0:
                fail(f"{path}: unknown filter {kind} in row {y}")
        rows.append(bytes(line[x] for x in range(stride) if x % channels < 3))
        previous = line
    return width, height, rows


# ----------------------------------------------------------------------------
# Title band and PNG writing
# ----------------------------------------------------------------------------

def title_rows(width, title):
    band = [bytearray(width * 3) for _ in range(BAND)]
    x = 8
    for char in title:
        glyph = GLYPHS.get(char)
        if glyph is None:
            fail(f"no glyph for {char!r}")
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit != "#":
                    continue
                for dy in range(SCALE):
                    for dx in range(SCALE):
                        px = x + column * SCALE + dx
                        py = 7 + row * SCALE + dy
                        if px < width:
                            band[py][px * 3:px * 3 + 3] = b"\xff\xff\xff"
        x += 6 * SCALE
    return [bytes(row) for row in band]


def write_png(path, width, rows):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, len(rows), 8, 2, 0, 0, 0)
    raw = b"".join(b"\x00" + row for row in rows)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                   + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Adds a title band above a PNG picture")
    parser.add_argument("picture")
    parser.add_argument("title")
    args = parser.parse_args()
    width, height, rows = read_png(args.picture)
    write_png(args.picture, width, title_rows(width, args.title) + rows)
    print(f"png_title: {args.picture} titled '{args.title}', {width} x {height + BAND}")


if __name__ == "__main__":
    main()
