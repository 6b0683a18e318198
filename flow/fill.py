import os
import pickle
import sys
import tempfile
import time
import traceback
from array import array

try:
    import pya as db
except ImportError:
    import klayout.db as db

# SETTINGS
# Values come from KLayout's -rd options, or from name=value arguments when
# the script runs under a plain Python with the klayout module.
settings = {name: globals()[name] for name in ('in', 'out', 'threads', 'tile') if name in globals()}
if 'in' not in settings:
    settings.update(argument.split('=', 1) for argument in sys.argv[1:] if '=' in argument)
input_file = settings['in']
output_file = settings['out']
threads = int(settings.get('threads', 4))
tile_size = float(settings.get('tile', 200))

METAL_LAYERS = {1: 8, 2: 10, 3: 30, 4: 50, 5: 67}
VERTICAL = {1: False, 2: True, 3: False, 4: True, 5: False}
FEOL_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (13, 0), (14, 0), (26, 0), (28, 0),
               (31, 0), (32, 0), (32, 21), (44, 0), (46, 0), (46, 21), (128, 0)]
# Bond pads get no Activ or GatPoly fill, as the layout rules advise keeping
# devices from under pads
PAD_LAYERS = [(9, 0), (41, 0)]
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
INDUCTOR = (27, 0)
NO_METAL_FILL = (160, 0)
SRAM_MARKER = (25, 0)
FILL_DATATYPE = 22
MANUFACTURING_GRID = 0.005

# Activ and GatPoly fill unit, 5 um square. The Activ square and the two
# GatPoly bars that cross it sit inside the unit, so that abutting units keep
# every fill space rule.
FEOL_PITCH = 5.0
FEOL_ACTIV = (0.8, 0.8, 4.2, 4.2)
FEOL_POLY = [(0.45, 1.0, 4.55, 1.95), (0.45, 2.85, 4.55, 3.8)]
# Cell outlines are kept off by the largest space that a fill rule asks of a
# device layer (PWell:block, 1.5 um), so no shape inside a cell needs a check.
FEOL_KEEP_OUT = 1.5
SEAL_KEEP_OUT = 5.0

# Metal fill: squares in open areas, then bars along the routing direction.
# The squares cover 36% of open ground, which keeps the global density of
# Metal3 to Metal5 near 50%, well under the 60% maximum.
METAL_SPACE = 0.45       # to Metal(n) and between fill shapes
TRANS_KEEP_OUT = 1.0
METAL_SQUARE = 3.0
METAL_SQUARE_PITCH = 5.0
METAL_BAR_WIDTH = 1.0
METAL_BAR_LENGTHS = [4.4, 2.4, 1.0]

started = time.time()


def log(message):
    print(f'[fill {time.time() - started:6.1f}s] {message}', flush=True)


# LAYOUT
layout = db.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu


def dbu_of(value):
    return int(round(value / dbu))


grid = dbu_of(MANUFACTURING_GRID)


def top_region(spec):
    index = layout.find_layer(*spec)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


log(f'read {input_file}, top cell {top.name}')

# FILL AREA
# Fill stays inside the seal ring. Activ and GatPoly fill keep further off,
# by the distance the seal-ring rules ask of device Activ.
seal = top_region(EDGE_SEAL).merged()
inside_seal = seal.holes().merged()
if inside_seal.is_empty():
    raise RuntimeError('no EdgeSeal ring found, so the fill area is unknown')
seal_cell_indexes = set()
edge_seal_index = layout.find_layer(*EDGE_SEAL)
for instance in top.each_inst():
    if not layout.cell(instance.cell_index).bbox(edge_seal_index).empty():
        seal_cell_indexes.add(instance.cell_index)

feol_indexes = [index for index in (layout.find_layer(*spec) for spec in FEOL_LAYERS + PAD_LAYERS) if index is not None]
sram_index = layout.find_layer(*SRAM_MARKER)

# Outlines of every placed cell that holds devices or pads, and of the memory macros
feol_cells = set()
sram_cells = set()
for cell in layout.each_cell():
    if any(not cell.bbox(index).empty() for index in feol_indexes):
        feol_cells.add(cell.cell_index())
    if sram_index is not None and not cell.bbox(sram_index).empty():
        sram_cells.add(cell.cell_index())
device_outlines = db.Region()
sram_outlines = db.Region()
for instance in top.each_inst():
    if instance.cell_index in seal_cell_indexes:
        continue
    if instance.cell_index in feol_cells:
        device_outlines.insert(instance.bbox())
    if instance.cell_index in sram_cells:
        sram_outlines.insert(instance.bbox())
device_outlines.merge()
sram_outlines.merge()
log(f'{device_outlines.count()} merged device outlines, {sram_outlines.count()} memory macros')

top_devices = db.Region()
for index in feol_indexes:
    top_devices.insert(top.shapes(index))
feol_blocked = device_outlines + top_devices
# Fill already in the input is kept clear of, as are the no-fill markers
for spec in [(1, FILL_DATATYPE), (5, FILL_DATATYPE), (1, 23), (5, 23), INDUCTOR]:
    feol_blocked += top_region(spec)
feol_area = (inside_seal.sized(-dbu_of(SEAL_KEEP_OUT)) - feol_blocked.sized(dbu_of(FEOL_KEEP_OUT)))
feol_area = feol_area.snapped(grid, grid)
log(f'Activ and GatPoly fill area {feol_area.area() * dbu * dbu / 1e6:.3f} mm2')

# Keep-outs of metal fill that are not Metal(n) itself
metal_blocked = top_region(TRANS).sized(dbu_of(TRANS_KEEP_OUT)) + top_region(INDUCTOR) + top_region(NO_METAL_FILL)
metal_blocked.merge()

# FILL CELLS


def unit_cell(target, name, boxes, footprint):
    cell = target.create_cell(name)
    for (layer, datatype), box in boxes:
        cell.shapes(target.layer(layer, datatype)).insert(db.DBox(*box).to_itype(dbu))
    return cell, db.DBox(*footprint).to_itype(dbu)


def fill_cells(target):
    cells = {}
    feol_boxes = [((1, FILL_DATATYPE), FEOL_ACTIV)] + [((5, FILL_DATATYPE), box) for box in FEOL_POLY]
    cells['ACTIV'] = [unit_cell(target, 'FILL_ACTIV_GATPOLY_UNIT', feol_boxes, (0, 0, FEOL_PITCH, FEOL_PITCH))]
    half_space = METAL_SPACE / 2
    for number, layer in METAL_LAYERS.items():
        shapes = []
        square_margin = (METAL_SQUARE_PITCH - METAL_SQUARE) / 2
        shapes.append(unit_cell(target, f'FILL_METAL{number}_SQUARE', [((layer, FILL_DATATYPE), (0, 0, METAL_SQUARE, METAL_SQUARE))],
                                (-square_margin, -square_margin, METAL_SQUARE + square_margin, METAL_SQUARE + square_margin)))
        for length in METAL_BAR_LENGTHS:
            width, height = (METAL_BAR_WIDTH, length) if VERTICAL[number] else (length, METAL_BAR_WIDTH)
            shapes.append(unit_cell(target, f'FILL_METAL{number}_BAR_{int(round(length * 1000))}', [((layer, FILL_DATATYPE), (0, 0, width, height))],
                                    (-half_space, -half_space, width + half_space, height + half_space)))
        cells[f'METAL{number}'] = shapes
    return cells


# TILE WORK
# Each tile is filled in a scratch layout, and the placements come back as
# coordinates. Footprints stay inside their own tile, so tiles never conflict.


def fill_region(scratch_top, region, cell, footprint):
    scratch_top.fill_region_multi(region, cell.cell_index(), footprint,
                                  db.Vector(footprint.width(), 0), db.Vector(0, footprint.height()),
                                  db.Vector(), None, db.Box())


# The per-polygon origin can fall off the 5 nm manufacturing grid beside
# 45-degree edges, so every placement is rounded to it. The 30 nm kept above
# each spacing rule covers that shift.
def on_grid(value):
    return grid * int(round(value / grid))


def collect(scratch, scratch_top, placements):
    for instance in scratch_top.each_inst():
        name = scratch.cell(instance.cell_index).name
        points = placements.setdefault(name, array('q'))
        for transformation in instance.cell_inst.each_trans():
            points.append(on_grid(transformation.disp.x))
            points.append(on_grid(transformation.disp.y))
    scratch_top.clear_insts()


def fill_tile(box, scratch, scratch_top, cells, placements):
    tile = db.Region(box)

    # Activ and GatPoly
    feol = feol_area & tile
    if not feol.is_empty():
        cell, footprint = cells['ACTIV'][0]
        fill_region(scratch_top, feol, cell, footprint)
        collect(scratch, scratch_top, placements)

    # Metal1 to Metal5
    halo = box.enlarged(dbu_of(2), dbu_of(2))
    open_area = (inside_seal & tile) - (metal_blocked & db.Region(halo))
    for number, layer in METAL_LAYERS.items():
        metal = db.Region()
        for datatype in (0, 2, FILL_DATATYPE, 23, 24):
            index = layout.find_layer(layer, datatype)
            if index is not None:
                metal.insert(top.begin_shapes_rec_overlapping(index, halo))
        allowed = open_area - metal.sized(dbu_of(METAL_SPACE / 2))
        # Memory arrays are dense enough on the lower metals and were
        # characterized without fill, so they get none below Metal5.
        if number < 5:
            allowed -= sram_outlines & db.Region(halo)
        allowed = allowed.snapped(grid, grid)
        remaining = allowed
        occupied = db.Region()
        fill_index = scratch.layer(layer, FILL_DATATYPE)
        for cell, footprint in cells[f'METAL{number}']:
            if remaining.is_empty():
                break
            fill_region(scratch_top, remaining, cell, footprint)
            # The whole footprint stays taken, so that bars never fill the
            # space left between squares
            occupied += db.Region(scratch_top.begin_shapes_rec(fill_index)).sized(-footprint.left)
            collect(scratch, scratch_top, placements)
            remaining = (allowed - occupied).snapped(grid, grid)


def work(worker, tiles, folder):
    scratch = db.Layout()
    scratch.dbu = dbu
    scratch_top = scratch.create_cell('TILE')
    cells = fill_cells(scratch)
    placements = {}
    for number, box in enumerate(tiles):
        if number % threads == worker:
            fill_tile(box, scratch, scratch_top, cells, placements)
    with open(os.path.join(folder, f'part{worker}.pickle'), 'wb') as stream:
        pickle.dump({name: points.tobytes() for name, points in placements.items()}, stream)


# RUN
die = top.bbox()
step = dbu_of(tile_size)
tiles = [db.Box(x, y, min(x + step, die.right), min(y + step, die.top))
         for y in range(die.bottom, die.top, step) for x in range(die.left, die.right, step)]
log(f'{len(tiles)} tiles of {tile_size:g} um on {threads} workers')

folder = tempfile.mkdtemp(prefix='fill_', dir=os.path.dirname(os.path.abspath(output_file)))
children = []
for worker in range(threads):
    pid = os.fork()
    if pid == 0:
        status = 0
        try:
            work(worker, tiles, folder)
        except BaseException:
            traceback.print_exc()
            status = 1
        sys.stdout.flush()
        os._exit(status)
    children.append(pid)
failed = 0
for pid in children:
    _, status = os.waitpid(pid, 0)
    if status != 0:
        failed += 1
if failed:
    raise RuntimeError(f'{failed} fill workers failed')
log('tiles filled')

# PLACEMENT
cells = fill_cells(layout)
cell_by_name = {}
holders = {}
for group, members in cells.items():
    holders[group] = layout.create_cell(f'FILL_{group}')
    for cell, _ in members:
        cell_by_name[cell.name] = (cell, holders[group])
totals = {}
for worker in range(threads):
    path = os.path.join(folder, f'part{worker}.pickle')
    with open(path, 'rb') as stream:
        parts = pickle.load(stream)
    os.remove(path)
    for name, data in parts.items():
        points = array('q')
        points.frombytes(data)
        cell, holder = cell_by_name[name]
        for k in range(0, len(points), 2):
            holder.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(points[k], points[k + 1]))))
        totals[name] = totals.get(name, 0) + len(points) // 2
os.rmdir(folder)
for holder in holders.values():
    top.insert(db.CellInstArray(holder.cell_index(), db.Trans()))

# Unit cells that found no place would stand as extra top cells
for cell, _ in cell_by_name.values():
    if cell.is_top():
        layout.delete_cell(cell.cell_index())
for holder in holders.values():
    if holder.is_leaf():
        layout.delete_cell(holder.cell_index())
for name in sorted(totals):
    log(f'{name}: {totals[name]} placed')

# OUTPUT
layout.write(output_file)
log(f'wrote {output_file}')
