# ==========================================================================
# gds_finish.py : seal ring and density fill for the chip
# ==========================================================================

import os
import sys
import time

import pya

# --------------------------------------------------------------------------
# Layers
# --------------------------------------------------------------------------

ACTIV         = 1
GATPOLY       = 5
CONT          = 6
NSD           = 7
PSD           = 14
TRANS         = 26
SALBLOCK      = 28
NWELL         = 31
NBULAY        = 32
EDGESEAL      = 39
PWELL         = 46
NO_METAL_FILL = 160
DIE_OUTLINE   = (189, 4)

DRAWING       = 0
PIN           = 2
BLOCK         = 21
FILL          = 22
NO_FILL       = 23
SLIT          = 24

METALS = {
    "Metal1":    8,
    "Metal2":    10,
    "Metal3":    30,
    "Metal4":    50,
    "Metal5":    67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

# Metal fill stays out of the pad ring cells and, up to Metal4, out of
# the SRAM macros. Both are kit layouts that sign-off treats as black
# boxes with their own metal.
PAD_CELLS   = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")
MACRO_CELLS = ("RM_IHPSG13_",)
MACRO_TOP   = 4
VIA_CELLS   = ("VIA_",)

# --------------------------------------------------------------------------
# Fill rules (um)
# --------------------------------------------------------------------------

SEAL_MARGIN    = 10.0   # Seal.b asks for 4.9
TILE_WINDOW    = 240.0  # one window at a time bounds the memory

# Activ and GatPoly fill only go where no cell is, and that area is too
# small to reach both minimum densities side by side. Each GatPoly fill
# shape therefore covers an Activ fill shape with the GFil.j end cap on
# every side. Neither fill layer forms a device.
FEOL_CLEARANCE = 1.5    # AFil.i, the largest front-end fill spacing
FEOL_CELL_GAP  = 2.0    # cell outlines hold the wells
FEOL_ENCLOSURE = 0.25   # GFil.j asks for 0.18

# GatPoly tiles, spaced a little over the 0.8 of GFil.c
#
#   width  height  space
FEOL_TILES = [
    (4.9,  9.8,    0.84),
    (4.9,  4.9,    0.84),
    (2.2,  2.2,    0.84),
]

# Metal1 carries no signal wires, so its fill is dense, and its second
# tile fits between the rails of filler cells. Metal2 and Metal3 carry
# most of the core wiring and leave only narrow gaps, so their small
# tiles sit close to the wires to reach the 25% local minimum. Metal3 to
# Metal5 already hold much pad and macro metal, so their large tiles are
# sparser to stay below the 60% global maximum.
#
#   layer        clearance  tiles: (width, height, space), largest first
METAL_FILL = {
    "Metal1":    (0.6,      [(4.8, 4.8, 0.6), (1.2, 2.0, 0.6)]),
    "Metal2":    (0.45,     [(4.8, 4.8, 0.6), (1.6, 1.6, 0.45), (1.0, 2.0, 0.45), (1.0, 1.0, 0.45)]),
    "Metal3":    (0.45,     [(3.0, 3.0, 0.9), (1.6, 1.6, 0.45), (2.0, 1.0, 0.45), (1.0, 1.0, 0.45)]),
    "Metal4":    (1.0,      [(3.6, 3.6, 1.6), (1.6, 1.6, 0.6)]),
    "Metal5":    (1.0,      [(3.6, 3.6, 1.6), (1.6, 1.6, 0.6)]),
    "TopMetal1": (3.2,      [(9.6, 9.6, 3.2), (5.0, 5.0, 3.2)]),
    "TopMetal2": (3.2,      [(9.6, 9.6, 3.2), (5.0, 5.0, 3.2)]),
}

# MFil.d and TM1Fil.d
TRANS_CLEARANCE = {"Metal": 1.0, "TopMetal": 4.9}

# --------------------------------------------------------------------------
# Arguments
# --------------------------------------------------------------------------

# Run as klayout -n sg13g2 -zz with KLAYOUT_PATH at the kit's klayout
# folder, or the kit's SG13_dev cell library is not loaded.
TOP         = globals().get("top", "doorway_pa")
input_path  = globals().get("input", f"build/orfs/results/ihp-sg13g2/{TOP}/base/6_final.gds")
output_path = globals().get("output", f"build/{TOP}/base/{TOP}.gds")

started = time.time()


def log(message):
    print(f"[gds_finish {time.time() - started:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"[gds_finish] ERROR: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# --------------------------------------------------------------------------
# Read
# --------------------------------------------------------------------------

layout = pya.Layout()
layout.read(input_path)
dbu = layout.dbu

top_cells = layout.top_cells()
if len(top_cells) != 1 or top_cells[0].name != TOP:
    fail(f"expected the single top cell {TOP}, found {[cell.name for cell in top_cells]}")
top = top_cells[0]


def um(value):
    return int(round(value / dbu))


def layer(number, datatype=DRAWING):
    return layout.layer(number, datatype)


outline = pya.Region(top.shapes(layer(*DIE_OUTLINE)))
die = top.bbox() if outline.is_empty() else outline.bbox()
log(f"read {input_path}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um")

# --------------------------------------------------------------------------
# Seal ring
# --------------------------------------------------------------------------

library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("the kit's SG13_dev library is not loaded")

declaration = library.layout().pcell_declaration("sealring")
defaults = {parameter.name: parameter.default for parameter in declaration.get_parameters()}
edge_box = float(str(defaults["edgeBox"]).rstrip("u"))

# l runs along x and w along y, both inside the edge box
seal = layout.add_pcell_variant(library, declaration.id(), {
    "l": f"{die.width() * dbu - 2 * edge_box}u",
    "w": f"{die.height() * dbu - 2 * edge_box}u",
})

# The cell's notes on the TEXT layer are left out, or LVS would read
# them as labels over no port
placement = pya.Trans(die.left, die.bottom)
for index in layout.layer_indexes():
    shapes = pya.Region(layout.cell(seal).begin_shapes_rec(index))
    if not shapes.is_empty():
        top.shapes(index).insert(shapes.transformed(placement))
layout.delete_cell(seal)

inside = pya.Region(top.shapes(layer(EDGESEAL))).merged().holes().sized(-um(SEAL_MARGIN))
if inside.is_empty():
    fail("the seal ring has no inner area")
log(f"seal ring added, {inside.area() * dbu * dbu / 1e6:.3f} mm2 inside")

# --------------------------------------------------------------------------
# Cell outlines
# --------------------------------------------------------------------------

all_cells   = pya.Region()
pad_cells   = pya.Region()
macro_cells = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(VIA_CELLS):
        continue
    box = instance.bbox()
    all_cells.insert(box)
    if name.startswith(PAD_CELLS):
        pad_cells.insert(box)
    elif name.startswith(MACRO_CELLS):
        macro_cells.insert(box)
all_cells.merge()
pad_cells.merge()
macro_cells.merge()

# --------------------------------------------------------------------------
# Fill engine
# --------------------------------------------------------------------------

window = um(TILE_WINDOW)


def collect(layers, near, below):
    region = pya.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = pya.RecursiveShapeIterator(layout, top, index, near, False)
        if not below:
            shapes.max_depth = 0
        region.insert(shapes)
    return region


def pattern(name, width, height, space, shapes):
    """Fill cell and its footprint, half the space beyond the shapes."""
    cell = layout.create_cell(name)
    for (number, datatype), inset in shapes:
        box = pya.Box(0, 0, um(width), um(height)).enlarged(-um(inset), -um(inset))
        cell.shapes(layer(number, datatype)).insert(box)
    half = um(space) // 2
    return cell, pya.Box(-half, -half, um(width) + half, um(height) + half), um(space)


def fill(candidate, keepouts, patterns, label):
    """Fill the candidate area with each pattern in turn, largest first.

    Footprints never overlap, so every fill shape keeps the full space to
    every other one, across windows and passes alike. keepouts holds
    (layers, clearance, below) entries, with below false for shapes that
    only the top cell can hold there.
    """
    first_space = patterns[0][2]
    if any(um(clearance) < first_space // 2 for _, clearance, _ in keepouts):
        fail(f"{label}: a clearance below half the first tile space would drop thin shapes")
    target = layout.create_cell(f"{label}_FILL")

    for x in range(die.left, die.right, window):
        for y in range(die.bottom, die.top, window):
            tile = pya.Box(x, y, min(x + window, die.right), min(y + window, die.top))
            area = candidate & pya.Region(tile)
            if area.is_empty():
                continue

            for layers, clearance, below in keepouts:
                blocked = collect(layers, area.sized(um(clearance) + 1), below)
                if not blocked.is_empty():
                    area -= blocked.sized(um(clearance) - first_space // 2)

            # A pattern with a smaller space sits farther in. Polygons
            # that take no tile at all come back as untouched.
            space_now = first_space
            for cell, footprint, space in patterns:
                if area.is_empty():
                    break
                if space < space_now:
                    area = area.sized((space - space_now) // 2)
                    space_now = space
                left_over = pya.Region()
                untouched = pya.Region()
                target.fill_region(area, cell.cell_index(), footprint, None,
                                   left_over, pya.Vector(), untouched)
                area = left_over + untouched

    counts = {}
    for instance in target.each_inst():
        counts[instance.cell.name] = counts.get(instance.cell.name, 0) + instance.size()

    target.flatten(True)
    for index in layout.layer_indexes():
        if not target.shapes(index).is_empty():
            top.shapes(index).insert(target.shapes(index))
    target.delete()
    log(f"{label}: " + ", ".join(f"{count} x {name}" for name, count in counts.items()))


# --------------------------------------------------------------------------
# Activ and GatPoly fill
# --------------------------------------------------------------------------

feol_layers = [(ACTIV, DRAWING), (ACTIV, PIN), (ACTIV, NO_FILL), (GATPOLY, DRAWING), (GATPOLY, PIN),
               (GATPOLY, NO_FILL), (CONT, DRAWING), (PSD, DRAWING), (NSD, BLOCK), (SALBLOCK, DRAWING),
               (NWELL, DRAWING), (NBULAY, DRAWING), (TRANS, DRAWING), (PWELL, BLOCK)]
feol_patterns = [
    pattern(f"FEOL_FILL_{index}", width, height, space,
            [((GATPOLY, FILL), 0.0), ((ACTIV, FILL), FEOL_ENCLOSURE)])
    for index, (width, height, space) in enumerate(FEOL_TILES)
]

# Cell shapes stay inside their outlines, which this area keeps clear of
feol_candidate = inside - all_cells.sized(um(FEOL_CELL_GAP))
fill(feol_candidate, [(feol_layers, FEOL_CLEARANCE, False)], feol_patterns, "FEOL")

# --------------------------------------------------------------------------
# Metal fill
# --------------------------------------------------------------------------

for name, (clearance, tiles) in METAL_FILL.items():
    number = METALS[name]
    kind = "TopMetal" if name.startswith("TopMetal") else "Metal"

    blocked = pad_cells.dup()
    if kind == "Metal" and int(name[-1]) <= MACRO_TOP:
        blocked += macro_cells
    candidate = inside - blocked.sized(um(clearance))

    own_layers = [(number, DRAWING), (number, PIN), (number, NO_FILL), (number, SLIT), (NO_METAL_FILL, DRAWING)]
    keepouts = [
        (own_layers,          clearance,              True),
        ([(TRANS, DRAWING)],  TRANS_CLEARANCE[kind],  True),
    ]
    patterns = [pattern(f"{name.upper()}_FILL_{index}", width, height, space, [((number, FILL), 0.0)])
                for index, (width, height, space) in enumerate(tiles)]
    fill(candidate, keepouts, patterns, name)

# --------------------------------------------------------------------------
# Write
# --------------------------------------------------------------------------

extra = [cell.name for cell in layout.top_cells() if cell.name != TOP]
if extra:
    fail(f"extra top cells {extra}")

os.makedirs(os.path.dirname(os.path.abspath(output_path)), exist_ok=True)
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_path, options)
log(f"wrote {output_path}")
