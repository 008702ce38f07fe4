import os
import sys

import klayout.db as db

FLAVOURS = ("L", "R", "SL")


def kit_path(*parts):
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", *parts)


def main(design, def_file, gds_file):
    technology = db.Technology()
    technology.load(kit_path("KLayout", "asap7.lyt"))
    options = technology.load_layout_options

    # The platform's LEF path counts from the DEF's folder, and a missing LEF costs the vias with a warning only.
    lefs = [kit_path("lef", "asap7_tech_1x_201209.lef")]
    lefs += [kit_path("lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in FLAVOURS]
    for lef in lefs:
        if not os.path.exists(lef):
            sys.exit(f"{lef} is missing")
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"{def_file} has no cell {design}")

    # Cells come in as LEF outlines and are replaced by the kit's layouts.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for tag in FLAVOURS:
        layout.read(kit_path("gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

    stream = db.Layout()
    stream.dbu = layout.dbu
    stream.create_cell(design).copy_tree(top)
    empty = [cell.name for cell in stream.each_cell() if cell.is_empty() and cell.name != design]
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
