"""Open the top's hand-off abstract where the block keeps a layer clear for the cluster.

The abstract writer obstructs every layer over the whole outline. The layout keeps two kinds of area
clear of its own metal: the monitor's keep-out on M1 to M7 and the monitor's two bump squares on M8 and
M9, each a routing blockage in the final DEF. This script reads those blockages from the DEF, checks in
the merged GDS that the block has no shape on the blocked layer inside each of them, and writes the
abstract with each layer's obstruction cut around the blockages on that layer. It fails when the DEF
has no layer blockage, when a blockage holds a shape of the block, or when the abstract has no
obstruction on a blocked layer, so that an abstract is never opened where the block has metal.
"""

import argparse
import re
import sys

import klayout.db as db

# drawing and pin datatypes of the routing layers in the kit's layer map
GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
GDS_DATATYPES = (0, 251)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the abstract as the writer gave it")
    parser.add_argument("def_file", help="the level's final DEF")
    parser.add_argument("gds", help="the level's merged GDS")
    parser.add_argument("--top", required=True, help="the level's cell name")
    parser.add_argument("--out", required=True)
    parser.add_argument("--add-blockage", nargs=5, action="append", default=[], metavar=("LAYER", "X0", "Y0", "X1", "Y1"),
                        help="a further blockage to open, for the self-test: the check must fail where it covers metal")
    return parser.parse_args()


def def_blockages(path):
    """Layer blockages of a DEF, as (layer, (x0, y0, x1, y1)) in microns."""
    units = None
    blockages = []
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if re.match(r"\s*BLOCKAGES\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*END BLOCKAGES", line):
                break
            statement.append(line.strip())
            if line.strip().endswith(";"):
                text = " ".join(statement)
                statement = []
                match = re.match(r"-\s+LAYER\s+(\S+)", text)
                if not match:
                    continue
                for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                    x0, y0, x1, y1 = (int(value) / units for value in rect)
                    blockages.append((match.group(1), (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    if units is None:
        sys.exit(f"handoff lef: FAIL, no distance units in {path}")
    return blockages


def shapes_inside(layout, top, layer, box):
    """Shapes of the block on one routing layer that overlap the inside of a box, flattened."""
    dbu = layout.dbu
    search = db.Box(round(box[0] / dbu), round(box[1] / dbu), round(box[2] / dbu), round(box[3] / dbu))
    region = db.Region()
    for datatype in GDS_DATATYPES:
        index = layout.find_layer(GDS_LAYERS[layer], datatype)
        if index is None:
            continue
        iterator = db.RecursiveShapeIterator(layout, top, index, search, True)
        region.insert(iterator)
    inside = region & db.Region(search)
    return [polygon for polygon in inside.each() if polygon.area() > 0]


def subtract(rect, hole):
    """The parts of a rectangle outside a hole, as up to four rectangles."""
    x0, y0, x1, y1 = rect
    h0, g0, h1, g1 = hole
    if h0 >= x1 or h1 <= x0 or g0 >= y1 or g1 <= y0:
        return [rect]
    h0, g0, h1, g1 = max(h0, x0), max(g0, y0), min(h1, x1), min(g1, y1)
    parts = [
        (x0, y0, x1, g0),
        (x0, g1, x1, y1),
        (x0, g0, h0, g1),
        (h1, g0, x1, g1),
    ]
    return [part for part in parts if part[2] - part[0] > 1e-6 and part[3] - part[1] > 1e-6]


def main():
    arguments = parse_arguments()
    blockages = [(layer, box) for layer, box in def_blockages(arguments.def_file) if layer in GDS_LAYERS]
    for layer, *corners in arguments.add_blockage:
        blockages.append((layer, tuple(float(value) for value in corners)))
    if not blockages:
        sys.exit("handoff lef: FAIL, the DEF has no routing blockage to open")

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"handoff lef: FAIL, no cell {arguments.top} in {arguments.gds}")
    status = 0
    for layer, box in blockages:
        found = shapes_inside(layout, top, layer, box)
        area = "%.3f %.3f %.3f %.3f" % box
        if found:
            print(f"handoff lef: FAIL, {layer} blockage {area} holds {len(found)} shapes of the block")
            status = 1
        else:
            print(f"handoff lef: {layer} blockage {area} holds no shape of the block, opened")
    if status:
        sys.exit(1)

    with open(arguments.lef) as handle:
        lines = handle.read().split("\n")
    out = []
    in_obs = False
    layer = None
    cut = {}
    for line in lines:
        if re.match(r"\s*OBS\b", line):
            in_obs = True
        elif in_obs and re.match(r"\s*END\s*$", line):
            in_obs = False
        if in_obs:
            match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            holes = [box for name, box in blockages if name == layer]
            if match and holes:
                indent = match.group(1)
                pieces = [tuple(float(value) for value in match.group(2, 3, 4, 5))]
                for hole in holes:
                    pieces = [part for piece in pieces for part in subtract(piece, hole)]
                for piece in pieces:
                    out.append("%sRECT %.4f %.4f %.4f %.4f ;" % ((indent,) + piece))
                cut[layer] = cut.get(layer, 0) + 1
                continue
        out.append(line)
    missing = sorted({name for name, _ in blockages} - set(cut))
    if missing:
        sys.exit("handoff lef: FAIL, the abstract has no obstruction on " + " ".join(missing))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out))
    print("handoff lef: PASS, obstructions cut on " + ", ".join(f"{name} ({count} rectangles)" for name, count in sorted(cut.items())))


if __name__ == "__main__":
    main()
