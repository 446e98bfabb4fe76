# ----------------------------------------------------------------------------
# overdrive.py   Reference model of bilinear overdrive with bypass
# ----------------------------------------------------------------------------

from codec import channels, pixel


def interpolate(cell_word, current, previous):
    c00 = cell_word & 0xFF
    c01 = (cell_word >> 8) & 0xFF
    c10 = (cell_word >> 16) & 0xFF
    c11 = (cell_word >> 24) & 0xFF
    fx = current & 15
    fy = previous & 15
    total = (c00 * (16 - fx) * (16 - fy) + c10 * fx * (16 - fy) + c01 * (16 - fx) * fy + c11 * fx * fy + 128)
    return total >> 8


def cell_index(current, previous):
    return (current >> 4) * 16 + (previous >> 4)


def channel(cells, current, previous, bound, bypass):
    """cells: 256 cell words of one colour in the active set."""
    if bypass and abs(current - previous) <= bound:
        return current
    return interpolate(cells[cell_index(current, previous)], current, previous)


def apply(tables, current, previous, bound, enabled, bypass):
    """tables: three lists of 256 cell words (R, G, B); pixels are 24-bit."""
    if not enabled:
        return current
    out = [channel(tables[c], cur, prev, bound, bypass)
           for c, (cur, prev) in enumerate(zip(channels(current), channels(previous)))]
    return pixel(*out)
