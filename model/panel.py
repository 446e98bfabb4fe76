# ----------------------------------------------------------------------------
# panel.py   Reference model of the panel timing
# ----------------------------------------------------------------------------

H_ACTIVE = 400
H_TOTAL = 440
HS_START = 410
HS_END = 430
PIXEL_DIVIDE = 12


def signals(h, v, vactive):
    """(de, hs, vs) for pixel h of line v."""
    de = h < H_ACTIVE and v < vactive
    hs = HS_START <= h < HS_END
    vs = vactive + 2 <= v < vactive + 4
    return int(de), int(hs), int(vs)


def frame_core_cycles(vtotal):
    return vtotal * H_TOTAL * PIXEL_DIVIDE
