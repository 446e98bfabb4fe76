# ----------------------------------------------------------------------------
# fill.py   Activ, metal and top metal fill of the top cell
# ----------------------------------------------------------------------------

import re

import pya

# ----------------------------------------------------------------------------
# Fill rules
# ----------------------------------------------------------------------------

# Layer, its number, square edge and space, and space to drawn shapes, in
# um. Metal5 is drawn sparser, because it is free over the SRAMs and would
# pass the global limit of 60% there.
METALS = [
    ("Metal1",    8,   4.0, 0.8, 0.6),
    ("Metal2",    10,  4.0, 0.8, 0.6),
    ("Metal3",    30,  4.0, 0.8, 0.6),
    ("Metal4",    50,  4.0, 0.8, 0.6),
    ("Metal5",    67,  4.0, 1.6, 0.6),
    ("TopMetal1", 126, 5.0, 3.05, 3.05),
    ("TopMetal2", 134, 5.0, 3.05, 3.05),
]

# Small squares take the gaps that the large ones leave
SMALL_EDGE  = 1.0
SMALL_SPACE = 0.6

# Between the rails of a row of fill cells, Metal1 gets one bar a site
# pitch apart, centred in the row. A grid of squares fits only rows that
# happen to lie in its phase.
ROW_HEIGHT   = 3.78
ROW_BAR      = (1.0, 1.6)
ROW_BAR_STEP = 1.6

FILLER_DATATYPE = 22
ACTIV           = 1
ACTIV_EDGE      = 3.4
ACTIV_SPACE     = 1.0
ACTIV_KEEPOUT   = 1.2
EDGE_SEAL       = (39, 0)
SEAL_MARGIN     = 2.0

# GatPoly bars on the Activ fill: two bars of 1.0 um across each square,
# 0.8 um apart, each 0.18 um past the square's edges (end cap). The pitch
# of 4.4 by 4.6 um keeps Activ fill 1.0 um apart and the bars 0.84 um apart
# end to end.
GATPOLY          = 5
GATPOLY_PITCH    = (4.4, 4.6)
GATPOLY_WIDTH    = 1.0
GATPOLY_X        = (0.3, 2.1)
GATPOLY_END_CAP  = 0.18

# Masters whose drawn view holds each layer. SRAMs use Metal1 to Metal4,
# pads every layer, standard cells Metal1 and a few Metal2 shapes.
# Row fill cells hold only the rails on Metal1, so Metal1 fill goes between
# their rails. Rows of fill cells alone stayed under the local Metal1
# density of 25% where their outlines kept fill out.
ROW_FILL_NAME = re.compile(r"^sg13g2_fill_")


def um(layout, value):
    return int(round(value / layout.dbu))


def master_layers(layout, cell):
    """Drawing layers with shapes anywhere in a master."""
    found = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 0:
            continue
        iterator = cell.begin_shapes_rec(index)
        if not iterator.at_end():
            found.add(info.layer)
    return found


def outlines(layout, top, select):
    """Outlines of the top cell's instances whose master passes select."""
    region = pya.Region()
    for instance in top.each_inst():
        if select(instance.cell):
            region.insert(instance.bbox())
    return region


def own_shapes(layout, top, layer, masters):
    """Shapes of a layer in the top cell and its via cells, without masters."""
    index = layout.find_layer(layer, 0)
    if index is None:
        return pya.Region()
    iterator = top.begin_shapes_rec(index)
    iterator.unselect_cells(list(masters))
    return pya.Region(iterator)


def master_shapes(layout, top, layer, masters):
    """Shapes of a layer inside the given masters, where they stand."""
    index = layout.find_layer(layer, 0)
    region = pya.Region()
    if index is None:
        return region
    own = {master: pya.Region(layout.cell(master).begin_shapes_rec(index)) for master in masters}
    for instance in top.each_inst():
        if instance.cell_index in own:
            region.insert(own[instance.cell_index].transformed(instance.cplx_trans))
    return region


def place_fill(layout, holder, region, shape, target, width, height, space, centred):
    """Fills region with one shape of width by height, space apart, and
    returns what is left of region. A centred footprint keeps space/2 round
    the shape and fills region grown by space/2, so a gap takes a shape once
    it is as wide as the shape itself."""
    remaining = pya.Region()
    if centred:
        half = um(layout, space / 2)
        footprint = pya.Box(-half, -half, um(layout, width) + half, um(layout, height) + half)
        holder.fill_region(region.sized(half), shape.cell_index(), footprint, None, None, pya.Vector(0, 0), None)
        placed = pya.Region(holder.begin_shapes_rec(target))
        return region - placed.sized(um(layout, space))
    footprint = pya.Box(0, 0, um(layout, width + space), um(layout, height + space))
    margin = pya.Vector(um(layout, space), um(layout, space))
    holder.fill_region(region, shape.cell_index(), footprint, None, remaining, margin, None)
    return remaining


def fill_squares(layout, top, region, layer, edge, space, name, centred=False):
    """Squares on a regular grid inside region, flattened into the top cell."""
    target = layout.layer(layer, FILLER_DATATYPE)
    holder = layout.create_cell(f"fill_{name}")
    square = layout.create_cell(f"fill_{name}_square")
    square.shapes(target).insert(pya.Box(0, 0, um(layout, edge), um(layout, edge)))
    remaining = place_fill(layout, holder, region, square, target, edge, edge, space, centred)
    # Flattening prunes the square cell, which no other cell uses
    holder.flatten(True)
    count = holder.shapes(target).size()
    top.shapes(target).insert(holder.shapes(target))
    layout.delete_cell(holder.cell_index())
    return count, remaining


def fill_rows(layout, top, region, layer, row_bottom, space):
    """Bars centred in every row that region leaves free between the rails."""
    target = layout.layer(layer, FILLER_DATATYPE)
    holder = layout.create_cell("fill_rows")
    bar = layout.create_cell("fill_rows_bar")
    width, height = ROW_BAR
    box = pya.Box(0, 0, um(layout, width), um(layout, height))
    bar.shapes(target).insert(box)
    origin = pya.Point(0, row_bottom + um(layout, (ROW_HEIGHT - height) / 2))
    remaining = pya.Region()
    margin = pya.Vector(um(layout, space), um(layout, space))
    holder.fill_region(region, bar.cell_index(), box, pya.Vector(um(layout, ROW_BAR_STEP), 0),
                       pya.Vector(0, um(layout, ROW_HEIGHT)), origin, remaining, margin, None)
    holder.flatten(True)
    count = holder.shapes(target).size()
    top.shapes(target).insert(holder.shapes(target))
    layout.delete_cell(holder.cell_index())
    return count, remaining


def fill_bars(layout, top, region, layer, space, name, size, centred=False):
    """Bars of size (width, height) inside region, flattened into the top cell."""
    target = layout.layer(layer, FILLER_DATATYPE)
    holder = layout.create_cell(f"fill_{name}_bars")
    bar = layout.create_cell(f"fill_{name}_bar")
    width, height = size
    bar.shapes(target).insert(pya.Box(0, 0, um(layout, width), um(layout, height)))
    remaining = place_fill(layout, holder, region, bar, target, width, height, space, centred)
    holder.flatten(True)
    count = holder.shapes(target).size()
    top.shapes(target).insert(holder.shapes(target))
    layout.delete_cell(holder.cell_index())
    print(f"fill: {name:<9} {count} bars of {width} by {height} um")
    return remaining


def fill_activ_gatpoly(layout, top, region):
    """Activ squares with GatPoly bars across them, flattened into the top cell."""
    activ = layout.layer(ACTIV, FILLER_DATATYPE)
    gatpoly = layout.layer(GATPOLY, FILLER_DATATYPE)
    holder = layout.create_cell("fill_activ_gatpoly")
    unit = layout.create_cell("fill_activ_gatpoly_unit")
    edge = ACTIV_EDGE
    unit.shapes(activ).insert(pya.Box(0, 0, um(layout, edge), um(layout, edge)))
    for left in GATPOLY_X:
        unit.shapes(gatpoly).insert(pya.Box(um(layout, left), um(layout, -GATPOLY_END_CAP),
                                            um(layout, left + GATPOLY_WIDTH), um(layout, edge + GATPOLY_END_CAP)))
    pitch_x, pitch_y = GATPOLY_PITCH
    side_x = (pitch_x - edge) / 2
    side_y = (pitch_y - edge) / 2
    footprint = pya.Box(um(layout, -side_x), um(layout, -side_y), um(layout, edge + side_x), um(layout, edge + side_y))
    remaining = pya.Region()
    holder.fill_region(region, unit.cell_index(), footprint, None, remaining, pya.Vector(0, 0), None)
    holder.flatten(True)
    count = holder.shapes(activ).size()
    top.shapes(activ).insert(holder.shapes(activ))
    top.shapes(gatpoly).insert(holder.shapes(gatpoly))
    bars = holder.shapes(gatpoly).size()
    layout.delete_cell(holder.cell_index())
    print(f"fill: GatPoly   {bars} bars of {GATPOLY_WIDTH} um across the Activ squares")
    return count, remaining


def fill_layout(layout, top, seal_ring, metal_keepout=None, metal_space=None, metal_bars=None, activ_gatpoly=False,
                metal_centred=None):
    """Fill of every layer. A metal keep-out replaces the table's space to
    drawn metal and the small squares' space, metal_space a layer's square
    space, and metal_bars puts bars of (width, height) on a layer ahead of
    its small squares. The layers in metal_centred take their bars and
    small squares with centred footprints."""
    dbu = layout.dbu
    metal_space = metal_space or {}
    metal_bars = metal_bars or {}
    metal_centred = metal_centred or set()
    small_space = SMALL_SPACE if metal_keepout is None else metal_keepout

    # Inside of the seal ring
    seal_index = layout.find_layer(*EDGE_SEAL)
    seal = pya.Region(layout.cell(seal_ring).begin_shapes_rec(seal_index)).merged()
    inside = seal.holes().sized(-um(layout, SEAL_MARGIN))
    if inside.is_empty():
        inside = pya.Region(top.bbox()).sized(-um(layout, 60.0))
    inside_area = inside.area() * dbu * dbu
    print(f"fill: inside of the seal ring {inside.bbox()}, {inside_area / 1e6:.2f} mm2")

    # Masters and what they hold
    masters = {instance.cell_index for instance in top.each_inst()} - {seal_ring}
    holds = {index: master_layers(layout, layout.cell(index)) for index in masters}
    holds[seal_ring] = set()
    every = outlines(layout, top, lambda cell: cell.cell_index() != seal_ring)

    # Metal and top metal
    row_fill = {index for index in masters if ROW_FILL_NAME.match(layout.cell(index).name)}
    row_bottom = min((instance.bbox().bottom for instance in top.each_inst()
                      if instance.cell_index in row_fill), default=0)
    for name, layer, edge, space, keepout in METALS:
        if name.startswith("Metal"):
            space = metal_space.get(name, space)
            keepout = keepout if metal_keepout is None else metal_keepout
        blocked = outlines(layout, top, lambda cell: layer in holds[cell.cell_index()]
                           and cell.cell_index() not in row_fill)
        blocked += own_shapes(layout, top, layer, masters)
        blocked += master_shapes(layout, top, layer, row_fill)
        blocked = blocked.sized(um(layout, keepout))
        region = inside - blocked
        count, remaining = fill_squares(layout, top, region, layer, edge, space, name)
        bars = 0
        if layer == METALS[0][1] and row_fill:
            bars, remaining = fill_rows(layout, top, remaining, layer, row_bottom, small_space)
        small = 0
        if name.startswith("Metal"):
            centred = name in metal_centred
            if name in metal_bars:
                remaining = fill_bars(layout, top, remaining, layer, small_space, name, metal_bars[name], centred)
            small, _ = fill_squares(layout, top, remaining, layer, SMALL_EDGE, small_space, f"{name}_small", centred)
        print(f"fill: {name:<9} {count} squares of {edge} um, {bars} bars in rows, {small} squares of {SMALL_EDGE} um")

    # Activ goes only where no cell stands, clear of its wells and devices
    region = inside - every.sized(um(layout, ACTIV_KEEPOUT))
    if activ_gatpoly:
        count, _ = fill_activ_gatpoly(layout, top, region)
    else:
        count, _ = fill_squares(layout, top, region, ACTIV, ACTIV_EDGE, ACTIV_SPACE, "Activ")
    print(f"fill: Activ     {count} squares of {ACTIV_EDGE} um")
