"""Write the rectangles of every routed wire segment of a database.

KLayout's DEF reader joins a path whose first or last segment is shorter than
its width, and the joined path loses that end's extension. The stream adds
these rectangles, so the GDS holds all the metal of the database.
"""
import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["DB"])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

count = 0
with open(os.environ["WIRE_SHAPES"], "w") as stream:
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    continue
                box = shape.shape.getBox()
                stream.write(f"{shape.shape.getTechLayer().getName()} {box.xMin() / scale} {box.yMin() / scale} "
                             f"{box.xMax() / scale} {box.yMax() / scale}\n")
                count += 1
print(f"WIRE SHAPES {count} rectangles in {os.environ['WIRE_SHAPES']}")
