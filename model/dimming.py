# ----------------------------------------------------------------------------
# dimming.py   Reference model of the zone histogram and percentile
# ----------------------------------------------------------------------------

from codec import channels

ZONES = 16
BINS = 32


def zone(x, y):
    return (y // 60) * 4 + x // 100


def bin_of(value):
    return max(channels(value)) >> 3


def histogram(frame):
    """Counts per word 32 z + b over the frame's lines."""
    counts = [0] * (ZONES * BINS)
    for y, row in enumerate(frame):
        for x, value in enumerate(row):
            counts[zone(x, y) * BINS + bin_of(value)] += 1
    return counts


def level(bins):
    total = sum(bins)
    if total == 0:
        return 0
    running = 0
    for b, count in enumerate(bins):
        running += count
        if 100 * running >= 99 * total:
            return 8 * b + 7
    return 8 * (BINS - 1) + 7


def levels(counts):
    return [level(counts[z * BINS:(z + 1) * BINS]) for z in range(ZONES)]
