"""Shows that a layout leaves its band rows free: no shape on the band layer (M6, stream layer 60,
drawing and pin datatypes) overlaps a band row. Usage: band_check.py GDS BANDS TOP

BANDS is the band list that flow/abstract.tcl writes (bottom and top of each row in um). The abstract's
band-layer obstructions are cut back to the rows between the bands on the strength of this check."""
import sys

import klayout.db as db

BAND_LAYERS = ((60, 0), (60, 251))


def read_bands(path):
    bands = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 2:
                sys.exit(f"{path}:{number}: unparsed line: {line}")
            bands.append((float(words[0]), float(words[1])))
    if not bands:
        sys.exit(f"{path}: no band row")
    return bands


def main(gds, bands_file, top_name):
    bands = read_bands(bands_file)
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"{gds}: no cell {top_name}")
    box = top.bbox()
    shapes = db.Region()
    for layer, datatype in BAND_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            shapes += db.Region(top.begin_shapes_rec(index))
    if shapes.is_empty():
        sys.exit(f"{gds}: no shape on the band layer")
    rows = db.Region()
    for low, high in bands:
        rows.insert(db.Box(box.left, round(low / layout.dbu), box.right, round(high / layout.dbu)))
    inside = shapes.merged() & rows
    print(f"{gds}: {shapes.count()} band-layer shapes, {len(bands)} band rows, "
          f"{inside.count()} overlaps")
    for polygon in list(inside.each())[:10]:
        print(f"  overlap at {polygon.bbox().to_dtype(layout.dbu)}")
    if not inside.is_empty():
        sys.exit(1)
    print("band rows free")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
