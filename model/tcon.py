# ----------------------------------------------------------------------------
# tcon.py   Frame-level reference model of the display path
# ----------------------------------------------------------------------------

import codec
import dimming
import overdrive

WIDTH = 400
GROUPS_PER_LINE = 50


class Tcon:
    """Store, overdrive and histogram state, advanced one panel frame at a time."""

    def __init__(self):
        self.store = [None] * (GROUPS_PER_LINE * 240)
        self.store_valid = False
        self.od_enable = False
        self.od_bypass = True
        self.od_set = 0
        self.swap_pending = False
        self.tables = [[[None] * 256 for _ in range(3)] for _ in range(2)]
        self.finished_counts = [0] * (dimming.ZONES * dimming.BINS)
        self.levels = [0] * dimming.ZONES

    # Configuration
    def write_cell(self, color, cell, word):
        self.tables[1 - self.od_set][color][cell] = word

    def clear_after_bist(self):
        self.tables = [[[0] * 256 for _ in range(3)] for _ in range(2)]
        self.store_valid = False
        self.od_enable = False

    # Frames
    def link_frame(self, frame):
        """Accepts a link frame (rows of input pixels); returns the panel output rows."""
        if self.swap_pending:
            self.od_set ^= 1
            self.swap_pending = False
        active = self.od_enable and self.store_valid
        tables = self.tables[self.od_set]
        output = []
        for y, row in enumerate(frame):
            out_row = []
            for x in range(0, WIDTH, 8):
                g = y * GROUPS_PER_LINE + x // 8
                group = row[x:x + 8]
                if active:
                    previous, bound = codec.decode(self.store[g])
                    out_row.extend(overdrive.apply(tables, cur, prev, bound, True, self.od_bypass)
                                   for cur, prev in zip(group, previous))
                else:
                    out_row.extend(group)
                self.store[g] = codec.encode(group)
            output.append(out_row)
        self.store_valid = True
        self.finished_counts = dimming.histogram(frame)
        self.levels = dimming.levels(self.finished_counts)
        return output

    def store_frame(self, lines):
        if not self.store_valid:
            return [[0] * WIDTH for _ in range(lines)]
        return codec.decode_frame(self.store[:lines * GROUPS_PER_LINE], WIDTH)
