# -----------------------------------------------------------------------------
# fill.py : metal, Activ and GatPoly fill in the block's GDS
# -----------------------------------------------------------------------------

import os
import sys
import time

import pya

input_file = os.path.abspath(os.environ["FILL_INPUT"])
output_file = os.path.abspath(os.environ["FILL_OUTPUT"])
top_name = os.environ.get("FILL_TOP", "void_engine")
threads = int(os.environ.get("FILL_THREADS", "4"))
started = time.time()

layout = pya.Layout()
layout.read(input_file)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"fill: the GDS holds no cell {top_name}")


def units(microns):
    return int(round(microns / layout.dbu))


# =============================================================================
# Fill rules
# =============================================================================

# Layer numbers, spacings and shape sizes follow the kit's layer table and
# its rules 5.6 AFil, 5.9 GFil, 5.18 MFil and 5.23 TM1Fil. Each layer is
# filled in passes, large shapes first and smaller ones in what is left. A
# pass with a pitch lies on the die's grid, one without is aligned to each
# free polygon. Keepout is the space to the layer's own drawing (MFil.c,
# TM1Fil.c), trans the space to TRANS (MFil.d, TM1Fil.d), margin the space
# between fill shapes.
#
#   name, drawn layer, passes (width, height, pitch), keepout, trans, margin
small_metal = [(2.0, 2.0, None), (1.0, 1.0, None)]
metals = [
    ("Metal1",    8,   [(2.0, 5.0, (3.2, 6.2))] + small_metal,  0.42, 1.0, 1.2),
    ("Metal2",    10,  [(5.0, 2.0, (6.2, 3.2))] + small_metal,  0.42, 1.0, 1.2),
    ("Metal3",    30,  [(2.0, 5.0, (3.2, 6.2))] + small_metal,  0.42, 1.0, 1.2),
    ("Metal4",    50,  [(5.0, 2.0, (6.2, 3.2))] + small_metal,  0.42, 1.0, 1.2),
    ("Metal5",    67,  [(2.0, 5.0, (3.2, 6.2))] + small_metal,  0.42, 1.0, 1.2),
    ("TopMetal1", 126, [(10.0, 10.0, None), (5.0, 5.0, None)],  3.0,  4.9, 3.05),
]
filler_datatype = 22
nofill_datatype = 23
slit_datatype   = 24
pin_datatype    = 2
no_metal_filler = (160, 0)
trans           = (26, 0)

# The SRAMs draw Metal1 to Metal4 up to their outline and are closed for
# density on their own, so those layers are not filled over a macro.
macro_layers = {"Metal1", "Metal2", "Metal3", "Metal4"}

# Front end: an Activ square with a GatPoly strip across it, which keeps
# the strip's end cap (GFil.j) and the strips' space (GFil.c). Only the
# space outside the rows and macros takes it, so the pattern is about as
# dense as AFil.g3 allows. Every front-end shape lies inside its cell's box,
# so 1.1 um from that box covers AFil.c, AFil.d, GFil.d and GFil.e.
activ   = (1, 0)
gatpoly = (5, 0)
front_keepout = 1.1
front_passes = [
    # activ box, poly box (x0, y0, x1, y1 in um), pitch, margin
    ((0.25, 0.0, 4.75, 4.5), (0.0, 0.75, 5.0, 3.75), (6.0, 5.5), 1.0),
    ((0.25, 0.0, 2.25, 2.0), (0.0, 0.6, 2.5, 1.4),   None,       1.0),
]

# =============================================================================
# Outlines
# =============================================================================

# Standard cells and macros carry a prBoundary shape, vias do not. The whole
# box of each instance is taken, since wells reach past the boundary.
boundary = layout.find_layer(189, 4)
outlined = set()
macros = set()
for cell in layout.each_cell():
    if boundary is not None and not cell.bbox_per_layer(boundary).empty() and cell.cell_index() != top.cell_index():
        outlined.add(cell.cell_index())
        if cell.name.startswith("RM_IHPSG13"):
            macros.add(cell.cell_index())

cell_boxes = pya.Region()
macro_boxes = pya.Region()
for instance in top.each_inst():
    if instance.cell_index in outlined:
        cell_boxes.insert(instance.bbox())
        if instance.cell_index in macros:
            macro_boxes.insert(instance.bbox())

die_box = top.bbox()
if boundary is not None and not top.shapes(boundary).is_empty():
    die_box = next(top.shapes(boundary).each()).bbox()
die = pya.Region(die_box)
print(f"fill: {len(macros)} macro kinds, {cell_boxes.count()} cell outlines, die {die_box.to_dtype(layout.dbu)}")

# =============================================================================
# Free space per layer, in tiles
# =============================================================================

processor = pya.TilingProcessor()
processor.threads = threads
processor.dbu = layout.dbu
processor.tile_size(200.0, 200.0)
processor.tile_border(10.0, 10.0)
processor.tile_origin(die_box.left * layout.dbu, die_box.bottom * layout.dbu)
processor.input("die", die)
processor.input("cells", cell_boxes)
processor.input("macros", macro_boxes)


def shapes_of(number, datatype, skip_macros=False):
    iterator = layout.begin_shapes(top, layout.layer(number, datatype))
    if skip_macros and macros:
        iterator.unselect_cells(list(macros))
    return iterator


class Collector(pya.TileOutputReceiver):
    def __init__(self):
        self.region = pya.Region()

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.region.insert(obj)


free = {}
processor.input("blocked_all", shapes_of(*no_metal_filler))
processor.input("trans", shapes_of(*trans))

# Each tile's free space is pulled in by half the fill space from the tile's
# edges, so that shapes of neighbouring tiles keep their space.

# Metal
for name, number, _, keepout, to_trans, margin in metals:
    skip = name in macro_layers
    processor.input(f"{name}_drawn", shapes_of(number, 0, skip))
    processor.input(f"{name}_pin", shapes_of(number, pin_datatype, skip))
    processor.input(f"{name}_blocked", shapes_of(number, nofill_datatype))
    processor.input(f"{name}_slit", shapes_of(number, slit_datatype))
    free[name] = Collector()
    processor.output(f"{name}_free", free[name])
    script = (f"var metal = {name}_drawn + {name}_pin; "
              f"var space = _tile.sized(-{units(margin / 2)}) & die.sized(-{units(keepout)}); "
              f"space = space - metal.sized({units(keepout)}) - {name}_blocked - {name}_slit - blocked_all - trans.sized({units(to_trans)}); ")
    if skip:
        script += f"space = space - macros.sized({units(keepout)}); "
    script += f"_output({name}_free, space)"
    processor.queue(script)

# Activ and GatPoly
processor.input("activ_blocked", shapes_of(activ[0], nofill_datatype))
processor.input("gatpoly_blocked", shapes_of(gatpoly[0], nofill_datatype))
free["front"] = Collector()
processor.output("front_free", free["front"])
processor.queue(f"var space = _tile.sized(-{units(0.5)}) & die.sized(-{units(front_keepout)}); "
                f"space = space - cells.sized({units(front_keepout)}) - activ_blocked - gatpoly_blocked - trans.sized({units(front_keepout)}); "
                f"_output(front_free, space)")

processor.execute("Free space for fill")
print(f"fill: free space found in {time.time() - started:.0f} s")

# =============================================================================
# Fill cells
# =============================================================================

# Fill is placed as cell instances in a staging cell and then flattened into
# the top cell, so that the GDS keeps the database's hierarchy.
staging = layout.create_cell("FILL_STAGING")
origin = pya.Point(die_box.left, die_box.bottom)


def pattern(name, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), box in shapes:
        cell.shapes(layout.layer(number, datatype)).insert(pya.DBox(*box).to_itype(layout.dbu))
    return cell


def place(region, cell, pitch, margin):
    """Fills on the die's grid when a pitch is given, else per polygon, and
    returns what is left at the margin from the placed shapes, polygons that
    took no shape included."""
    footprint = cell.bbox()
    left = pya.Region()
    untouched = pya.Region()
    if pitch is None:
        steps = (footprint.width() + units(margin), footprint.height() + units(margin))
        start = None
    else:
        steps = (units(pitch[0]), units(pitch[1]))
        start = origin
    scratch = layout.create_cell("FILL_SCRATCH")
    scratch.fill_region(region, cell.cell_index(), footprint, pya.Vector(steps[0], 0), pya.Vector(0, steps[1]),
                        start, left, pya.Vector(units(margin), units(margin)), untouched)

    # Per polygon, the fill aligns each piece of a polygon on its own, so
    # shapes of two pieces can come closer than the margin. Both shapes of
    # such a pair are dropped.
    if pitch is None:
        boxes = pya.Region()
        boxes.merged_semantics = False
        for instance in scratch.each_inst():
            boxes.insert(instance.bbox())
        close = boxes.space_check(units(margin)).polygons()
        if not close.is_empty():
            dropped = {box.bbox().to_s() for box in boxes.interacting(close).each()}
            for instance in list(scratch.each_inst()):
                if instance.bbox().to_s() in dropped:
                    instance.delete()

    staging.copy_instances(scratch)
    layout.delete_cell(scratch.cell_index())
    return left + untouched


# Metal
for name, number, passes, _, _, margin in metals:
    rest = free[name].region
    for index, (width, height, pitch) in enumerate(passes):
        cell = pattern(f"FILL_{name}_{index}", [((number, filler_datatype), (0, 0, width, height))])
        rest = place(rest, cell, pitch, margin)
    print(f"fill: {name} placed at {time.time() - started:.0f} s")

# Activ and GatPoly
rest = free["front"].region
for index, (activ_box, poly_box, pitch, margin) in enumerate(front_passes):
    cell = pattern(f"FILL_FRONT_{index}", [((activ[0], filler_datatype), activ_box), ((gatpoly[0], filler_datatype), poly_box)])
    rest = place(rest, cell, pitch, margin)
print(f"fill: front end placed at {time.time() - started:.0f} s")

# =============================================================================
# Flatten into the top cell
# =============================================================================

staging.flatten(True)
die_area = die_box.area()
print(f"fill: {'layer':<10} {'shapes':>9} {'area um2':>12} {'of die':>7}")
for name, number in [(name, number) for name, number, *_ in metals] + [("Activ", activ[0]), ("GatPoly", gatpoly[0])]:
    layer = layout.layer(number, filler_datatype)
    shapes = staging.shapes(layer)
    area = pya.Region(shapes).area()
    top.shapes(layer).insert(shapes)
    print(f"fill: {name:<10} {shapes.size():>9} {area * layout.dbu ** 2:>12.0f} {100.0 * area / die_area:>6.2f}%")
layout.delete_cell(staging.cell_index())

layout.write(output_file)
print(f"fill: {output_file} written in {time.time() - started:.0f} s")
