# Streams a routed DEF to GDS with the kit's cell layouts and the macros'
# own GDS. Run as
#   klayout -zz -r flow/scripts/gds.py -rd design=NAME -rd def_file=DEF -rd gds_file=GDS [-rd macro_gds="A.gds B.gds"]
# with FLOW_HOME and PDK_ROOT set.

import os
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
cell_gds = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd", "gds",
                        "sky130_fd_sc_hd.gds")

# The platform's layer map, with the LEF files named in full. The .lyt names
# them relative to the DEF's folder, and a DEF streamed from anywhere else
# loses its vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sky130hd.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd_merged.lef"),
]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cell abstracts give way to the kit's layouts. Vias stay as the DEF drew them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(cell_gds)

# A macro's abstract gives way to its own GDS. The abstract is renamed first,
# and cells that the layout holds already, such as the kit's cells inside a
# hardened block, are taken as they are.
macro_options = pya.LoadLayoutOptions()
macro_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for macro_file in (macro_gds.split() if "macro_gds" in globals() else []):
    source = pya.Layout()
    source.read(macro_file)
    name = source.top_cell().name
    abstract = layout.cell(name)
    if abstract is None:
        print("Macro %s of %s is not in the design" % (name, macro_file))
        sys.exit(1)
    abstract.name = name + "_abstract"
    layout.read(macro_file, macro_options)
    full = layout.cell(name)

    # child_inst() is the placed instance itself; inst() would be a copy.
    placed = [parent.child_inst() for parent in abstract.each_parent_inst()]
    for instance in placed:
        instance.cell_index = full.cell_index()
    if abstract.parent_cells() != 0 or not placed:
        print("Macro %s: %d instances, %d left on the abstract" % (name, len(placed), abstract.parent_cells()))
        sys.exit(1)
    layout.delete_cell(abstract.cell_index())
    print("Macro %s from %s: %d instances" % (name, macro_file, len(placed)))

# Pin shapes come on the pin datatype only. They are copied to the drawing
# datatype, so that the metal under each pin is there for DRC and LVS.
for number in range(68, 73):
    pins = layout.find_layer(number, 16)
    if pins is not None:
        top.shapes(layout.layer(number, 20)).insert(top.shapes(pins))

# Nitride poly cut of neighbouring cells. Some pairs of abutted cells (an
# o21ai beside an and2_0) leave their NPC shapes closer than the 0.27 um
# spacing rule, which asks for such shapes to be merged. The gaps under
# 0.27 um are filled at the top level.
npc = layout.find_layer(95, 20)
if npc is not None:
    half_space = int(round(0.135 / layout.dbu))
    shapes = pya.Region(top.begin_shapes_rec(npc))
    shapes.merge()
    gaps = shapes.sized(half_space).sized(-half_space) - shapes
    top.shapes(npc).insert(gaps)
    print("NPC gaps filled: %d" % gaps.count())

# Only the design's own tree is written, without the unused kit cells.
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

empty = [cell.name for cell in final.each_cell() if cell.is_empty() and cell.name != design]
if empty:
    print("Cells without layout: " + " ".join(sorted(empty)))
    sys.exit(1)

final.write(gds_file)
print("GDS: %s, %d cells" % (gds_file, final.cells()))
