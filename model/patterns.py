# ----------------------------------------------------------------------------
# patterns.py   Test images and overdrive tables for the testbench
# ----------------------------------------------------------------------------

MASK = 0xFFFFFFFF
WIDTH = 400

# Image kinds
MIXED = 0
FLAT  = 1
BINS  = 2


def mix32(value):
    value &= MASK
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK
    value ^= value >> 16
    return value


def mixed_pixel(seed, x, y):
    noise = mix32(seed * 0x9E3779B1 + y * WIDTH + x)
    region = mix32(seed * 0x85EBCA77 + (y >> 2) * 64 + (x >> 3)) & 3
    if region == 0:
        return noise & 0xFFFFFF

    # Gray ramp with a slight tint, so every bin of every zone is reached
    if region == 1:
        value = (x * 3 + y * 7 + seed * 13) & 0xFF
        return (value << 16) | ((value ^ (y & 3)) << 8) | (value ^ (x & 1))

    # Flat group colour with noise of a group's own amplitude
    if region == 2:
        colour = mix32(seed + (y << 12) + (x >> 3))
        amplitude = (2 << ((colour >> 24) % 6)) - 1
        spread = amplitude * 0x010101
        return (colour & 0xFFFFFF & ~spread) | (noise & spread)

    # Hard edges every four pixels
    first = mix32(seed ^ 0x5A5A5A5A ^ (y >> 3)) & 0xFFFFFF
    second = first ^ 0xFFFFFF
    return first if (x >> 2) & 1 else second


def bins_pixel(seed, x, y):
    # Two bins in a run pattern, so one bin is hit 1, 2 and 3 pixels apart
    pattern = (0, 1, 0, 0, 1, 1, 0, 1, 1, 1, 0, 0, 0)
    select = pattern[(x + y * 5) % len(pattern)]
    low = (seed * 8) & 0xF8
    high = (low + 8 * (1 + (seed & 7))) & 0xF8
    value = (high if select else low) | ((x + y) & 7)
    return (value << 16) | ((value >> 1) << 8) | (value >> 2)


def image_pixel(kind, seed, x, y):
    if kind == FLAT:
        return seed & 0xFFFFFF
    if kind == BINS:
        return bins_pixel(seed, x, y)
    return mixed_pixel(seed, x, y)


def image(kind, seed, lines, invert=False):
    flip = 0xFFFFFF if invert else 0
    return [[image_pixel(kind, seed, x, y) ^ flip for x in range(WIDTH)] for y in range(lines)]


# Overdrive tables
def table_point(seed, color, a, b):
    """T[a][b] of one colour: output for current 16a and previous 16b."""
    current = min(16 * a, 255)
    previous = min(16 * b, 255)
    gain = 4 + color + (seed & 3)
    boost = (((current - previous) * gain + 8 * 4096) >> 3) - 4096
    noise = mix32(seed * 0x27D4EB2F + (color << 16) + (a << 8) + b) % 7 - 3
    return min(max(current + boost + noise, 0), 255)


def table_cell(seed, color, cell):
    """32-bit cell word n = 16i + j: {T[i+1][j+1], T[i+1][j], T[i][j+1], T[i][j]}."""
    i, j = cell >> 4, cell & 15
    return (table_point(seed, color, i + 1, j + 1) << 24 | table_point(seed, color, i + 1, j) << 16
            | table_point(seed, color, i, j + 1) << 8 | table_point(seed, color, i, j))
