# ==========================================================================
# swap_pads.py : database copy with two signal pads exchanged
# ==========================================================================

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="placed database")
parser.add_argument("--out", required=True, help="database to write")
parser.add_argument("--pads", nargs=2, default=["res_data3", "res_data4"],
                    help="two pads of the same size, without their u_pad_ prefix")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.db)
block = database.getChip().getBlock()

pads = [block.findInst("u_pad_" + name) for name in arguments.pads]
if None in pads:
    sys.exit("swap_pads: pad missing from %s" % arguments.db)
places = [(pad.getLocation(), pad.getOrient(), pad.getPlacementStatus()) for pad in pads]
for pad, (location, orient, status) in zip(pads, reversed(places)):
    pad.setPlacementStatus("PLACED")
    pad.setOrient(orient)
    pad.setLocation(*location)
    pad.setPlacementStatus(status)
    print("swap_pads: %s to (%d, %d)" % (pad.getName(), location[0], location[1]))

odb.write_db(database, arguments.out)
