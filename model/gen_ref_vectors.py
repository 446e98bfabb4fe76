#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_ref_vectors.py   Vectors that hold the bench functions to the model
# ----------------------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import codec
import dimming
import link
import overdrive
import patterns
import tcon

OUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "ref")


def write(name, rows):
    with open(os.path.join(OUT, name), "w") as handle:
        for row in rows:
            handle.write(row + "\n")
    print(f"{name}: {len(rows)} vectors")


def pack_pixels(pixels):
    value = 0
    for p, pixel in enumerate(pixels):
        value |= pixel << (24 * p)
    return value


def groups(rng, count):
    """Groups of every image kind, plus random and extreme ones."""
    out = []
    for n in range(count):
        pick = n % 5
        if pick == 0:
            out.append([rng.randrange(1 << 24) for _ in range(8)])
        elif pick == 1:
            out.append([rng.choice((0, 0xFFFFFF, 0x00FF00, 0xFF00FF)) for _ in range(8)])
        else:
            kind = (patterns.MIXED, patterns.FLAT, patterns.BINS)[pick - 2]
            seed, x, y = rng.randrange(1 << 16), rng.randrange(50) * 8, rng.randrange(240)
            flip = 0xFFFFFF if rng.random() < 0.5 else 0
            out.append([patterns.image_pixel(kind, seed, x + i, y) ^ flip for i in range(8)])
    return out


def main():
    os.makedirs(OUT, exist_ok=True)
    rng = random.Random(2024)

    # Codec: group, word, error; and a decode of a random word
    rows = []
    for group in groups(rng, 2000):
        word, _, error = codec.encode_detail(group)
        rows.append(f"{pack_pixels(group):048x}{word:016x}{error:02x}")
    write("codec_encode.hex", rows)

    rows = []
    for _ in range(500):
        word = rng.randrange(1 << 64) & ~1
        pixels, bound = codec.decode(word)
        rows.append(f"{word:016x}{pack_pixels(pixels):048x}{bound:02x}")
    write("codec_decode.hex", rows)

    # Overdrive: cell word, current, previous, bound, bypass, output
    rows = []
    for _ in range(2000):
        cell = rng.randrange(1 << 32)
        current, previous = rng.randrange(256), rng.randrange(256)
        if rng.random() < 0.3:
            previous = min(max(current + rng.randrange(-8, 9), 0), 255)
        bound = rng.choice(codec.BOUNDS)
        bypass = rng.randrange(2)
        cells = {overdrive.cell_index(current, previous): cell}
        out = overdrive.channel(cells, current, previous, bound, bypass)
        rows.append(f"{cell:08x}{current:02x}{previous:02x}{bound:02x}{bypass:01x}{out:02x}")
    write("overdrive.hex", rows)

    # Percentile: 32 counts of 16 bits, level
    rows = []
    for n in range(300):
        if n % 4 == 0:
            bins = [0] * 32
            bins[rng.randrange(32)] = rng.randrange(1, 6001)
        else:
            bins = [rng.randrange(0, 400) if rng.random() < 0.5 else 0 for _ in range(32)]
        value = 0
        for b, count in enumerate(bins):
            value |= count << (16 * b)
        rows.append(f"{value:0128x}{dimming.level(bins):02x}")
    write("percentile.hex", rows)

    # Patterns and line CRC: kind, seed, invert, y, pixel 0..399 checksum pieces, CRC
    rows = []
    for n in range(120):
        kind = n % 3
        seed = rng.randrange(1 << 24)
        invert = rng.randrange(2)
        y = rng.randrange(240)
        row = [patterns.image_pixel(kind, seed, x, y) ^ (0xFFFFFF if invert else 0) for x in range(400)]
        crc = link.crc16(link.line_words(row))
        x = rng.randrange(400)
        rows.append(f"{kind:01x}{seed:06x}{invert:01x}{y:02x}{x:03x}{row[x]:06x}{crc:04x}")
    write("patterns.hex", rows)

    # Table points: seed, colour, cell, cell word
    rows = []
    for _ in range(300):
        seed, color, cell = rng.randrange(1 << 16), rng.randrange(3), rng.randrange(256)
        rows.append(f"{seed:04x}{color:01x}{cell:02x}{patterns.table_cell(seed, color, cell):08x}")
    write("tables.hex", rows)

    # Frames: two 4-line frames with overdrive, then the histogram levels and a store frame
    model = tcon.Tcon()
    for set_index in range(2):
        for color in range(3):
            for cell in range(256):
                model.tables[set_index][color][cell] = patterns.table_cell(11 + set_index, color, cell)
    model.od_enable = True
    first = patterns.image(patterns.MIXED, 77, 4)
    model.link_frame(first)
    second = patterns.image(patterns.MIXED, 77, 4, invert=True)
    output = model.link_frame(second)
    store = model.store_frame(4)
    rows = [f"{output[y][x]:06x}{store[y][x]:06x}" for y in range(4) for x in range(400)]
    rows += [f"{level:06x}{0:06x}" for level in model.levels]
    write("frames.hex", rows)

    # Coverage of the workload images: every zone and bin in both frames
    for invert in (False, True):
        frame = patterns.image(patterns.MIXED, 1, 240, invert)
        counts = dimming.histogram(frame)
        missing = sum(1 for c in counts if c == 0)
        assert missing == 0, f"workload image misses {missing} zone bins (invert {invert})"
    print("workload images hit every zone and bin")


if __name__ == "__main__":
    main()
