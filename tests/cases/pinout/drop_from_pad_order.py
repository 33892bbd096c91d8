# ==========================================================================
# drop_from_pad_order.py : pad order with one pad left out
# ==========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--order", required=True, help="pad order of the ring")
parser.add_argument("--out", required=True, help="pad order to write")
parser.add_argument("--pad", default="irq", help="pad instance without its u_pad_ prefix")
arguments = parser.parse_args()

with open(arguments.order) as handle:
    text = handle.read()

pattern = re.compile(r"(?<=\s)%s(?=\s)" % re.escape(arguments.pad))
if len(pattern.findall(text)) != 1:
    sys.exit("drop_from_pad_order: %s is not listed exactly once" % arguments.pad)

with open(arguments.out, "w") as handle:
    handle.write(pattern.sub("", text))
print("drop_from_pad_order: %s left out" % arguments.pad)
