import sys

import odb

# ORIENTATIONS
# The GDS cells of the banks and the weight table are empty, so the stand-in draws their LEF pins.
ORIENTS = {
    "R0": lambda x, y: (x, y),
    "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y),
    "MYR90": lambda x, y: (-y, -x),
    "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x),
}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit drc_standin_pins.py ODB CSV")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    rows = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        transform = inst.getTransform()
        orient = str(transform.getOrient())
        if orient not in ORIENTS:
            sys.exit(f"drc_standin_pins: {inst.getName()} has orientation {orient}")
        dx, dy = transform.getOffset()
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is None:
                        continue
                    corners = [ORIENTS[orient](x, y) for x, y in ((box.xMin(), box.yMin()), (box.xMax(), box.yMax()))]
                    xs = sorted(x + dx for x, _ in corners)
                    ys = sorted(y + dy for _, y in corners)
                    rows.append(f"{inst.getName()},{mterm.getName()},{layer.getName()},"
                                f"{xs[0] / dbu:.4f},{ys[0] / dbu:.4f},{xs[1] / dbu:.4f},{ys[1] / dbu:.4f}")
    if not rows:
        sys.exit("drc_standin_pins: the database has no black-box macro pin")
    with open(sys.argv[2], "w") as out:
        out.write("macro,pin,layer,x1,y1,x2,y2\n" + "\n".join(rows) + "\n")
    print(f"drc_standin_pins: {len(rows)} pin shapes")


main()
