import os
import sys

import klayout.db as db

DESIGN = "bge_engine"
TILE = "bge_tile"
MEMORIES = ("fakeram_256x64", "fakeram_256x128")
FLAVOURS = ("L", "R", "SL")


def kit_path(*parts):
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", *parts)


def main(def_file, tile_gds, gds_file):
    technology = db.Technology()
    technology.load(kit_path("KLayout", "asap7.lyt"))
    options = technology.load_layout_options

    # The platform's LEF path counts from the DEF's folder, so every LEF is named here in full.
    lefs = [kit_path("lef", "asap7_tech_1x_201209.lef")]
    lefs += [kit_path("lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in FLAVOURS]
    lefs += [kit_path("lef", f"{name}.lef") for name in MEMORIES]
    views = os.environ.get("TILE_VIEWS", "build/bge_tile/views")
    lefs.append(os.path.join(views, f"{TILE}.lef"))
    for path in lefs + [tile_gds]:
        if not os.path.exists(path):
            sys.exit(f"{path} is missing")
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(DESIGN)
    if top is None:
        sys.exit(f"{def_file} has no cell {DESIGN}")

    # Cells come in as LEF outlines. The kit's cells and the tile take their own layouts, and the
    # memories, which have no layout in the kit, stay empty as black boxes.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for tag in FLAVOURS:
        layout.read(kit_path("gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

    # The tile's own cells and vias come along under renamed copies, so that they cannot merge with the top's.
    tile = db.Layout()
    tile.read(tile_gds)
    if not tile.has_cell(TILE):
        sys.exit(f"{tile_gds} has no cell {TILE}")
    if tile.dbu != layout.dbu:
        sys.exit(f"{tile_gds} has a unit of {tile.dbu}, the top {layout.dbu}")
    layout.cell(TILE).copy_tree(tile.cell(TILE))

    stream = db.Layout()
    stream.dbu = layout.dbu
    stream.create_cell(DESIGN).copy_tree(top)
    empty = [cell.name for cell in stream.each_cell()
             if cell.is_empty() and cell.name != DESIGN and cell.name not in MEMORIES]
    if empty:
        sys.exit(f"cells without layout: {' '.join(sorted(empty)[:10])}")
    vias = [cell.name for cell in stream.each_cell() if cell.name.startswith("VIA")]
    if not vias:
        sys.exit("no via cells in the stream: the DEF lost its vias")
    # Without timestamps an unchanged layout streams to the same bytes.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    stream.write(gds_file + ".part", save)
    os.replace(gds_file + ".part", gds_file)
    print(f"{gds_file}: {stream.cells()} cells, {len(vias)} via cells")


if __name__ == "__main__":
    main(*sys.argv[1:4])
