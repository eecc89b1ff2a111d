# GDS of a routed level from its DEF, with the cells' own layouts merged in

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# LEF paths of the technology file count from the DEF's folder, so every
# LEF is named here with its full path instead.
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = cells.split()
# The SRAM LEFs name no FOREIGN cell, so every macro is taken from its
# layout by name, never drawn from its LEF.
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# Abstracts left without a layout
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and not cell.name.startswith("VIA"):
        missing.append(cell.name)
if missing:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(missing)[:20]))

# Pin shapes
# The top's router and the rule deck read met1 to met5 on datatype 20 only,
# so each pin shape of this level is copied there from datatype 16.
for metal in range(68, 73):
    pins = layout.find_layer(metal, 16)
    if pins is None:
        continue
    drawing = layout.layer(metal, 20)
    top.shapes(drawing).insert(top.shapes(pins))

# Holes in the metal
# The router can close a wire round a hole under the minimum hole area
# (m4.7, 0.2 um2, seen in runs 08 to 10 at the top), which its own check does not know.
# Such a hole lies inside one net's metal, so it is filled with that metal,
# in the top cell. The wires, their vias and the partitions are searched,
# since a hole can close between a top wire and a partition's pin; the
# SRAMs are not.
filled = 0
if globals().get("fill_holes", "0") == "1":
    least = 0.2 / (layout.dbu * layout.dbu)
    blocks = [cell.cell_index() for cell in layout.each_cell() if cell.name in macro_names.split()]
    for metal in range(68, 73):
        drawing = layout.find_layer(metal, 20)
        if drawing is None:
            continue
        shapes = top.begin_shapes_rec(drawing)
        shapes.unselect_cells(blocks)
        for hole in pya.Region(shapes).merged().holes().each():
            if hole.area() < least:
                top.shapes(drawing).insert(hole)
                filled += 1

# No time stamps, so that the same DEF always gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("streamed %s: %d cells, top %s, %d small holes filled" % (out, layout.cells(), top.name, filled))
