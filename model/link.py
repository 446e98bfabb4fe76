# ----------------------------------------------------------------------------
# link.py   Link words, line CRC and frame packing
# ----------------------------------------------------------------------------

FRAME_START = 0xF5A0
WORDS_PER_LINE = 600


def crc16(words):
    """CRC-16 with polynomial 0x1021, initial 0xFFFF, bit 15 of each word first."""
    crc = 0xFFFF
    for word in words:
        for bit in range(15, -1, -1):
            feedback = ((crc >> 15) ^ (word >> bit)) & 1
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= 0x1021
    return crc


def line_words(row):
    """Packs 400 pixels into 600 words: {R0,G0}, {B0,R1}, {G1,B1}."""
    words = []
    for x in range(0, len(row), 2):
        first, second = row[x], row[x + 1]
        words.append(first >> 8)
        words.append(((first & 0xFF) << 8) | (second >> 16))
        words.append(second & 0xFFFF)
    return words


def frame_words(frame):
    """(ctrl, data) pairs of one frame: FRAME_START, then data and CRC per line."""
    out = [(1, FRAME_START)]
    for row in frame:
        words = line_words(row)
        out.extend((0, w) for w in words)
        out.append((1, crc16(words)))
    return out
