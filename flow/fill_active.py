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

    for name, layer, tile, footprint, row, column in (
        ("sg13g2_activ_fill", (1, 22), ACTIV_TILE, ACTIV_FOOTPRINT, ACTIV_ROW_STEP, ACTIV_COLUMN_STEP),
        ("sg13g2_gatpoly_fill", (5, 22), GATPOLY_TILE, GATPOLY_FOOTPRINT, GATPOLY_ROW_STEP, GATPOLY_COLUMN_STEP),
    ):
        cell = fill_cell(layout, name, layer, tile)
        top.fill_region(region, cell.cell_index(), db.Box(*to_dbu(footprint)),
                        db.Vector(*to_dbu(row)), db.Vector(*to_dbu(column)), db.Point(0, 0),
                        None, db.Vector(0, 0), None)

        # Count tiles, not instances: fill_region places whole arrays.
        tiles = sum(instance.cell_inst.size() for instance in top.each_inst()
                    if instance.cell_index == cell.cell_index())
        print(f"fill_active: {tiles} {name} tiles")

    layout.write(gds)
    print(f"fill_active: wrote {gds}")


if __name__ == "__main__":
    main()
