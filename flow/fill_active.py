"""Activ and GatPoly fill"""

import sys

import klayout.db as db

# The kit's fill tiles and steps (sg13g2_filler_ActGatP.lym), in um: each tile with the
# footprint that keeps it clear of its neighbours.
ACTIV_TILE = (0.0, 0.0, 3.4, 3.4)
ACTIV_FOOTPRINT = (-0.8, 0.0, 4.2, 3.4)
ACTIV_ROW_STEP = (5.0, 2.5)
ACTIV_COLUMN_STEP = (0.0, 5.0)
GATPOLY_TILE = (0.0, 0.0, 5.0, 1.4)
GATPOLY_FOOTPRINT = (0.0, -1.0, 5.0, 2.4)
GATPOLY_ROW_STEP = (10.0, 0.0)
GATPOLY_COLUMN_STEP = (5.0, 2.5)

# Distance kept from every placed cell, pad and macro outline and from the seal ring:
# above the largest spacing from fill to devices (1.5 um to a PWell block, AFil.i).
CELL_MARGIN = 1.5

# Second Activ pass: tiles of these sizes go where the kit's pattern left room, each
# fitted to its own piece of the leftover area. They keep 1.0 um from other Activ fill
# (AFil.b asks 0.42 um) and 1.2 um from GatPoly fill (AFil.c and GFil.d ask 1.1 um),
# and 1.0 um from each other. The pattern alone left r50's north-east 800 x 800 um
# window, which holds the process monitor's 350 um square without fill, at 24.985%
# Activ against AFil.g2's 25%.
LEFTOVER_TILES = (3.4, 1.6)
LEFTOVER_ACTIV_SPACE = 1.0
LEFTOVER_GATPOLY_SPACE = 1.2
LEFTOVER_TILE_SPACE = 1.0


def fill_cell(layout, name, layer, tile):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(*layer)).insert(db.DBox(*tile))
    return cell


def main():
    gds = sys.argv[1]
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu
    print(f"fill_active: reading {gds}, top cell {top.name}")

    # Fill inside the seal ring, away from every cell and from the no-fill areas. The
    # ring's own Activ, pSD and contacts count as devices, so it keeps the same margin.
    seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
    margin = int(round(CELL_MARGIN / dbu))
    region = seal.holes() - seal.sized(margin)
    outlines = db.Region()
    for instance in top.each_inst():
        box = instance.bbox()
        if not box.empty() and not layout.cell(instance.cell_index).name.startswith("sealring"):
            outlines.insert(box)
    region -= outlines.sized(margin)
    for nofill in ((1, 23), (5, 23)):
        region -= db.Region(top.begin_shapes_rec(layout.layer(*nofill)))
    print(f"fill_active: {region.area() * dbu * dbu / 1e6:.3f} mm2 to fill")

    def to_dbu(values):
        return [int(round(value / dbu)) for value in values]

    def count_tiles(cell):
        # Count tiles, not instances: fill_region places whole arrays.
        return sum(instance.cell_inst.size() for instance in top.each_inst()
                   if instance.cell_index == cell.cell_index())

    cells = {}
    for name, layer, tile, footprint, row, column in (
        ("sg13g2_activ_fill", (1, 22), ACTIV_TILE, ACTIV_FOOTPRINT, ACTIV_ROW_STEP, ACTIV_COLUMN_STEP),
        ("sg13g2_gatpoly_fill", (5, 22), GATPOLY_TILE, GATPOLY_FOOTPRINT, GATPOLY_ROW_STEP, GATPOLY_COLUMN_STEP),
    ):
        cell = fill_cell(layout, name, layer, tile)
        top.fill_region(region, cell.cell_index(), db.Box(*to_dbu(footprint)),
                        db.Vector(*to_dbu(row)), db.Vector(*to_dbu(column)), db.Point(0, 0),
                        None, db.Vector(0, 0), None)
        cells[layer] = cell
        print(f"fill_active: {count_tiles(cell)} {name} tiles")

    # Fill the room that the pattern left with Activ tiles, largest first
    def fill_shapes(layer):
        return db.Region(top.begin_shapes_rec(layout.layer(*layer))).merged()

    gatpoly = fill_shapes((5, 22))
    for size in LEFTOVER_TILES:
        leftover = (region - fill_shapes((1, 22)).sized(int(round(LEFTOVER_ACTIV_SPACE / dbu)))
                    - gatpoly.sized(int(round(LEFTOVER_GATPOLY_SPACE / dbu))))
        cell = fill_cell(layout, f"sg13g2_activ_fill_{size:g}".replace(".", "p"), (1, 22), (0.0, 0.0, size, size))
        half = LEFTOVER_TILE_SPACE / 2
        pitch = size + LEFTOVER_TILE_SPACE
        top.fill_region(leftover, cell.cell_index(), db.Box(*to_dbu((-half, -half, size + half, size + half))),
                        db.Vector(*to_dbu((pitch, 0.0))), db.Vector(*to_dbu((0.0, pitch))), None,
                        None, db.Vector(0, 0), None)
        print(f"fill_active: {count_tiles(cell)} Activ tiles of {size:g} um in the room the pattern left")

    layout.write(gds)
    print(f"fill_active: wrote {gds}")


if __name__ == "__main__":
    main()
