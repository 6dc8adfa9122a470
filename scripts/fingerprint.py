# Base layer checksums of the GDS

import hashlib
import multiprocessing
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# A metal-only change redraws these layers, with every datatype, and nothing
# else. Cont stays in the base, because such a change in this kit starts at
# Metal1.
INTERCONNECT = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Every layer is cut into tiles on a fixed grid from the origin, so that the
# merge runs in parallel and the result does not depend on the outline.
TILE = 100.0
WORKERS = 4


def fail(message):
    print(f"FAIL fingerprint: {message}")
    sys.exit(1)


def kit_layers():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                        "sg13g2.lyp")
    if not os.path.isfile(path):
        fail(f"cannot read the kit's layer table {path}")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source") or ""
        number, _, datatype = source.partition("/")
        if name and number.isdigit() and datatype.isdigit():
            names[(int(number), int(datatype))] = name
    interconnect = {number for (number, _), name in names.items() if name.split(".")[0] in INTERCONNECT}
    found = {name.split(".")[0] for name in names.values()}
    missing = [layer for layer in INTERCONNECT if layer not in found]
    if missing:
        fail(f"{path} does not list {' '.join(missing)}")
    return path, names, interconnect


# Read the base layers once in each worker
def load(gds, layers):
    global layout, top
    options = db.LoadLayoutOptions()
    for index, (number, datatype) in enumerate(layers):
        options.layer_map.map(db.LayerInfo(number, datatype), index)
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(gds, options)
    top = layout.top_cell()


# Merge each layer within one column of tiles
# Polygons are merged over every shape that reaches into the tile and then cut
# at its edges, so that the same geometry gives the same polygons however the
# cells split it. They are sorted by their text form and hashed per tile.
def column(task):
    x, rows, size = task
    digests = {}
    for y in rows:
        tile = db.Region(db.Box(x * size, y * size, (x + 1) * size, (y + 1) * size))
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            region = db.Region(top.begin_shapes_rec_overlapping(index, tile.bbox()))
            if region.is_empty():
                continue
            region.merge()
            region &= tile
            count = region.count()
            if count == 0:
                continue
            polygons = region.to_s(count).split(");(")
            if len(polygons) != count:
                raise RuntimeError(f"tile {x} {y} of {info.layer}/{info.datatype} gives {len(polygons)}"
                                   f" polygons for {count}")
            polygons.sort()
            digest = hashlib.sha256("\n".join(polygons).encode()).hexdigest()
            digests[(info.layer, info.datatype, x, y)] = (count, digest)
    return digests


def main():
    if len(sys.argv) != 3:
        fail("usage: fingerprint.py GDS OUTPUT")
    gds, output = sys.argv[1:]
    if not os.path.isfile(gds):
        fail(f"cannot read {gds}")
    start = time.time()

    # Sort the layers of the GDS into base and interconnect
    table, names, interconnect = kit_layers()
    print(f"reading {gds}, layer names from {table}")
    layout = db.Layout()
    layout.read(gds)
    if len(layout.top_cells()) != 1:
        fail(f"{gds} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    present = sorted((info.layer, info.datatype) for info in layout.layer_infos())
    base = [layer for layer in present if layer[0] not in interconnect]
    if not base:
        fail(f"{gds} has no base layers")
    print(f"top cell {top.name}, {len(present)} layers, {len(base)} of them base layers:"
          f" {' '.join(f'{number}/{datatype}' for number, datatype in base)}")

    # Merge the tiles in parallel
    dbu = layout.dbu
    size = round(TILE / dbu)
    box = top.bbox()
    del layout, top
    columns = range(box.left // size, (box.right - 1) // size + 1)
    rows = list(range(box.bottom // size, (box.top - 1) // size + 1))
    print(f"{len(columns)} by {len(rows)} tiles of {TILE:g} um, {WORKERS} workers")
    digests = {}
    with multiprocessing.Pool(WORKERS, initializer=load, initargs=(gds, base)) as pool:
        for done, result in enumerate(pool.imap_unordered(column, [(x, rows, size) for x in columns]), 1):
            digests.update(result)
            if done % 10 == 0 or done == len(columns):
                print(f"  {done} of {len(columns)} columns, {time.time() - start:.0f} s")

    # Sum each layer over its tiles
    # A layer that holds only texts has no polygons and gets no line.
    lines = [f"dbu {dbu:g}"]
    for number, datatype in base:
        tiles = sorted(key for key in digests if key[:2] == (number, datatype))
        if not tiles:
            continue
        total = hashlib.sha256()
        count = 0
        for key in tiles:
            polygons, digest = digests[key]
            count += polygons
            total.update(f"{key[2]} {key[3]} {polygons} {digest}\n".encode())
        name = names.get((number, datatype), "unnamed")
        lines.append(f"layer {name} {number}/{datatype} {count} {total.hexdigest()}")
    if len(lines) == 1:
        fail(f"{gds} has no polygons on a base layer")
    with open(output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"summed {len(lines) - 1} base layers with polygons in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
