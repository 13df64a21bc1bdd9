# ==========================================================================
# net_wires.py: wire segments of listed nets for the layout picture
# ==========================================================================

import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["PICTURE_ODB"])
block = database.getChip().getBlock()
# Tie nets of the spare clusters are left out
names = [name for name in open(os.environ["PICTURE_NETS"]).read().split() if "_low_" not in name]

decoder_ops = odb.dbWireDecoder
count = 0
with open(os.environ["PICTURE_WIRES"], "w") as out:
    for name in names:
        net = block.findNet(name)
        if net is None:
            raise SystemExit(f"PICTURE: no net {name}")
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        point = None
        operation = decoder.next()
        while operation != decoder_ops.END_DECODE:
            if operation in (decoder_ops.PATH, decoder_ops.JUNCTION, decoder_ops.SHORT, decoder_ops.VWIRE):
                layer = decoder.getLayer().getName()
                point = None
            elif operation in (decoder_ops.POINT, decoder_ops.POINT_EXT):
                x, y = decoder.getPoint()[:2]
                if point is not None and (x, y) != point:
                    out.write(f"{layer} {point[0]} {point[1]} {x} {y}\n")
                    count += 1
                point = (x, y)
            elif operation in (decoder_ops.VIA, decoder_ops.TECH_VIA):
                via = decoder.getTechVia() if operation == decoder_ops.TECH_VIA else decoder.getVia()
                layer = via.getTopLayer().getName()
            operation = decoder.next()
print(f"PICTURE: {count} wire segments of {len(names)} nets")
