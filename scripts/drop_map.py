#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_map.py   Static drop map of one rail as a PNG
# ----------------------------------------------------------------------------

import argparse
import csv
import struct
import zlib

# ----------------------------------------------------------------------------
# Font, 5 x 7
# ----------------------------------------------------------------------------

GLYPHS = {
    "0": [" ### ", "#   #", "#  ##", "# # #", "##  #", "#   #", " ### "],
    "1": ["  #  ", " ##  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "],
    "2": [" ### ", "#   #", "    #", "   # ", "  #  ", " #   ", "#####"],
    "3": ["#####", "   # ", "  #  ", "   # ", "    #", "#   #", " ### "],
    "4": ["   # ", "  ## ", " # # ", "#  # ", "#####", "   # ", "   # "],
    "5": ["#####", "#    ", "#### ", "    #", "    #", "#   #", " ### "],
    "6": ["  ## ", " #   ", "#    ", "#### ", "#   #", "#   #", " ### "],
    "7": ["#####", "    #", "   # ", "  #  ", " #   ", " #   ", " #   "],
    "8": [" ### ", "#   #", "#   #", " ### ", "#   #", "#   #", " ### "],
    "9": [" ### ", "#   #", "#   #", " ####", "    #", "   # ", " ##  "],
    "A": [" ### ", "#   #", "#   #", "#####", "#   #", "#   #", "#   #"],
    "B": ["#### ", "#   #", "#   #", "#### ", "#   #", "#   #", "#### "],
    "C": [" ### ", "#   #", "#    ", "#    ", "#    ", "#   #", " ### "],
    "D": ["#### ", "#   #", "#   #", "#   #", "#   #", "#   #", "#### "],
    "E": ["#####", "#    ", "#    ", "#### ", "#    ", "#    ", "#####"],
    "F": ["#####", "#    ", "#    ", "#### ", "#    ", "#    ", "#    "],
    "G": [" ### ", "#   #", "#    ", "# ###", "#   #", "#   #", " ####"],
    "H": ["#   #", "#   #", "#   #", "#####", "#   #", "#   #", "#   #"],
    "I": [" ### ", "  #  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "],
    "J": ["  ###", "   # ", "   # ", "   # ", "   # ", "#  # ", " ##  "],
    "K": ["#   #", "#  # ", "# #  ", "##   ", "# #  ", "#  # ", "#   #"],
    "L": ["#    ", "#    ", "#    ", "#    ", "#    ", "#    ", "#####"],
    "M": ["#   #", "## ##", "# # #", "# # #", "#   #", "#   #", "#   #"],
    "N": ["#   #", "#   #", "##  #", "# # #", "#  ##", "#   #", "#   #"],
    "O": [" ### ", "#   #", "#   #", "#   #", "#   #", "#   #", " ### "],
    "P": ["#### ", "#   #", "#   #", "#### ", "#    ", "#    ", "#    "],
    "Q": [" ### ", "#   #", "#   #", "#   #", "# # #", "#  # ", " ## #"],
    "R": ["#### ", "#   #", "#   #", "#### ", "# #  ", "#  # ", "#   #"],
    "S": [" ####", "#    ", "#    ", " ### ", "    #", "    #", "#### "],
    "T": ["#####", "  #  ", "  #  ", "  #  ", "  #  ", "  #  ", "  #  "],
    "U": ["#   #", "#   #", "#   #", "#   #", "#   #", "#   #", " ### "],
    "V": ["#   #", "#   #", "#   #", "#   #", "#   #", " # # ", "  #  "],
    "W": ["#   #", "#   #", "#   #", "# # #", "# # #", "# # #", " # # "],
    "X": ["#   #", "#   #", " # # ", "  #  ", " # # ", "#   #", "#   #"],
    "Y": ["#   #", "#   #", " # # ", "  #  ", "  #  ", "  #  ", "  #  "],
    "Z": ["#####", "    #", "   # ", "  #  ", " #   ", "#    ", "#####"],
    "a": ["     ", "     ", " ### ", "    #", " ####", "#   #", " ####"],
    "b": ["#    ", "#    ", "# ## ", "##  #", "#   #", "#   #", "#### "],
    "c": ["     ", "     ", " ### ", "#    ", "#    ", "#   #", " ### "],
    "d": ["    #", "    #", " ## #", "#  ##", "#   #", "#   #", " ####"],
    "e": ["     ", "     ", " ### ", "#   #", "#####", "#    ", " ### "],
    "f": ["  ## ", " #  #", " #   ", "###  ", " #   ", " #   ", " #   "],
    "g": ["     ", " ####", "#   #", "#   #", " ####", "    #", " ### "],
    "h": ["#    ", "#    ", "# ## ", "##  #", "#   #", "#   #", "#   #"],
    "i": ["  #  ", "     ", " ##  ", "  #  ", "  #  ", "  #  ", " ### "],
    "j": ["   # ", "     ", "  ## ", "   # ", "   # ", "#  # ", " ##  "],
    "k": ["#    ", "#    ", "#  # ", "# #  ", "##   ", "# #  ", "#  # "],
    "l": [" ##  ", "  #  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "],
    "m": ["     ", "     ", "## # ", "# # #", "# # #", "#   #", "#   #"],
    "n": ["     ", "     ", "# ## ", "##  #", "#   #", "#   #", "#   #"],
    "o": ["     ", "     ", " ### ", "#   #", "#   #", "#   #", " ### "],
    "p": ["     ", "     ", "#### ", "#   #", "#### ", "#    ", "#    "],
    "q": ["     ", "     ", " ## #", "#  ##", " ####", "    #", "    #"],
    "r": ["     ", "     ", "# ## ", "##  #", "#    ", "#    ", "#    "],
    "s": ["     ", "     ", " ### ", "#    ", " ### ", "    #", "#### "],
    "t": [" #   ", " #   ", "###  ", " #   ", " #   ", " #  #", "  ## "],
    "u": ["     ", "     ", "#   #", "#   #", "#   #", "#  ##", " ## #"],
    "v": ["     ", "     ", "#   #", "#   #", "#   #", " # # ", "  #  "],
    "w": ["     ", "     ", "#   #", "#   #", "# # #", "# # #", " # # "],
    "x": ["     ", "     ", "#   #", " # # ", "  #  ", " # # ", "#   #"],
    "y": ["     ", "     ", "#   #", "#   #", " ####", "    #", " ### "],
    "z": ["     ", "     ", "#####", "   # ", "  #  ", " #   ", "#####"],
    " ": ["     "] * 7,
    ".": ["     ", "     ", "     ", "     ", "     ", " ##  ", " ##  "],
    ",": ["     ", "     ", "     ", "     ", " ##  ", "  #  ", " #   "],
    "-": ["     ", "     ", "     ", " ### ", "     ", "     ", "     "],
    "(": ["   # ", "  #  ", " #   ", " #   ", " #   ", "  #  ", "   # "],
    ")": [" #   ", "  #  ", "   # ", "   # ", "   # ", "  #  ", " #   "],
    "%": ["##   ", "##  #", "   # ", "  #  ", " #   ", "#  ##", "   ##"],
    ":": ["     ", " ##  ", " ##  ", "     ", " ##  ", " ##  ", "     "],
    "/": ["     ", "    #", "   # ", "  #  ", " #   ", "#    ", "     "],
    "=": ["     ", "     ", "#####", "     ", "#####", "     ", "     "],
    "+": ["     ", "  #  ", "  #  ", "#####", "  #  ", "  #  ", "     "],
}

# ----------------------------------------------------------------------------
# Palette
# ----------------------------------------------------------------------------

WHITE, BLACK, EMPTY, MACRO, PAD, MARK = range(6)
FIXED = [(255, 255, 255), (0, 0, 0), (225, 225, 225), (150, 150, 150), (255, 255, 255), (255, 0, 255)]
LEVELS = 200
STOPS = [(0.0, (49, 54, 149)), (0.25, (69, 117, 180)), (0.45, (171, 217, 233)),
         (0.6, (254, 224, 144)), (0.8, (244, 109, 67)), (1.0, (165, 0, 38))]


def ramp(fraction):
    for (low, low_color), (high, high_color) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_color, high_color))
    return STOPS[-1][1]


PALETTE = FIXED + [ramp(level / (LEVELS - 1)) for level in range(LEVELS)]


def level_index(fraction):
    return len(FIXED) + min(LEVELS - 1, max(0, int(fraction * (LEVELS - 1) + 0.5)))


# ----------------------------------------------------------------------------
# Canvas
# ----------------------------------------------------------------------------

class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray([WHITE]) * (width * height)

    def set(self, x, y, color):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y * self.width + x] = color

    def fill(self, x0, y0, x1, y1, color):
        for y in range(max(0, y0), min(self.height, y1 + 1)):
            for x in range(max(0, x0), min(self.width, x1 + 1)):
                self.pixels[y * self.width + x] = color

    def frame(self, x0, y0, x1, y1, color, width=1):
        for step in range(width):
            self.fill(x0 + step, y0 + step, x1 - step, y0 + step, color)
            self.fill(x0 + step, y1 - step, x1 - step, y1 - step, color)
            self.fill(x0 + step, y0 + step, x0 + step, y1 - step, color)
            self.fill(x1 - step, y0 + step, x1 - step, y1 - step, color)

    def text(self, x, y, words, color=BLACK, scale=1):
        for char in words:
            glyph = GLYPHS.get(char, GLYPHS[" "])
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        self.fill(x + column * scale, y + row * scale,
                                  x + column * scale + scale - 1, y + row * scale + scale - 1, color)
            x += 6 * scale
        return x

    def write_png(self, path, comment):
        rows = b"".join(b"\x00" + bytes(self.pixels[y * self.width:(y + 1) * self.width])
                        for y in range(self.height))

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
        palette = b"".join(bytes(color) for color in PALETTE)
        with open(path, "wb") as file:
            file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette)
                       + chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1"))
                       + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True, help="voltage CSV of the rail")
    parser.add_argument("--macros", required=True, help="die and macro boxes with their pin edges")
    parser.add_argument("--sources", required=True, help="supply pad sources of the rail")
    parser.add_argument("--supply", type=float, required=True, help="volts of the rail, 0 for ground")
    parser.add_argument("--nominal", type=float, default=1.2, help="volts that a percentage is taken of")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=560, help="pixels across the die")
    args = parser.parse_args()

    macros = []
    die = None
    with open(args.macros) as file:
        for line in file:
            name, master, x0, y0, x1, y1, edge = line.split()
            box = (float(x0), float(y0), float(x1), float(y1))
            if name == "die":
                die = box
            else:
                macros.append((box, edge))
    if die is None:
        raise SystemExit(f"drop_map: no die line in {args.macros}")

    size = args.size
    scale = size / max(die[2] - die[0], die[3] - die[1])
    left, top = 16, 40

    def pixel(x, y):
        return left + int((x - die[0]) * scale), top + size - 1 - int((y - die[1]) * scale)

    # Worst drop of each pixel
    drops = {}
    worst = (-1.0, 0.0, 0.0, "")
    with open(args.voltages) as file:
        reader = csv.reader(file)
        next(reader)
        for instance, terminal, layer, x, y, volts in reader:
            x, y = float(x), float(y)
            drop = abs(args.supply - float(volts))
            key = pixel(x, y)
            if drop > drops.get(key, -1.0):
                drops[key] = drop
            if drop > worst[0]:
                worst = (drop, x, y, instance)
    if worst[0] < 0:
        raise SystemExit(f"drop_map: no voltage in {args.voltages}")

    # The scale ends at the next whole millivolt above the worst drop
    top_mv = max(1, int(worst[0] * 1000.0) + 1)
    canvas = Canvas(left + size + 150, top + size + 44)
    canvas.fill(left, top, left + size - 1, top + size - 1, EMPTY)
    # Rows of cells are finer than the pixels, so a pixel without a pin takes
    # the worse of its neighbours above and below
    for (x, y), drop in list(drops.items()):
        for neighbour in ((x, y - 1), (x, y + 1)):
            if neighbour not in drops:
                drops[neighbour] = drop
    for (x, y), drop in drops.items():
        canvas.set(x, y, level_index(drop * 1000.0 / top_mv))

    # Macros with a thick line on their pin edge
    for (x0, y0, x1, y1), edge in macros:
        px0, py1 = pixel(x0, y0)
        px1, py0 = pixel(x1, y1)
        canvas.fill(px0 + 1, py0 + 1, px1 - 1, py1 - 1, MACRO)
        canvas.frame(px0, py0, px1, py1, BLACK)
        edges = {"south": (px0, py1 - 3, px1, py1), "north": (px0, py0, px1, py0 + 3),
                 "west": (px0, py0, px0 + 3, py1), "east": (px1 - 3, py0, px1, py1)}
        if edge in edges:
            canvas.fill(*edges[edge], BLACK)

    # Supply pads and the worst place
    with open(args.sources) as file:
        for line in file:
            x, y, side, volts = (float(value) for value in line.split(","))
            px, py = pixel(x, y)
            half = max(3, int(side * scale / 2))
            canvas.fill(px - half, py - half, px + half, py + half, BLACK)
            canvas.fill(px - half + 2, py - half + 2, px + half - 2, py + half - 2, PAD)
    px, py = pixel(worst[1], worst[2])
    for step in range(-7, 8):
        canvas.fill(px + step, py - 1, px + step, py + 1, MARK)
        canvas.fill(px - 1, py + step, px + 1, py + step, MARK)

    # Title, scale and legend
    canvas.text(left, 10, args.title, scale=2)
    bar_left = left + size + 24
    for row in range(size):
        canvas.fill(bar_left, top + row, bar_left + 20, top + row, level_index(1.0 - row / (size - 1)))
    canvas.frame(bar_left, top, bar_left + 20, top + size - 1, BLACK)
    for tick in range(0, 5):
        millivolts = top_mv * tick / 4
        y = top + size - 1 - int((size - 1) * tick / 4)
        canvas.fill(bar_left + 21, y, bar_left + 25, y, BLACK)
        canvas.text(bar_left + 29, y - 3, f"{millivolts:g} mV")
    canvas.text(bar_left - 4, top + size + 8, "drop")
    canvas.text(left, top + size + 8,
                f"worst {worst[0] * 1000.0:.2f} mV ({worst[0] / args.nominal * 100.0:.2f}%) at "
                f"({worst[1]:.1f}, {worst[2]:.1f}) um, cross")
    canvas.text(left, top + size + 22, "grey: SRAM, thick edge: its pins, squares: supply pads")
    canvas.write_png(args.out, f"Generated by scripts/drop_map.py from {args.voltages}")
    print(f"drop_map: {args.out} worst {worst[0] * 1000.0:.3f} mV at ({worst[1]:.2f}, {worst[2]:.2f}) {worst[3]}")


if __name__ == "__main__":
    main()
