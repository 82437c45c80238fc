# Activ, GatPoly and Metal1 to Metal5 fill in tiles inside the seal ring. Activ and GatPoly stay
# outside every cell outline. Metal1 also goes between the rails of the filler cells. The kit's
# Metal2 fill is taken out and drawn again in these tiles.
import pya

ACTIV_FILLER = (1, 22)
GATPOLY_FILLER = (5, 22)
METAL1 = (8, 0)
METAL1_PIN = (8, 2)
METAL1_FILLER = (8, 22)
EDGE_SEAL = (39, 0)
SEAL_MARGIN = 5.0

# Device layers that the kit's fill rules keep away from, and the no-fill layers
KEEP_OUT_LAYERS = [(1, 0), (1, 23), (5, 0), (5, 23), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0),
                   (31, 0), (32, 0), (46, 21)]

# AFil.c, GFil.d and GFil.e ask for 1.1 um from the device layers and NWell. Every device
# shape lies inside some cell, so growing the outlines by that much covers them all.
CLEARANCE = 1.1
METAL1_SPACE = 0.42

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def box(width, height):
    return pya.Box(-um(width / 2), -um(height / 2), um(width / 2), um(height / 2))


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for layer, width, height in shapes:
        cell.shapes(layout.layer(*layer)).insert(box(width, height))
    return cell


def fill(region, cell, pitch, margin, row_pitch=None, row_offset=0.0):
    # Place a tile on every grid point whose footprint fits the region, and return the
    # region that is left at the given margin from the tiles. Cell.fill_region left most
    # of a region with many holes empty here.
    footprint = cell.bbox()
    fits = region.sized(-footprint.width() // 2, -footprint.height() // 2, 2)
    step = um(pitch)
    row_step = um(row_pitch or pitch)
    shift = um(row_offset)
    area = fits.bbox()
    points = pya.Region()
    for x in range(area.left // step * step, area.right + 1, step):
        for y in range((area.bottom - shift) // row_step * row_step + shift, area.top + 1, row_step):
            points.insert(pya.Box(x - 1, y - 1, x + 1, y + 1))
    placed = pya.Region()
    for point in points.inside(fits).each():
        center = point.bbox().center()
        top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans(center.x, center.y)))
        placed.insert(footprint.moved(center.x, center.y))
    return region - placed.sized(um(margin))


# Cell outlines, without vias, the seal ring and the metal fill
outlines = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name.startswith("sealring") or name.endswith("_FILL_CELL"):
        continue
    outlines.insert(instance.bbox())
outlines.merge()

seal = pya.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
holes = sorted(seal.merged().holes().each(), key=lambda polygon: polygon.area())
inside = pya.Region(holes[-1]).sized(-um(SEAL_MARGIN))

# Device shapes drawn in the top cell itself
top_devices = pya.Region()
for layer in KEEP_OUT_LAYERS:
    index = layout.find_layer(*layer)
    if index is not None:
        top_devices.insert(top.shapes(index))

free = inside - outlines.sized(um(CLEARANCE)) - top_devices.sized(um(CLEARANCE))
free.merge()

# Activ and GatPoly together
# The GatPoly square encloses its Activ square by 0.2 um, so no poly edge crosses the
# Activ filler (GFil.j asks 0.18 um of end cap where one does). Poly squares stand 0.8 um
# apart (GFil.c) and stay under the 5 um maximum width (GFil.a and AFil.a).
large = fill_cell("activ_poly_fill_large", [(ACTIV_FILLER, 4.4, 4.4), (GATPOLY_FILLER, 4.8, 4.8)])
small = fill_cell("activ_poly_fill_small", [(ACTIV_FILLER, 1.2, 1.2), (GATPOLY_FILLER, 1.6, 1.6)])
left = fill(free, large, 5.6, 0.8)
fill(left, small, 2.4, 0.8)

# Metal1 in the free area
# Each cell blocks the bounding box of its own Metal1. Filler cells carry nothing on Metal1
# but their rails, so the rails alone block them and the rows of filler cells take fill
# between the rails. The decap cells leave no room for a 1 um tile (M1Fil.a1) at 0.42 um
# from their Metal1.
metal_outlines = pya.Region()
metal_layers = [layout.find_layer(*layer) for layer in (METAL1, METAL1_PIN)]
metal_layers = [index for index in metal_layers if index is not None]
row_origin = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name.startswith("sealring") or name.endswith("_FILL_CELL"):
        continue
    if name.startswith("sg13g2_fill_"):
        row_origin = instance.trans.disp.y
        continue
    for index in metal_layers:
        metal_outlines.insert(instance.bbox(index))
metal_outlines.merge()

wires = pya.Region()
for layer in (METAL1, METAL1_PIN, METAL1_FILLER):
    index = layout.find_layer(*layer)
    if index is None:
        continue
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells("*")
    shapes.select_cells("VIA*")
    shapes.select_cells("*_FILL_CELL")
    shapes.select_cells("sg13g2_fill_*")
    wires.insert(shapes)
    wires.insert(top.shapes(index))
metal_free = inside - metal_outlines.sized(um(METAL1_SPACE)) - wires.sized(um(METAL1_SPACE))
metal_free.merge()

# Between the rails of a row there are 2.5 um at 0.42 um from both. The row tiles sit on a
# grid that follows the rows, 3.78 um apart, centered between the rails. At 2 um wide they
# bring the rows of filler cells to about 38 % Metal1, close to the windows over logic.
ROW_HEIGHT = 3.78
row_middle = (row_origin * dbu + ROW_HEIGHT / 2) % ROW_HEIGHT
metal_large = fill_cell("metal1_fill_large", [(METAL1_FILLER, 4.0, 4.0)])
metal_row = fill_cell("metal1_fill_row", [(METAL1_FILLER, 2.0, 2.4)])
metal_small = fill_cell("metal1_fill_small", [(METAL1_FILLER, 1.2, 1.2)])
left = fill(metal_free, metal_large, 4.6, 0.6)
left = fill(left, metal_row, 4.6, 0.6, ROW_HEIGHT, row_middle)
fill(left, metal_small, 1.8, 0.6)

# The kit's Metal2 fill: 3.5 um squares 5 um apart and 1 um squares 2.5 um apart, 49% and 16%
# of an open area. On run34 one 800 um window then held 24.905% Metal2, against the 25% of
# M2Fil.h. The tiles below come 4.6 um and 1.8 um apart (76% and 44%), so Metal2's are drawn
# in their place.
KIT_FILL_REDRAWN = ("Met2_M_FILL_CELL", "Met2_S_FILL_CELL")
redrawn = 0
for instance in top.each_inst():
    if instance.cell.name in KIT_FILL_REDRAWN:
        redrawn += instance.size()
# Deleting the cells takes their instances with them, and leaves no cell without a parent
for name in KIT_FILL_REDRAWN:
    if layout.has_cell(name):
        layout.delete_cell(layout.cell(name).cell_index())
if redrawn == 0:
    raise SystemExit("fill: no Metal2 fill of the kit's filler found to draw again")
print(f"fill: {redrawn} Metal2 squares of the kit's filler taken out")

# Metal2 to Metal5 in every gap of the routing
# Standard cells carry no metal above Metal1, so only the outlines of cells that draw on a
# layer (SRAMs, pads) block it. Their own metal stays unread, which keeps the run short.
UPPER_METALS = {"metal2": (10, 0, 22), "metal3": (30, 0, 22), "metal4": (50, 0, 22),
                "metal5": (67, 0, 22)}
fill_cells = [large, small, metal_large, metal_row, metal_small]
upper_free = {}
for name, (layer, drawing, filler) in UPPER_METALS.items():
    indices = [layout.find_layer(layer, purpose) for purpose in (drawing, 2, filler)]
    indices = [index for index in indices if index is not None]
    macros = pya.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("VIA") or cell.name.startswith("sealring") \
                or cell.name.endswith("_FILL_CELL"):
            continue
        if any(not cell.bbox_per_layer(index).empty() for index in indices):
            macros.insert(instance.bbox())
    wires = pya.Region()
    for index in indices:
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells("*")
        shapes.select_cells("VIA*")
        shapes.select_cells("*_FILL_CELL")
        wires.insert(shapes)
        wires.insert(top.shapes(index))
    layer_free = inside - macros.sized(um(METAL1_SPACE)) - wires.sized(um(METAL1_SPACE))
    layer_free.merge()
    upper_free[name] = layer_free.area() * dbu * dbu / 1e6

    upper_large = fill_cell(f"{name}_fill_large", [((layer, filler), 4.0, 4.0)])
    upper_small = fill_cell(f"{name}_fill_small", [((layer, filler), 1.2, 1.2)])
    left = fill(layer_free, upper_large, 4.6, 0.6)
    fill(left, upper_small, 1.8, 0.6)
    fill_cells += [upper_large, upper_small]

counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("activ_poly_fill") or "_fill_" in name and name.startswith("metal"):
        counts[name] = counts.get(name, 0) + 1
print(f"fill: {free.area() * dbu * dbu / 1e6:.3f} mm2 free of devices, "
      f"{metal_free.area() * dbu * dbu / 1e6:.3f} mm2 free of Metal1, "
      + ", ".join(f"{area:.3f} mm2 free of {name}" for name, area in upper_free.items())
      + f", {counts}")

for cell in fill_cells:
    if cell.parent_cells() == 0:
        layout.delete_cell(cell.cell_index())

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
