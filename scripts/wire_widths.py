"""Routed wire widths of nets in a layout database"""
import os
import sys

import odb


# Leave with a status, because the tool prints a traceback for sys.exit
def fail(message):
    print(message, flush=True)
    os._exit(1)


# Read the database that sign-off's layout group writes
if len(sys.argv) < 4:
    fail("usage: openroad -python wire_widths.py ODB LAYER[,LAYER...] NET...")
path, layers, names = sys.argv[1], sys.argv[2].split(","), sys.argv[3:]
print(f"wire: reading {path}", flush=True)
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()

# Walk each net's wire path by path, each shape at its rule's width
# A path shape spans the segment plus half the width at each end.
failed = []
for name in names:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        failed.append(name)
        continue
    rule = net.getNonDefaultRule()
    print(f"wire: {name} rule {rule.getName() if rule else 'default'}")
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path_item = odb.dbWirePath()
    shape_item = odb.dbWirePathShape()
    count = 0
    while paths.getNextPath(path_item):
        while paths.getNextShape(shape_item):
            shape = shape_item.shape
            if shape.isVia() or shape.getTechLayer().getName() not in layers:
                continue
            count += 1
            print(f"wire: {name} {shape.getTechLayer().getName()} width {min(shape.getDX(), shape.getDY())} nm,"
                  f" extent {max(shape.getDX(), shape.getDY())} nm")
    if not count:
        failed.append(name)

if failed:
    fail(f"wire: FAIL, no {'/'.join(layers)} wire on {' '.join(failed)}")
