# ============================================================================
# selftest_reserved_wire.py    Bad input: a signal wire on a reserved track
# ============================================================================

import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--layer", default="M7")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.db)
block = database.getChip().getBlock()
layer = database.getTech().findLayer(arguments.layer)

# The first track of the grid is a reserved one
track_x = list(block.findTrackGrid(layer).getGridX())[0]
die = block.getDieArea()

net = odb.dbNet_create(block, "selftest_on_reserved_track")
wire = odb.dbWire_create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(layer, "ROUTED")
encoder.addPoint(track_x, die.yMin() + die.dy() // 4)
encoder.addPoint(track_x, die.yMin() + die.dy() // 2)
encoder.end()

odb.write_db(database, arguments.out)
print(f"wrote {arguments.out} with a {arguments.layer} wire at x = {track_x}")
