# ==========================================================================
# wire_map.py: Metal2 shapes of a routed database by placement row
# ==========================================================================

import os
import sys

import odb

HALF_WIDTH = 100
VIA_HALF = 190


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["SAT_START"])
    block = database.getChip().getBlock()
    rows = sorted({row.getBBox().yMin() for row in block.getRows()})
    height = block.getRows()[0].getSite().getHeight()
    bottom = rows[0]

    intervals = []

    def add(x_low, x_high, y_low, y_high):
        first = max(0, (y_low - bottom) // height)
        last = (y_high - bottom) // height
        for index in range(first, last + 1):
            y = bottom + index * height
            if y > y_high or y + height < y_low:
                continue
            intervals.append((y, x_low, x_high))

    path = odb.dbWireDecoder
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        point = None
        operation = decoder.next()
        while operation != path.END_DECODE:
            if operation in (path.PATH, path.JUNCTION, path.SHORT, path.VWIRE):
                layer = decoder.getLayer().getName()
                point = None
            elif operation in (path.POINT, path.POINT_EXT):
                x, y = decoder.getPoint()[:2]
                if point is not None and layer == "Metal2":
                    add(min(x, point[0]) - HALF_WIDTH, max(x, point[0]) + HALF_WIDTH,
                        min(y, point[1]) - HALF_WIDTH, max(y, point[1]) + HALF_WIDTH)
                point = (x, y)
            elif operation in (path.VIA, path.TECH_VIA):
                via = decoder.getTechVia() if operation == path.TECH_VIA else decoder.getVia()
                names = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                if "Metal2" in names and point is not None:
                    add(point[0] - VIA_HALF, point[0] + VIA_HALF, point[1] - VIA_HALF, point[1] + VIA_HALF)
                layer = via.getTopLayer().getName()
            operation = decoder.next()

    with open(os.environ["SAT_WIRES"], "w") as out:
        for y, x_low, x_high in intervals:
            out.write(f"{y} {x_low} {x_high}\n")
    print(f"SAT: {len(intervals)} Metal2 shapes mapped to rows")


if __name__ == "__main__":
    sys.exit(main())
