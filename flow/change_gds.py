# ----------------------------------------------------------------------------
# change_gds.py   Metal-only GDS on the base release's fill
# ----------------------------------------------------------------------------

# Run as: klayout -n sg13g2 -zz -r flow/change_gds.py -rd merged=NEW.gds
#   -rd base=BASE.gds -rd out=OUT.gds
# The changed layout is merged and filled as any layout is, but a fill of
# its own would move fill squares on every layer, Activ included. So the
# changed GDS keeps the base release's fill on every layer, drops only the
# metal fill squares that the new wires need room for, and refills what
# those squares leave free with the base fill's small squares.

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fill as base_fill  # noqa: E402

merged_path = merged  # noqa: F821 (set by -rd)
base_path = base  # noqa: F821
out_path = out  # noqa: F821

FILLER_DATATYPE = 22
METAL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
KEEPOUT = 0.6


def stop(message):
    print(f"change_gds: FAIL {message}")
    sys.exit(1)


def read(path):
    layout = pya.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        stop(f"{path} has {len(layout.top_cells())} top cells")
    return layout


changed = read(merged_path)
original = read(base_path)
top = changed.top_cell()
base_top = original.top_cell()
if top.name != base_top.name:
    stop(f"top cells differ: {top.name} and {base_top.name}")


def masters(layout, cell):
    """Cells placed in the top cell that hold a drawn view (not vias)."""
    found = set()
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        if not child.name.startswith("VIA") and not child.name.startswith("via"):
            found.add(instance.cell_index)
    return found


def wiring(layout, cell, layer, skip):
    """The top cell's own shapes and vias on a layer, masters left out."""
    index = layout.find_layer(layer, 0)
    if index is None:
        return pya.Region()
    iterator = cell.begin_shapes_rec(index)
    iterator.unselect_cells(list(skip))
    return pya.Region(iterator)


changed_masters = masters(changed, top)
base_masters = masters(original, base_top)
dbu = changed.dbu

# Fill layers of the base file, each taken over whole
fill_layers = []
for index in original.layer_indexes():
    info = original.get_info(index)
    if info.datatype == FILLER_DATATYPE:
        fill_layers.append(info)

# Fill of the changed layout dropped
for index in changed.layer_indexes():
    info = changed.get_info(index)
    if info.datatype == FILLER_DATATYPE:
        top.shapes(index).clear()

kept_total = 0
dropped_total = 0
refilled_total = 0
for info in fill_layers:
    base_index = original.find_layer(info.layer, info.datatype)
    fill = pya.Region(base_top.shapes(base_index))
    target = changed.layer(info.layer, info.datatype)
    name = next((key for key, value in METAL_LAYERS.items() if value == info.layer), None)
    if name is not None:
        new_wires = wiring(changed, top, info.layer, changed_masters) - wiring(original, base_top, info.layer, base_masters)
        room = new_wires.sized(int(round(KEEPOUT / dbu)))
        dropped = fill.interacting(room)
        fill = fill.not_interacting(room)
        free = dropped - room
        refilled = 0
        if not free.is_empty():
            refilled, _ = base_fill.fill_squares(changed, top, free, info.layer, base_fill.SMALL_EDGE,
                                                 base_fill.SMALL_SPACE, f"{name}_refill")
        print(f"change_gds: {name:<7} {new_wires.count()} new wire shapes, {dropped.count()} fill squares dropped "
              f"of {dropped.count() + fill.count()}, {refilled} small squares in their place")
        dropped_total += dropped.count()
        refilled_total += refilled
    top.shapes(target).insert(fill)
    kept_total += fill.count()

# Fill cells that the merge made and no longer placed
for cell in list(changed.each_cell()):
    if cell.name.startswith("fill_") and cell.parent_cells() == 0 and cell.cell_index() != top.cell_index():
        changed.delete_cell(cell.cell_index())

changed.write(out_path)
print(f"change_gds: {kept_total} fill shapes of the base kept on {len(fill_layers)} layers, {dropped_total} dropped, "
      f"{refilled_total} small squares refilled")
print(f"change_gds: wrote {out_path}")
