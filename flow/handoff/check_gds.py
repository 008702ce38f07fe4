import collections
import os
import re
import sys

import klayout.db as db

DESIGN = "bge_engine"
TILE = "bge_tile"


def kit_path(*parts):
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", *parts)


def fail(message):
    sys.exit(f"FAIL {message}")


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        fail(f"{path} has top cells {tops}, not {top_name}")
    return layout


def lef_size(path):
    with open(path) as handle:
        match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.MULTILINE)
    if not match:
        fail(f"{path} gives no SIZE")
    return float(match.group(1)), float(match.group(2))


def check_outline(layout, cell, lef):
    box = cell.dbbox()
    size = lef_size(lef)
    if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or \
            abs(box.width() - size[0]) > 1e-6 or abs(box.height() - size[1]) > 1e-6:
        fail(f"{cell.name} spans {box}, its abstract {size[0]} by {size[1]} um")


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        shapes = cell.begin_shapes_rec(index)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def netlist_census(path):
    census = collections.Counter()
    pattern = re.compile(r"^ (\S+) (\S+)\s+\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                census[match.group(1)] += 1
    return census


def gds_layers(name):
    technology = db.Technology()
    technology.load(kit_path("KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    text = config.layer_map.to_string()
    found = []
    for suffix in ("", ".PIN"):
        match = re.search(rf"^{re.escape(name + suffix)} : (\d+)/(\d+)$", text, re.MULTILINE)
        if not match:
            fail(f"the kit's layer map has no {name + suffix}")
        found.append((int(match.group(1)), int(match.group(2))))
    return found


def main(engine_gds, tile_gds, engine_lef, tile_lef, bands_file, netlist):
    tile_layout = read(tile_gds, TILE)
    tile = tile_layout.top_cell()
    check_outline(tile_layout, tile, tile_lef)
    tile_counts = shape_counts(tile_layout, tile)
    if not tile_counts:
        fail(f"{tile_gds} holds no shapes")

    layout = read(engine_gds, DESIGN)
    top = layout.top_cell()
    check_outline(layout, top, engine_lef)

    # The tile must come in whole, with the same shapes as its own stream, not as an empty reference.
    if not layout.has_cell(TILE):
        fail(f"{engine_gds} has no cell {TILE}")
    merged = shape_counts(layout, layout.cell(TILE))
    if merged != tile_counts:
        missing = sorted(set(tile_counts.items()) ^ set(merged.items()))[:5]
        fail(f"{TILE} in {engine_gds} differs from {tile_gds} in shapes per layer: {missing}")
    print(f"{TILE}: {sum(merged.values())} shapes on {len(merged)} layers, as in its own stream")

    # every instance of the layout netlist, fill and taps among them
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.cell_inst.size()
    census = netlist_census(netlist)
    if not census:
        fail(f"{netlist} lists no instances")
    differ = [f"{name} {census[name]} in the netlist, {placed[name]} placed"
              for name in sorted(census) if placed[name] != census[name]]
    if differ:
        fail(f"{engine_gds} against {netlist}: {'; '.join(differ[:5])}")
    fill = sum(count for name, count in census.items() if name.startswith("FILLER"))
    if fill == 0:
        fail(f"{engine_gds} holds no fill")
    print(f"{DESIGN}: {sum(census.values())} instances as in the netlist, {census[TILE]} tiles, {fill} fill cells")

    # The bands must be free on their layer through the whole hierarchy, tiles included.
    bands = db.Region()
    band_layers = set()
    with open(bands_file) as handle:
        next(handle)
        for line in handle:
            words = line.split()
            band_layers.add(words[1])
            bands.insert(db.DBox(*map(float, words[2:6])).to_itype(layout.dbu))
    if len(band_layers) != 1 or bands.is_empty():
        fail(f"{bands_file} lists no bands on one layer")
    band_layer = band_layers.pop()
    for layer, datatype in gds_layers(band_layer):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        intruders = db.Region(top.begin_shapes_rec(index)) & bands
        if not intruders.is_empty():
            where = intruders.bbox().to_dtype(layout.dbu)
            fail(f"{intruders.count()} shapes on {band_layer} ({layer}/{datatype}) inside the bands, within {where}")
    print(f"{DESIGN}: {bands.count()} bands free on {band_layer}")
    print("PASS layout")


if __name__ == "__main__":
    if len(sys.argv) != 7:
        sys.exit("usage: check_gds.py ENGINE_GDS TILE_GDS ENGINE_LEF TILE_LEF BANDS NETLIST")
    main(*sys.argv[1:])
