# ==========================================================================
# move_lockup.py : chain map with a lockup latch one place late
# ==========================================================================

import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--map", required=True, help="chain map from the flow")
parser.add_argument("--out", required=True, help="chain map to write")
parser.add_argument("--chain", type=int, default=0)
arguments = parser.parse_args()

with open(arguments.map, newline="") as handle:
    reader = csv.DictReader(handle)
    columns = reader.fieldnames
    rows = list(reader)

chain = sorted((row for row in rows if int(row["chain"]) == arguments.chain),
               key=lambda row: int(row["position"]))
latches = [index for index, row in enumerate(chain) if not row["bit"]]
if len(latches) != 1 or latches[0] + 1 >= len(chain):
    sys.exit("move_lockup: chain %d has no lockup latch with a register after it" % arguments.chain)

# The first clk register takes the latch's place in the order
latch = chain[latches[0]]
following = chain[latches[0] + 1]
latch["position"], following["position"] = following["position"], latch["position"]
print("move_lockup: chain %d latch %s after %s" % (arguments.chain, latch["instance"], following["instance"]))

with open(arguments.out, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=columns, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
