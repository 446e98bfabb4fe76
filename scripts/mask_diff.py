# ----------------------------------------------------------------------------
# mask_diff.py   Mask layers that differ between two GDS files
# ----------------------------------------------------------------------------

# Run as: klayout -zz -r scripts/mask_diff.py -rd before=A.gds -rd after=B.gds
#   -rd layers=KIT.lyp -rd out=FILE.csv -rd allowed="Metal1 Via1 ..."
# Both files are compared cell by cell: the shapes of each cell on each
# layer, and the instances of each cell. A layer differs where a cell's own
# shapes on it differ, or where an instance that only one file has brings
# shapes on it.

import collections
import hashlib
import re
import sys
import xml.etree.ElementTree as tree

import pya

before_path = before  # noqa: F821 (set by -rd)
after_path = after  # noqa: F821
layers_path = layers  # noqa: F821
out_path = out  # noqa: F821
allowed_masks = set(allowed.split())  # noqa: F821


def stop(message):
    print(f"mask_diff: FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layer names from the kit's layer properties
# ----------------------------------------------------------------------------

names = {}
for entry in tree.parse(layers_path).getroot().iter("properties"):
    name = entry.findtext("name") or ""
    source = entry.findtext("source") or ""
    match = re.match(r"^(\d+)/(\d+)", source)
    if match and name:
        names[(int(match.group(1)), int(match.group(2)))] = name
if not names:
    stop(f"no layer names in {layers_path}")

# Purposes that are not drawn on a mask
NOT_MASK = {"label", "text", "net", "boundary", "nofill", "mask", "pin"}


def layer_name(key):
    return names.get(key, f"{key[0]}/{key[1]}")


def is_mask(key):
    name = names.get(key)
    if name is None:
        return True
    purpose = name.split(".")[-1] if "." in name else "drawing"
    return purpose not in NOT_MASK


# ----------------------------------------------------------------------------
# Each file's cells, by name: own shapes per layer and instances
# ----------------------------------------------------------------------------

def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:  # noqa: BLE001
        stop(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        stop(f"{path} has {len(layout.top_cells())} top cells")
    return layout


def shape_digests(layout, cell):
    digests = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        counted = collections.Counter()
        for shape in shapes.each():
            if shape.is_text():
                counted["text " + str(shape.text)] += 1
            else:
                counted[str(shape.polygon)] += 1
        digests[(info.layer, info.datatype)] = counted
    return digests


def instances(layout, cell):
    counted = collections.Counter()
    for instance in cell.each_inst():
        array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
        counted[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), array)] += 1
    return counted


def cell_layers(layout, cell, memo):
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    found = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        found |= cell_layers(layout, layout.cell(child), memo)
    memo[cell.cell_index()] = found
    return found


before_layout = read(before_path)
after_layout = read(after_path)
print(f"mask_diff: {before_path}: {before_layout.cells()} cells; {after_path}: {after_layout.cells()} cells")

before_cells = {cell.name: cell for cell in before_layout.each_cell()}
after_cells = {cell.name: cell for cell in after_layout.each_cell()}
if before_layout.top_cell().name != after_layout.top_cell().name:
    stop(f"top cells differ: {before_layout.top_cell().name} and {after_layout.top_cell().name}")

added = collections.Counter()
removed = collections.Counter()
changed_cells = collections.defaultdict(set)
memo_before = {}
memo_after = {}

# Cells that only one file holds count through the instances that place them
for name in sorted(set(before_cells) | set(after_cells)):
    if name not in before_cells or name not in after_cells:
        continue
    old = shape_digests(before_layout, before_cells[name])
    new = shape_digests(after_layout, after_cells[name])
    for key in set(old) | set(new):
        only_old = old.get(key, collections.Counter()) - new.get(key, collections.Counter())
        only_new = new.get(key, collections.Counter()) - old.get(key, collections.Counter())
        if only_old or only_new:
            removed[key] += sum(only_old.values())
            added[key] += sum(only_new.values())
            changed_cells[key].add(name)

    old_instances = instances(before_layout, before_cells[name])
    new_instances = instances(after_layout, after_cells[name])
    for (child, _, _), count in (old_instances - new_instances).items():
        for key in cell_layers(before_layout, before_cells[child], memo_before):
            removed[key] += count
            changed_cells[key].add(f"{name}>{child}")
    for (child, _, _), count in (new_instances - old_instances).items():
        for key in cell_layers(after_layout, after_cells[child], memo_after):
            added[key] += count
            changed_cells[key].add(f"{name}>{child}")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

keys = sorted(set(added) | set(removed))
with open(out_path, "w") as report:
    report.write("layer,datatype,name,mask,shapes_removed,shapes_added,cells\n")
    for key in keys:
        cells = " ".join(sorted(changed_cells[key])[:6])
        report.write(f"{key[0]},{key[1]},{layer_name(key)},{'yes' if is_mask(key) else 'no'},"
                     f"{removed[key]},{added[key]},{cells}\n")
        print(f"mask_diff: {layer_name(key):20s} {key[0]:3d}/{key[1]:<3d} mask {'yes' if is_mask(key) else 'no ':3s} "
              f"removed {removed[key]:7d} added {added[key]:7d}")

masks = sorted({layer_name(key).split(".")[0] for key in keys if is_mask(key)})
print(f"mask_diff: figure layers_changed {len(keys)}")
print(f"mask_diff: masks changed: {' '.join(masks) if masks else 'none'}")
print(f"mask_diff: wrote {out_path}")

# A metal-only change may touch the masks that it names, and no other
others = [mask for mask in masks if mask not in allowed_masks]
if others:
    stop(f"masks outside the change's layers differ: {' '.join(others)}")
print(f"mask_diff: PASS every changed mask is among {' '.join(sorted(allowed_masks))}")
