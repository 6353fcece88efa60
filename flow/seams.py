import os
import sys

import odb

build_dir = os.environ["HIX_BUILD"]
kit_dir = os.environ["HIX_KIT"]
stage, output = sys.argv[1], sys.argv[2]

db = odb.dbDatabase.create()
odb.read_lef(db, f"{kit_dir}/lef/tech.lef")
for vt in ("R", "L", "SL"):
    odb.read_lef(db, f"{kit_dir}/lef/cells_{vt}.lef")
for macro in ("fakeram7_256x256", "fakeram7_256x34", "fakeram_256x64"):
    odb.read_lef(db, f"{kit_dir}/lef/{macro}.lef")
odb.read_db(db, f"{build_dir}/{stage}.odb")
block = db.getChip().getBlock()

# The detailed router works in tiles of seven gcells. A kept net whose M2 wire ends exactly on a tile seam, on
# its own M2 pin whose access points all lie across the seam, leaves the far tile a pin without access point
# (DRT-1231). Those nets are routed afresh.
# The router's later passes shift their tiles by whole gcells, so a seam can lie on any gcell line. In run rel-11
# the ECO's router stopped in its third pass (the log's 2nd optimization iteration) on u_tracker.replay[92]/D,
# whose kept M2 wire ends at x = 21.09 um, five gcells west of a first-pass seam (23.94 um); the first-pass scan
# had flagged one other net. Every gcell line is therefore taken as a seam.
grid = block.getGCellGrid()
origin, count, step = grid.getGridPatternX(0)
seam_step = step


def m2_shapes(net):
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if not box.isVia() and box.getTechLayer().getName() == "M2":
                shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


pin_boxes = {}
for lib in db.getLibs():
    for master in lib.getMasters():
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() == "M2":
                        pin_boxes.setdefault(master.getName(), {}).setdefault(mterm.getName(), []).append(
                            (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

flagged = {}
straddling = 0
for inst in block.getInsts():
    master = inst.getMaster()
    terms = pin_boxes.get(master.getName())
    if not terms:
        continue
    cell = inst.getBBox()
    width, height = master.getWidth(), master.getHeight()
    flip_x = inst.getOrient() in ("MY", "R180")
    flip_y = inst.getOrient() in ("MX", "R180")
    for term, boxes in terms.items():
        net = inst.findITerm(term).getNet()
        if net is None or net.getWire() is None or net.isSpecial():
            continue
        for bx0, by0, bx1, by1 in boxes:
            x0, x1 = (width - bx1, width - bx0) if flip_x else (bx0, bx1)
            y0, y1 = (height - by1, height - by0) if flip_y else (by0, by1)
            x0, x1, y0, y1 = x0 + cell.xMin(), x1 + cell.xMin(), y0 + cell.yMin(), y1 + cell.yMin()
            seams = [origin + k * seam_step for k in range((x0 - origin) // seam_step, (x1 - origin) // seam_step + 1)]
            seams = [x for x in seams if x0 < x < x1]
            if not seams:
                continue
            straddling += 1
            for sx0, sy0, sx1, sy1 in m2_shapes(net):
                if sy0 <= y1 and sy1 >= y0 and (sx0 in seams or sx1 in seams):
                    flagged[net.getName()] = f"{inst.getName()}/{term}"
                    break

with open(output, "w") as out:
    for name in sorted(flagged):
        out.write(f"{name}\n")
print(f"seams: {straddling} M2 pins straddle a gcell line, {len(flagged)} of them with a wire end on it")
for name, pin in sorted(flagged.items()):
    print(f"seams: {pin} on {name}")
