# Density fill in tiles
# Each layer is filled in a regular grid of boxes wherever a box keeps its spacing to the
# drawn shapes, and the boxes are written flat into the top cell on the layer's filler datatype.
import sys
import time
import pya

layout = pya.Layout()
layout.read(input)  # noqa: F821, set by -rd
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def drawn(layer, datatype=0):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    region = pya.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def grown(region, distance):
    return region.sized(um(distance), um(distance), 2)


# Fill inside the seal ring, a few microns clear of it
seal = drawn(39)
if seal.is_empty():
    print("ERROR: the layout has no seal ring")
    sys.exit(1)
inside = seal.holes().sized(-um(5.0))

# Keep-outs from the cell outlines: every cell for the device layers, macros and pads for the metals
# The row fill cells hold only their supply rails on Metal1, which the drawn shapes keep out, so
# Metal1 fill may lie between the rails of a run of them. The macros' own Metal5 is drawn, so
# Metal5 fill may cross a macro clear of it.
cells = pya.Region()
logic = pya.Region()
blocks = pya.Region()
pads = pya.Region()
for instance in top.each_inst():
    box = instance.bbox()
    name = instance.cell.name
    cells.insert(box)
    if not name.startswith("sg13g2_fill_"):
        logic.insert(box)
    if name.startswith("RM_IHPSG13_") or name.startswith("sg13g2_IOPad") or name.startswith("sg13g2_Filler") \
            or name.startswith("sg13g2_Corner") or name.startswith("bondpad"):
        blocks.insert(box)
        if not name.startswith("RM_IHPSG13_"):
            pads.insert(box)
cells.merge()
logic.merge()
blocks.merge()
pads.merge()
transistors = drawn(26)

# Layer, filler datatype, box width and height, pitch in x and y, keep-out regions
# Metal1 and Metal2 carry little routing, so their boxes are larger, kept under the 75% local limit.
metal_pitch = 4.2
metal_box = 3.0
dense_box = 3.5
small_box = 1.2
small_pitch = 1.7
# The Activ and GatPoly boxes lie in alternate stripes of one 7.0 um row pitch, 0.42 um apart (the
# deck has no rule between the two fills, and Activ fill keeps 0.42 um from any Activ), at their
# own pitches along the stripe (0.42 um between Activ boxes, 0.8 um between GatPoly boxes). They
# are drawn for the global minimums (35% Activ, 15% GatPoly) over the chip's outline: the rows,
# macros and pads give about 30% and 11%, and the boxes cover 46% and 33% of the free area.
specs = [
    ("Activ", 1, 5.0, 3.5, 5.42, 7.0, 0.4, 0.0,
     lambda shapes: grown(cells, 1.1) | grown(transistors, 1.0) | drawn(1, 23)),
    ("GatPoly", 5, 5.0, 2.66, 5.8, 7.0, 0.4, 3.92,
     lambda shapes: grown(cells, 1.1) | grown(transistors, 1.1) | drawn(5, 23)),
    ("Metal1", 8, dense_box, dense_box, metal_pitch, metal_pitch, 0.0, 0.0,
     lambda shapes: grown(logic, 0.5) | grown(shapes, 0.5) | grown(transistors, 1.0) | drawn(8, 23)),
]
for name, layer, box, keep_out in (("Metal2", 10, dense_box, blocks), ("Metal3", 30, metal_box, blocks),
                                   ("Metal4", 50, metal_box, blocks), ("Metal5", 67, metal_box, pads)):
    specs.append((name, layer, box, box, metal_pitch, metal_pitch, 0.0, 0.0,
                  lambda shapes, layer=layer, keep_out=keep_out: grown(keep_out, 0.5) | grown(shapes, 0.5)
                  | grown(transistors, 1.0) | drawn(layer, 23)))
for name, layer in (("TopMetal1", 126), ("TopMetal2", 134)):
    specs.append((name, layer, 5.0, 10.0, 8.05, 13.05, 0.0, 0.0,
                  lambda shapes, layer=layer: grown(blocks, 3.0) | grown(shapes, 3.0) | grown(transistors, 4.9)
                  | drawn(layer, 23)))

# Densities over the chip's outline, as the density deck takes them
die_area = top.bbox().area()
report = open(report, "w")  # noqa: F821
report.write(f"{'layer':10s} {'boxes':>9s} {'drawn %':>8s} {'with fill %':>12s}\n")
for name, layer, width, height, pitch_x, pitch_y, offset_x, offset_y, keep_out in specs:
    start = time.time()
    shapes = drawn(layer)
    region = inside - keep_out(shapes)

    # Fill a holder cell, then move its boxes flat into the top cell
    # On the metals a second pass of 1.2 um boxes fills what the large boxes leave, 0.42 um clear.
    target = layout.layer(layer, 22)
    passes = [(width, height, pitch_x, pitch_y, offset_x, offset_y)]
    if name.startswith("Metal"):
        passes.append((small_box, small_box, small_pitch, small_pitch, 0.0, 0.0))
    boxes = 0
    area = 0.0
    for pass_width, pass_height, step_x, step_y, shift_x, shift_y in passes:
        pattern = layout.create_cell(f"fill_{name}")
        pattern.shapes(target).insert(pya.Box(um(shift_x), um(shift_y), um(shift_x + pass_width),
                                              um(shift_y + pass_height)))
        holder = layout.create_cell(f"fill_holder_{name}")
        remaining = pya.Region()
        holder.fill_region(region, pattern.cell_index(), pya.Box(0, 0, um(step_x), um(step_y)),
                           pya.Vector(um(step_x), 0), pya.Vector(0, um(step_y)), pya.Point(0, 0),
                           remaining, pya.Vector(um(0.42), um(0.42)), None)
        holder.flatten(False)
        count = holder.shapes(target).size()
        boxes += count
        area += count * pass_width * pass_height
        top.shapes(target).insert(holder.shapes(target))
        holder.delete()
        pattern.delete()
        region = remaining

    before = shapes.area() / die_area * 100.0
    after = before + area / (die_area * dbu * dbu) * 100.0
    report.write(f"{name:10s} {boxes:9d} {before:8.1f} {after:12.1f}\n")
    print(f"fill: {name} {boxes} boxes, density {before:.1f} % drawn, {after:.1f} % with fill, "
          f"{time.time() - start:.0f} s")
report.close()

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)  # noqa: F821
print(f"fill: wrote {output}")  # noqa: F821
