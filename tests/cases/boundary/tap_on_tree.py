# ==========================================================================
# tap_on_tree.py : database copy with the clk observe tap on a tree leaf
# ==========================================================================

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="database with its clock trees")
parser.add_argument("--out", required=True, help="database to write")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.db)
block = database.getChip().getBlock()

pad_net = block.findInst("u_pad_clk").findITerm("p2c").getNet()
capture = [inst for inst in block.getInsts()
           if inst.getName().startswith("u_bsr_clk.serial_out") and inst.findITerm("CLK") is not None]
if pad_net is None or len(capture) != 1:
    sys.exit("tap_on_tree: clk pad net or u_bsr_clk capture register missing")


def reaches(inst, target, depth=8):
    """Whether a gate's output cone reaches the target's D pin."""
    pending = [(inst, 0)]
    while pending:
        gate, level = pending.pop()
        if level > depth:
            continue
        for output in gate.getITerms():
            if not output.isOutputSignal() or output.getNet() is None:
                continue
            for load in output.getNet().getITerms():
                if load.getInst() == target and load.getMTerm().getName() == "D":
                    return True
                if load.isInputSignal() and load.getInst().getMaster().findMTerm("CLK") is None:
                    pending.append((load.getInst(), level + 1))
    return False


# A leaf of the tree: follow buffers from the pad to a net with clock pins
leaf = None
pending = [pad_net]
while pending and leaf is None:
    net = pending.pop(0)
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() == "CLK" and net != pad_net:
            leaf = net
            break
        master = iterm.getInst().getMaster().getName()
        if iterm.isInputSignal() and master.startswith("sg13g2_buf_"):
            output = iterm.getInst().findITerm("X").getNet()
            if output is not None:
                pending.append(output)
if leaf is None:
    sys.exit("tap_on_tree: no leaf of the clk tree found")

taps = [iterm for iterm in pad_net.getITerms()
        if iterm.isInputSignal() and reaches(iterm.getInst(), capture[0])]
if not taps:
    sys.exit("tap_on_tree: no observe tap on %s" % pad_net.getName())
for iterm in taps:
    iterm.disconnect()
    iterm.connect(leaf)
    print("tap_on_tree: %s/%s moved to %s" % (iterm.getInst().getName(), iterm.getMTerm().getName(), leaf.getName()))

odb.write_db(database, arguments.out)
