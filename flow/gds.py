# ----------------------------------------------------------------------------
# gds.py   GDS merge with metal fill and seal ring
# ----------------------------------------------------------------------------

import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fill  # noqa: E402

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def_path = os.environ["GDS_DEF"]
out_path = os.environ["GDS_OUT"]
lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
gds_files = os.environ["GDS_FILES"].split()

technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH_FILE"])
options = technology.load_layout_options

# The LEF files are named in full, because the technology file finds them
# from the DEF's folder and the GDS would lose its vias with a warning only.
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.map_file = os.path.join(os.path.dirname(os.environ["KLAYOUT_TECH_FILE"]), "sg13g2.map")
lefdef.macro_resolution_mode = 0
macro_layouts = []
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    macro_layouts.append(library)
lefdef.macro_layouts = macro_layouts

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"gds: {top.name} read from {def_path}, {layout.cells()} cells")


def stop(message):
    print(f"gds: {message}")
    sys.exit(1)


# A master that came from LEF alone has no drawn view
masters = {instance.cell_index for instance in top.each_inst()}
empty = [layout.cell(index).name for index in masters if layout.cell(index).bbox().empty()]
if empty:
    stop(f"cells without a drawn view: {' '.join(sorted(empty)[:20])}")

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------

die = top.dbbox()
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    stop("the kit's device library SG13_dev is not loaded")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(re.sub("[a-zA-Z]+", "", str(defaults["edgeBox"].default)))

# The ring's own margin lies inside the given outline, so the die is given
width = die.width() - 2 * edge_box
height = die.height() - 2 * edge_box
seal = layout.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"})
seal = layout.cell(seal).cell_index()
top.insert(pya.CellInstArray(seal, pya.Trans(pya.Point(round(die.left / layout.dbu), round(die.bottom / layout.dbu)))))
print(f"gds: seal ring {width:.1f} x {height:.1f} um inside the die of {die.width():.1f} x {die.height():.1f} um")

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Settings of the release; empty keeps the fill rules' own table
keepout = os.environ.get("FILL_METAL_KEEPOUT", "")
words = os.environ.get("FILL_METAL_SPACE", "").split()
metal_space = {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}
words = os.environ.get("FILL_METAL_BARS", "").split()
metal_bars = {words[index]: (float(words[index + 1]), float(words[index + 2])) for index in range(0, len(words), 3)}
fill.fill_layout(layout, top, seal, metal_keepout=float(keepout) if keepout else None, metal_space=metal_space,
                 metal_bars=metal_bars, activ_gatpoly=os.environ.get("FILL_ACTIV_GATPOLY", "0") == "1",
                 metal_centred=set(os.environ.get("FILL_METAL_CENTRED", "").split()))

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

layout.write(out_path)
print(f"gds: wrote {out_path}")
