# ----------------------------------------------------------------------------
# fill.py
# Metal, Activ and GatPoly fill of the chip
# ----------------------------------------------------------------------------

import os
import re
import sys
import time

import pya

started = time.time()
layout  = pya.Layout()
layout.read(input)  # noqa: F821, set by -rd
dbu     = layout.dbu


def um(value):
    return int(round(value / dbu))


def report(text):
    print(f"fill: {time.time() - started:6.1f} s  {text}", flush=True)


tops = layout.top_cells()
if len(tops) != 1:
    print(f"fill: {len(tops)} top cells, one expected")
    sys.exit(1)
top = tops[0]

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Kit values from the fill tables of the layout rules. The GatPoly gap sits a little above its
# minimum, so that no shape lands on the limit.
FILL_DATATYPE = 22
NO_FILL       = 23
METALS        = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}

# Squares on the upper metals are smaller, since full squares over the sparse routing there
# pass the 60 % global maximum (Mn.k)
SQUARES       = {"Metal1": 4.4, "Metal2": 4.4, "Metal3": 3.6, "Metal4": 3.2, "Metal5": 3.2}

metal_pitch     = 5.0   # grid of fill squares, MFil.a2 at most 5.0, gap 0.6 or more (MFil.b)
metal_gap       = 0.6   # MFil.b
metal_keep      = 0.42  # MFil.c
metal_width     = 1.0   # MFil.a1
trans_keep      = 1.0   # MFil.d

device_pitch    = 5.0   # Activ square with a GatPoly square over it
activ_square    = 3.76  # AFil.a at most 5.0
end_cap         = 0.2   # GFil.j 0.18, GatPoly gap 5.0 - 4.16 = 0.84 (GFil.c 0.8)
activ_width     = 1.0   # AFil.a1
device_keep     = 1.1   # AFil.c, GFil.d, GFil.e
cell_keep       = 1.5   # AFil.i, the largest front-end fill space
seal_keep       = 5.0   # Seal.b 4.9
pad_exit        = 10.0  # Pad.fR wants 7 um of bare exit metal

# ----------------------------------------------------------------------------
# Placed cells
# ----------------------------------------------------------------------------

# The seal ring is the cell that draws EdgeSeal. Its hole, less Seal.b, bounds all fill.
edge_seal = layout.find_layer(39, 0)
if edge_seal is None:
    print("fill: no EdgeSeal (39/0) shape, the seal ring is missing")
    sys.exit(1)

ring = pya.Region(top.begin_shapes_rec(edge_seal)).merged()
inside = ring.holes().sized(-um(seal_keep))
if inside.is_empty():
    print("fill: the seal ring has no hole")
    sys.exit(1)

# Cell outlines by the metals that each draws. Via cells of the routing are wires, not cells.
metal_layers = {name: layout.find_layer(number, 0) for name, number in METALS.items()}
outlines     = pya.Region()
pad_cells    = pya.Region()
drawn_over   = {name: pya.Region() for name in metal_layers}
pad_pattern  = re.compile(r"sg13g2_(IOPad|Filler\d|Corner)|bondpad")
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA") or not cell.bbox(edge_seal).empty():
        continue
    outline = instance.bbox()
    outlines.insert(outline)
    if pad_pattern.match(cell.name):
        pad_cells.insert(outline)
    for name, layer in metal_layers.items():
        if layer is not None and not cell.bbox(layer).empty():
            drawn_over[name].insert(outline)
outlines.merge()
pad_cells.merge()

# Pad.fR exit zone of each bond pad
bond_layer = layout.find_layer(41, 0)
bond_pads  = pya.Region() if bond_layer is None else pya.Region(top.begin_shapes_rec(bond_layer)).merged()
pad_zone   = bond_pads.sized(um(pad_exit))
report(f"{outlines.count()} outlines, {bond_pads.count()} bond pads")


def layers(number, datatypes=(0, 2)):
    return [layer for layer in (layout.find_layer(number, datatype) for datatype in datatypes) if layer is not None]


def grid(pitch_x, pitch_y, width, height, area):
    box = area.bbox()
    tiles = pya.Region()
    for x in range(box.left // um(pitch_x) * um(pitch_x), box.right, um(pitch_x)):
        for y in range(box.bottom // um(pitch_y) * um(pitch_y), box.top, um(pitch_y)):
            tiles.insert(pya.Box(x, y, x + um(width), y + um(height)))
    return tiles


# The rails join the metal of whole rows into a few huge polygons, which flat booleans
# cannot handle in time. Each step runs on tiles that are a whole number of grid pitches, so
# no square crosses a tile edge.
def tiled(script, shapes, regions, tile):
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.scale_to_dbu = False
    processor.threads = int(os.environ.get("THREADS", "1"))
    processor.tile_size(tile, tile)
    processor.tile_origin(0, 0)
    processor.tile_border(3 * device_keep, 3 * device_keep)
    for name, numbers in shapes.items():
        for at, layer in enumerate(numbers):
            processor.input(f"{name}{at}", layout, top.cell_index(), layer)
        if not numbers:
            processor.input(f"{name}0", pya.Region())
    for name, region in regions.items():
        processor.input(name, region)
    result = pya.Region()
    processor.output("result", result)
    processor.queue(script)
    processor.execute("fill")
    return result


def joined(name, count):
    return "(" + " + ".join(f"{name}{at}" for at in range(max(count, 1))) + ")"


fill = {}
trans = layers(26, (0,))
blockers = layers(160, (0,))

# ----------------------------------------------------------------------------
# Metal1 to Metal5
# ----------------------------------------------------------------------------

# Pieces of a fixed grid of squares cut from the free area reach into the gaps between wires.
# The cut leaves slivers, which an opening by the minimum width removes. The opening keeps
# diagonal necks between two corners, so a piece that still fails width or space is dropped.
# A piece never grows out of its square, so the grid gap holds between pieces.
half = um(metal_width / 2)
for name, number in METALS.items():
    squares = grid(metal_pitch, metal_pitch, SQUARES[name], SQUARES[name], inside)
    metal = layers(number, (0, 2, NO_FILL, 24))
    script = f"""
        var blocked = {joined("metal", len(metal))}.sized({um(metal_keep)}) + {joined("trans", len(trans))}.sized({um(trans_keep)}) + {joined("blocker", len(blockers))};
        var free = (_tile & inside) - blocked - keep;
        var pieces = (free & squares).merged;
        pieces = pieces.sized(-{half}).sized({half}) & pieces;
        var necks = pieces.width_check({um(metal_width)}).polygons + pieces.space_check({um(metal_gap)}).polygons;
        _output(result, pieces.not_interacting(necks) & _tile)
    """
    keep = (pad_zone + pad_cells + drawn_over[name]).merged()
    pieces = tiled(script, {"metal": metal, "trans": trans, "blocker": blockers},
                   {"inside": inside, "keep": keep, "squares": squares}, 20 * metal_pitch)
    fill[number] = pieces
    report(f"{name:9s} {pieces.count():7d} pieces, {pieces.area() * dbu * dbu / 1e6:.3f} mm2")

# ----------------------------------------------------------------------------
# Activ and GatPoly
# ----------------------------------------------------------------------------

# Front-end fill stays off every placed cell, since the rows are full of filler cells and no
# device layer may be drawn over a cell. Each Activ piece lies under a GatPoly piece that is
# larger by the end cap, so both fill the same free area.
room = (inside - outlines.sized(um(cell_keep)) - pad_zone).merged()
device = [layer for number, datatype in ((1, 0), (5, 0), (6, 0), (14, 0), (7, 21), (28, 0), (1, 23), (5, 23), (26, 0))
          for layer in layers(number, (datatype,))]
wells = [layer for number, datatype in ((31, 0), (32, 0), (46, 21)) for layer in layers(number, (datatype,))]
cores = grid(device_pitch, device_pitch, activ_square, activ_square, room)
cores.move(um(end_cap), um(end_cap))
half = um(activ_width / 2)
script = f"""
    var near = (_tile & room).sized({um(2 * cell_keep)});
    var blocked = ({joined("device", len(device))} & near).sized({um(device_keep)}) + ({joined("well", len(wells))} & near).sized({um(cell_keep)});
    var free = ((_tile & room) - blocked).sized(-{um(end_cap)});
    var pieces = (free & cores).merged;
    pieces = pieces.sized(-{half}).sized({half}) & pieces;
    var necks = pieces.width_check({um(activ_width)}).polygons;
    _output(result, pieces.not_interacting(necks) & _tile)
"""
activ = tiled(script, {"device": device, "well": wells}, {"room": room, "cores": cores}, 20 * device_pitch)
activ = activ.with_area(um(activ_width) * um(activ_width), None, False)
poly = activ.sized(um(end_cap))
fill[1] = activ
fill[5] = poly
report(f"Activ     {activ.count():7d} pieces, {activ.area() * dbu * dbu / 1e6:.3f} mm2")
report(f"GatPoly   {poly.count():7d} pieces, {poly.area() * dbu * dbu / 1e6:.3f} mm2")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

for number, pieces in fill.items():
    top.shapes(layout.layer(number, FILL_DATATYPE)).insert(pieces)

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)  # noqa: F821, set by -rd
report(f"wrote {output}")  # noqa: F821
