# ==========================================================================
# remove_pad.py : database copy with one pad and its bond pad gone
# ==========================================================================

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="final database")
parser.add_argument("--out", required=True, help="database to write")
parser.add_argument("--pad", default="irq", help="pad instance without its u_pad_ prefix")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.db)
block = database.getChip().getBlock()

for name in ("u_pad_" + arguments.pad, "IO_BOND_u_pad_" + arguments.pad):
    inst = block.findInst(name)
    if inst is None:
        sys.exit("remove_pad: no instance %s" % name)
    odb.dbInst.destroy(inst)
    print("remove_pad: removed %s" % name)

odb.write_db(database, arguments.out)
