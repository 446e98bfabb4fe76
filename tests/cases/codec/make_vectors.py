#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_vectors.py   Codec unit test vectors from the reference model
# ----------------------------------------------------------------------------

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import codec  # noqa: E402

SEED = 20260
RANDOM_GROUPS = 1600
RANDOM_WORDS = 1000


def join(pixels):
    """Eight 24-bit pixels as one 192-bit value, pixel p at bits 24p+23:24p."""
    value = 0
    for p, pixel in enumerate(pixels):
        value |= pixel << (24 * p)
    return value


def grey(levels):
    return [codec.pixel(v, v, v) for v in levels]


def planes(red, green, blue):
    return [codec.pixel(r, g, b) for r, g, b in zip(red, green, blue)]


def clip(value):
    return max(0, min(255, value))


# ----------------------------------------------------------------------------
# Directed groups
# ----------------------------------------------------------------------------

def directed_groups():
    groups = []

    # Flat
    for level in (0, 1, 2, 3, 4, 127, 128, 200, 252, 253, 254, 255):
        groups.append(grey([level] * 8))
    groups.append(planes([0] * 8, [255] * 8, [130] * 8))

    # Ramps up and down, every slope that the steps reach and beyond
    for slope in (1, 2, 3, 4, 5, 6, 7, 9, 12, 16, 20, 31, 32, 33, 36, 48, 64, 100):
        groups.append(grey([clip(10 + slope * p) for p in range(8)]))
        groups.append(grey([clip(245 - slope * p) for p in range(8)]))
        groups.append(planes([clip(slope * p) for p in range(8)],
                             [clip(255 - slope * p) for p in range(8)],
                             [clip(128 + slope * (p - 4)) for p in range(8)]))

    # Edges 0 and 255, large jumps
    groups.append(grey([0, 255, 0, 255, 0, 255, 0, 255]))
    groups.append(grey([255, 0, 255, 0, 255, 0, 255, 0]))
    groups.append(grey([0, 0, 0, 0, 255, 255, 255, 255]))
    groups.append(grey([255, 255, 255, 255, 0, 0, 0, 0]))
    groups.append(grey([0, 0, 0, 0, 0, 0, 0, 255]))
    groups.append(grey([255, 255, 255, 255, 255, 255, 255, 0]))
    groups.append(grey([128, 0, 128, 255, 128, 0, 128, 255]))
    groups.append(planes([0, 255] * 4, [255, 0] * 4, [0, 0, 255, 255] * 2))
    groups.append(grey([3, 252, 3, 252, 3, 252, 3, 252]))
    groups.append(grey([1, 254, 2, 253, 0, 255, 1, 254]))

    # Alternating at small and large amplitudes
    for amplitude in (1, 2, 3, 4, 6, 8, 10, 12, 16, 20, 32, 40, 64, 96, 128):
        low = 128 - amplitude // 2
        groups.append(grey([low + amplitude * (p % 2) for p in range(8)]))
        groups.append(planes([clip(low + amplitude * (p % 2)) for p in range(8)],
                             [clip(low + amplitude * ((p + 1) % 2)) for p in range(8)],
                             [clip(low + amplitude * ((p // 2) % 2)) for p in range(8)]))

    # Differences exactly at the code thresholds of each step (0 and 2D from rec)
    for step in codec.STEPS:
        for offset in (-2 * step - 1, -2 * step, -1, 0, 2 * step - 1, 2 * step, 3 * step, -3 * step):
            start = 130
            levels = [start]
            for p in range(1, 8):
                levels.append(clip(start + 2 + offset * (1 if p % 2 else -1)))
            groups.append(grey(levels))

    return groups


# ----------------------------------------------------------------------------
# Random groups
# ----------------------------------------------------------------------------

def random_groups(rng):
    groups = []
    amplitudes = (0, 1, 2, 3, 4, 6, 8, 12, 16, 24, 32, 48, 64, 96, 128, 256)
    for n in range(RANDOM_GROUPS):
        kind = n % 4
        if kind == 0:
            # Uniform pixels
            groups.append([rng.randrange(1 << 24) for _ in range(8)])
            continue
        amplitude = rng.choice(amplitudes)
        channels = []
        for _ in range(3):
            level = rng.randrange(256)
            values = []
            for _ in range(8):
                if kind == 1:
                    # Random walk
                    level = clip(level + rng.randint(-amplitude, amplitude))
                    values.append(level)
                elif kind == 2:
                    # Noise around a level
                    values.append(clip(level + rng.randint(-amplitude, amplitude)))
                else:
                    # Near the rails
                    values.append(rng.choice((0, 255)) if rng.random() < 0.3
                                  else clip(level + rng.randint(-amplitude, amplitude)))
            channels.append(values)
        groups.append(planes(*channels))
    return groups


def random_words(rng):
    words = []
    for n in range(RANDOM_WORDS):
        word = rng.getrandbits(63) << 1
        if n < 64:
            # Every code the same, so the clamps at 0 and 255 are reached
            q = n % 8
            code = (n // 8) % 4
            base = rng.getrandbits(18) if n % 3 else (0 if code < 2 else (1 << 18) - 1)
            word = q << 61 | base << 43
            for k in range(21):
                word |= code << (41 - 2 * k)
        words.append(word)
    return words


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def main():
    rng = random.Random(SEED)
    groups = directed_groups() + random_groups(rng)
    histogram = [0] * 8

    with open(os.path.join(HERE, "groups.hex"), "w") as out:
        out.write(f"// {len(groups)} groups: input pixels, word, error, decoded pixels, bound\n")
        for pixels in groups:
            word, q, error = codec.encode_detail(pixels)
            decoded, bound = codec.decode(word)
            histogram[q] += 1
            line = (join(pixels) << 272) | (word << 208) | (error << 200) | (join(decoded) << 8) | bound
            out.write(f"{line:0116x}\n")

    words = random_words(rng)
    with open(os.path.join(HERE, "words.hex"), "w") as out:
        out.write(f"// {len(words)} words: word, decoded pixels, bound\n")
        for word in words:
            decoded, bound = codec.decode(word)
            line = (word << 200) | (join(decoded) << 8) | bound
            out.write(f"{line:066x}\n")

    print(f"groups {len(groups)}, words {len(words)}, chosen quantizers {histogram}")


if __name__ == "__main__":
    main()
