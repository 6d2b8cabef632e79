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
print(f"fill: {input_file} read in {time.time() - started:.0f} s")


def units(microns):
    return int(round(microns / layout.dbu))


# =============================================================================
# Fill rules
# =============================================================================

# Layer numbers, spacings and shape sizes follow the kit's layer table and
# its rules 5.6 AFil, 5.9 GFil, 5.18 MFil and 5.23 TM1Fil. Keepout is the
# space to the layer's own drawing (MFil.c, TM1Fil.c), trans the space to
# TRANS (MFil.d, TM1Fil.d), margin the space between fill shapes.
#
# Metal1 to Metal5 are filled with the free space itself, cut into pieces by
# lines across the routing direction and, where a piece is still wider than
# the largest fill shape, by lines along it. The pieces must be between 1.0
# um (MFil.a1) and 5.0 um (MFil.a2) on a side. The kit's deck checks 0.42 um
# between fill shapes (MFil.b), its rule table gives 0.6, and the larger is
# taken.
#
# Metal5 is open over the SRAMs, where pieces cut at the normal margin
# bring 800 um windows to about 80%, over MFil.k's 75%. Pieces still too
# wide after the first cut therefore take a margin of 2.0 um on Metal5.
#
#   name, drawn layer, routing direction, keepout, trans, margin, margin in
#   open areas
metal_width = (1.0, 5.0)
metals = [
    ("Metal1", 8,  "x", 0.42, 1.0, 0.6, 0.6),
    ("Metal2", 10, "y", 0.42, 1.0, 0.6, 0.6),
    ("Metal3", 30, "x", 0.42, 1.0, 0.6, 0.6),
    ("Metal4", 50, "y", 0.42, 1.0, 0.6, 0.6),
    ("Metal5", 67, "x", 0.42, 1.0, 0.6, 2.0),
]

#   name, drawn layer, squares per polygon, keepout, trans, margin
top_metal = ("TopMetal1", 126, [10.0, 5.0], 3.0, 4.9, 3.05)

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
front_margin  = 1.0
front_grid    = ((5.0, 4.5), (6.0, 5.5), 0.25, 0.75)
front_small   = ((2.5, 2.0), 0.25, 0.6)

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
# Helpers
# =============================================================================

# The tiles are filled by forked workers, each on its own share of the
# tiles. The KLayout tiling processor was tried first and spent several
# times longer on the same boolean operations over the routed layers.
border = units(10.0)
scratch_folder = output_file + ".tiles"
os.makedirs(scratch_folder, exist_ok=True)


def near(number, datatype, box, skip_macros=False):
    iterator = layout.begin_shapes_touching(top, layout.layer(number, datatype), box)
    if skip_macros and macros:
        iterator.unselect_cells(list(macros))
    return pya.Region(iterator)


# Cell and macro boxes in a layout of their own, to be found by area
outlines = pya.Layout()
outlines.dbu = layout.dbu
outline_cell = outlines.create_cell("OUTLINES")
outline_cell.shapes(outlines.layer(0, 0)).insert(cell_boxes)
outline_cell.shapes(outlines.layer(1, 0)).insert(macro_boxes)


def boxes_near(kind, box):
    return pya.Region(outlines.begin_shapes_touching(outline_cell, outlines.layer(kind, 0), box))


def tiles(size, offset):
    """Tiles of size um whose edges lie offset um below and left of the
    fill grid, so that a grid shape falls in exactly one tile."""
    step = units(size)
    x0 = die_box.left - units(offset)
    y0 = die_box.bottom - units(offset)
    return [pya.Box(x, y, x + step, y + step)
            for x in range(x0, die_box.right, step)
            for y in range(y0, die_box.top, step)]


def grid(tile, width, height, pitch, offset, shift=(0.0, 0.0)):
    """Boxes of width x height on the pitch over the tile, offset um in from
    its lower left corner."""
    step_x, step_y = units(pitch[0]), units(pitch[1])
    box = pya.Box(0, 0, units(width), units(height))
    x0 = tile.left + units(offset + shift[0])
    y0 = tile.bottom + units(offset + shift[1])
    return pya.Region([box.moved(x0 + i * step_x, y0 + j * step_y)
                       for i in range(tile.width() // step_x + 1)
                       for j in range(tile.height() // step_y + 1)])


def in_parallel(label, work, tile_list):
    """Runs work(tile), which returns regions by layer, over the tiles in
    the workers and gathers the regions."""
    shares = [tile_list[index::threads] for index in range(threads)]
    children = []
    for index, share in enumerate(shares):
        pid = os.fork()
        if pid == 0:
            status = 1
            try:
                result = pya.Layout()
                result.dbu = layout.dbu
                cell = result.create_cell("TILES")
                for tile in share:
                    for key, region in work(tile).items():
                        cell.shapes(result.layer(*key)).insert(region)
                result.write(os.path.join(scratch_folder, f"{index}.oas"))
                status = 0
            finally:
                os._exit(status)
        children.append(pid)
    failed = [pid for pid in children if os.waitpid(pid, 0)[1] != 0]
    if failed:
        sys.exit(f"fill: {len(failed)} workers of {label} failed")

    gathered = {}
    for index in range(threads):
        name = os.path.join(scratch_folder, f"{index}.oas")
        result = pya.Layout()
        result.read(name)
        os.remove(name)
        for layer in result.layer_indexes():
            info = result.get_info(layer)
            key = (info.layer, info.datatype)
            gathered.setdefault(key, pya.Region()).insert(result.top_cell().begin_shapes_rec(layer))
    return gathered


def per_polygon(region, boxes, margin):
    """Fills each polygon with the boxes (layer, box in um, footprint box
    first) aligned to the polygon, and returns the shapes per layer and
    what is left at the margin."""
    footprint_layer = layout.layer()
    pattern = layout.create_cell("FILL_PATTERN")
    pattern.shapes(footprint_layer).insert(pya.DBox(*boxes[0][1]).to_itype(layout.dbu))
    for layer, box in boxes[1:]:
        pattern.shapes(layer).insert(pya.DBox(*box).to_itype(layout.dbu))
    footprint = pattern.bbox()
    scratch = layout.create_cell("FILL_SCRATCH")
    left = pya.Region()
    untouched = pya.Region()
    scratch.fill_region(region, pattern.cell_index(), footprint,
                        pya.Vector(footprint.width() + units(margin), 0), pya.Vector(0, footprint.height() + units(margin)),
                        None, left, pya.Vector(units(margin), units(margin)), untouched)
    layout.update()

    # Each piece of a polygon is aligned on its own, so shapes of two
    # pieces can come closer than the margin. Both of such a pair are
    # dropped.
    placed = pya.Region()
    placed.merged_semantics = False
    placed.insert(scratch.begin_shapes_rec(footprint_layer))
    dropped = placed.interacting(placed.space_check(units(margin)).polygons())
    shapes = {}
    for layer, _ in boxes[1:]:
        shapes[layer] = pya.Region()
        shapes[layer].insert(scratch.begin_shapes_rec(layer))
        shapes[layer] = shapes[layer].not_inside(dropped)
    layout.delete_cell(scratch.cell_index())
    layout.delete_cell(pattern.cell_index())
    layout.delete_layer(footprint_layer)
    return shapes, left + untouched


fill = {}

# =============================================================================
# Metal1 to Metal5
# =============================================================================

# The cut lines lie on a lattice of the largest shape plus the margin. The
# tiles are a whole number of its steps and are filled to half the margin
# from their edges, so that pieces of neighbouring tiles keep the margin.
smallest, largest = metal_width


def opened(region):
    return region.sized(-units(smallest / 2)).sized(units(smallest / 2))


def cut_lines(tile, step, width, direction):
    half = units(width / 2)
    if direction == "x":
        return pya.Region([pya.Box(tile.left - half, y - half, tile.right + half, y + half)
                           for y in range(tile.bottom, tile.top + 1, units(step))])
    return pya.Region([pya.Box(x - half, tile.bottom - half, x + half, tile.top + half)
                       for x in range(tile.left, tile.right + 1, units(step))])


for name, number, direction, keepout, to_trans, margin, open_margin in metals:
    skip = name in macro_layers
    step = largest + margin
    across = "y" if direction == "x" else "x"

    def metal_tile(tile):
        area = tile.enlarged(border, border)
        metal = near(number, 0, area, skip) + near(number, pin_datatype, area, skip)
        space = pya.Region(tile.enlarged(-units(margin / 2), -units(margin / 2))) & die.sized(-units(keepout))
        space -= near(number, nofill_datatype, area) + near(number, slit_datatype, area) + near(*no_metal_filler, area)
        space -= near(*trans, area).sized(units(to_trans))
        if skip:
            space -= boxes_near(1, area).sized(units(keepout))
        if space.is_empty():
            return {}
        space = opened(space - metal.sized(units(keepout)))

        # Across the routing, then along it where a piece is still too wide.
        # The bounding box filters need their third argument, since with two
        # they match one size exactly.
        pieces = opened(space - cut_lines(tile, step, margin, across))
        if direction == "x":
            wide = pieces.with_bbox_height(units(largest) + 1, None, False)
        else:
            wide = pieces.with_bbox_width(units(largest) + 1, None, False)
        pieces = (pieces - wide) + opened(wide - cut_lines(tile, step, open_margin, direction))

        # The opening keeps every point in a square of the smallest width,
        # but a piece can still have a waist or a notch where two squares
        # meet at a corner. Such pieces are dropped. The markers are widened
        # by one unit, because a marker between two corners has no area and
        # would select nothing.
        faults = pieces.width_check(units(smallest)).polygons(1) + pieces.space_check(units(margin)).polygons(1)
        pieces -= pieces.interacting(faults)
        pieces -= pieces.with_bbox_max(units(largest) + 1, None, False)
        return {(number, filler_datatype): pieces}

    fill.update(in_parallel(name, metal_tile, tiles(35 * step, 0.0)))
    print(f"fill: {name} placed at {time.time() - started:.0f} s")

# =============================================================================
# TopMetal1
# =============================================================================

name, number, sides, keepout, to_trans, margin = top_metal
free_layer = (number, nofill_datatype + 100)


def top_metal_tile(tile):
    area = tile.enlarged(border, border)
    space = pya.Region(tile.enlarged(-units(margin / 2), -units(margin / 2))) & die.sized(-units(keepout))
    space -= near(number, 0, area).sized(units(keepout)) + near(number, pin_datatype, area).sized(units(keepout))
    space -= near(number, nofill_datatype, area) + near(number, slit_datatype, area) + near(*no_metal_filler, area)
    space -= near(*trans, area).sized(units(to_trans))
    return {free_layer: space}


rest = in_parallel(name, top_metal_tile, tiles(200.0, 0.0)).get(free_layer, pya.Region())
layer = layout.layer(number, filler_datatype)
placed = pya.Region()
for side in sides:
    shapes, rest = per_polygon(rest, [(None, (0, 0, side, side)), (layer, (0, 0, side, side))], margin)
    placed += shapes[layer]
fill[(number, filler_datatype)] = placed
print(f"fill: {name} placed at {time.time() - started:.0f} s")

# =============================================================================
# Activ and GatPoly
# =============================================================================

# Tiles of 198 um hold 33 and 36 steps of the pitches 6.0 and 5.5, and start
# 0.5 um off the grid.
(width, height), pitch, activ_inset, poly_inset = front_grid
footprint_layer = (activ[0], nofill_datatype + 100)
front_rest_layer = (activ[0], nofill_datatype + 101)


def front_tile(tile):
    area = tile.enlarged(border, border)
    space = pya.Region(tile) & die.sized(-units(front_keepout))
    space -= near(activ[0], nofill_datatype, area) + near(gatpoly[0], nofill_datatype, area)
    space -= near(*trans, area).sized(units(front_keepout))
    space -= boxes_near(0, area).sized(units(front_keepout))
    placed = grid(tile, width, height, pitch, front_margin / 2).inside(space)
    rest = (space & pya.Region(tile.enlarged(-units(front_margin / 2), -units(front_margin / 2)))) - placed.sized(units(front_margin))
    return {footprint_layer: placed, front_rest_layer: rest}


front = in_parallel("front end", front_tile, tiles(198.0, front_margin / 2))
footprints = front.get(footprint_layer, pya.Region())
activ_fill = footprints.sized(-units(activ_inset), 0, 2)
gatpoly_fill = footprints.sized(0, -units(poly_inset), 2)

(width, height), activ_inset, poly_inset = front_small
activ_layer = layout.layer(activ[0], filler_datatype)
gatpoly_layer = layout.layer(gatpoly[0], filler_datatype)
shapes, _ = per_polygon(front.get(front_rest_layer, pya.Region()),
                        [(None, (0, 0, width, height)),
                         (activ_layer, (activ_inset, 0, width - activ_inset, height)),
                         (gatpoly_layer, (0, poly_inset, width, height - poly_inset))],
                        front_margin)
fill[(activ[0], filler_datatype)] = activ_fill + shapes[activ_layer]
fill[(gatpoly[0], filler_datatype)] = gatpoly_fill + shapes[gatpoly_layer]
print(f"fill: front end placed at {time.time() - started:.0f} s")
os.rmdir(scratch_folder)

# =============================================================================
# Into the top cell
# =============================================================================

die_area = die_box.area()
names = {(number, filler_datatype): name for name, number, *_ in metals + [top_metal]}
names[(activ[0], filler_datatype)] = "Activ"
names[(gatpoly[0], filler_datatype)] = "GatPoly"
print(f"fill: {'layer':<10} {'shapes':>9} {'area um2':>12} {'of die':>7}")
for key, region in fill.items():
    area = region.area()
    top.shapes(layout.layer(*key)).insert(region)
    print(f"fill: {names[key]:<10} {region.count():>9} {area * layout.dbu ** 2:>12.0f} {100.0 * area / die_area:>6.2f}%")

layout.write(output_file)
print(f"fill: {output_file} written in {time.time() - started:.0f} s")
