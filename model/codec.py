# ----------------------------------------------------------------------------
# codec.py   Reference model of the 3:1 frame-store codec
# ----------------------------------------------------------------------------

STEPS  = (1, 2, 4, 6, 10, 16, 32, 64)
BOUNDS = tuple(max(step, 2) for step in STEPS)
GROUP_PIXELS = 8
CHANNELS = 3


def channels(pixel):
    return ((pixel >> 16) & 0xFF, (pixel >> 8) & 0xFF, pixel & 0xFF)


def pixel(red, green, blue):
    return (red << 16) | (green << 8) | blue


def clamp(value):
    return min(max(value, 0), 255)


def level(code, step):
    return (-3 * step, -step, step, 3 * step)[code]


def quantize(diff, step):
    if diff < -2 * step:
        return 0
    if diff < 0:
        return 1
    if diff < 2 * step:
        return 2
    return 3


# Candidate encoding
def encode_candidate(pixels, q):
    """Returns (base, codes, error) for quantizer q; codes[p-1][c] for p = 1..7."""
    step = STEPS[q]
    samples = [channels(p) for p in pixels]
    base = [samples[0][c] >> 2 for c in range(CHANNELS)]
    rec = [b * 4 + 2 for b in base]
    error = max(abs(samples[0][c] - rec[c]) for c in range(CHANNELS))
    codes = []
    for p in range(1, GROUP_PIXELS):
        row = []
        for c in range(CHANNELS):
            code = quantize(samples[p][c] - rec[c], step)
            rec[c] = clamp(rec[c] + level(code, step))
            error = max(error, abs(samples[p][c] - rec[c]))
            row.append(code)
        codes.append(row)
    return base, codes, error


def pack(q, base, codes):
    word = q << 61
    word |= base[0] << 55 | base[1] << 49 | base[2] << 43
    for p in range(1, GROUP_PIXELS):
        for c in range(CHANNELS):
            k = (p - 1) * 3 + c
            word |= codes[p - 1][c] << (41 - 2 * k)
    return word


def encode_detail(pixels):
    """Encodes eight 24-bit pixels; returns (word, q, error of the chosen candidate)."""
    assert len(pixels) == GROUP_PIXELS
    best = None
    for q in range(len(STEPS)):
        base, codes, error = encode_candidate(pixels, q)
        if error > BOUNDS[q] and q != len(STEPS) - 1:
            continue
        if best is None or error < best[2]:
            best = (q, pack(q, base, codes), error)
    q, word, error = best
    return word, q, error


def encode(pixels):
    return encode_detail(pixels)[0]


# Decoding
def decode(word):
    """Decodes a 64-bit word; returns (eight 24-bit pixels, error bound)."""
    q = (word >> 61) & 7
    step = STEPS[q]
    base = [(word >> 55) & 0x3F, (word >> 49) & 0x3F, (word >> 43) & 0x3F]
    rec = [b * 4 + 2 for b in base]
    pixels = [pixel(*rec)]
    for p in range(1, GROUP_PIXELS):
        for c in range(CHANNELS):
            k = (p - 1) * 3 + c
            code = (word >> (41 - 2 * k)) & 3
            rec[c] = clamp(rec[c] + level(code, step))
        pixels.append(pixel(*rec))
    return pixels, BOUNDS[q]


# Frame helpers
def encode_frame(frame, width=400):
    """Encodes a frame given as rows of pixels; returns the group words in order."""
    words = []
    for row in frame:
        for x in range(0, width, GROUP_PIXELS):
            words.append(encode(row[x:x + GROUP_PIXELS]))
    return words


def decode_frame(words, width=400):
    groups_per_line = width // GROUP_PIXELS
    frame = []
    for y in range(len(words) // groups_per_line):
        row = []
        for g in range(groups_per_line):
            row.extend(decode(words[y * groups_per_line + g])[0])
        frame.append(row)
    return frame


if __name__ == "__main__":
    import random
    import sys

    # Self-check and a few vectors: pixels, word, error
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    rng = random.Random(seed)
    for _ in range(8):
        group = [rng.randrange(1 << 24) for _ in range(GROUP_PIXELS)]
        word, q, error = encode_detail(group)
        decoded, bound = decode(word)
        measured = max(abs(a - b) for x, y in zip(group, decoded) for a, b in zip(channels(x), channels(y)))
        assert measured == error and (error <= bound or q == 7)
        print(" ".join(f"{p:06x}" for p in group), f"{word:016x}", error)
