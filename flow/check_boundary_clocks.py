# ==========================================================================
# check_boundary_clocks.py : boundary cells against the built clock trees
# ==========================================================================

import argparse
import re
import sys

import odb

BOUNDARY_REGISTER = re.compile(r"^u_bsr_[A-Za-z0-9_]+\.(serial_out|update_q)")
REPEATER          = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
SEQUENTIAL        = ("CLK", "GATE", "GATE_N", "A_CLK")
OBSERVED_CLOCKS   = ("clk", "pix_clk")
TEST_CLOCK_PAD    = "u_pad_tck"
DEPTH             = 10


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print("%s %-12s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failed += 1


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def stops(inst):
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith("sg13g2_IOPad"):
        return True
    return any(master.findMTerm(name) is not None for name in SEQUENTIAL)


def source_pad(net):
    """Pad behind a net through repeaters, and the nets and buffers on the way."""
    nets = []
    buffers = 0
    while net is not None and net.getName() not in [seen.getName() for seen in nets]:
        nets.append(net)
        source = driver(net)
        if source is None:
            return None, nets, buffers
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_IOPad"):
            return inst, nets, buffers
        if not REPEATER.match(master):
            return None, nets, buffers
        buffers += not master.startswith("sg13g2_inv_")
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None, nets, buffers


def tree_net(net):
    """A net of a built clock tree: marked as a clock, or with a clock pin on it."""
    if net.getSigType() == "CLOCK":
        return True
    return any(iterm.isInputSignal() and iterm.getMTerm().getName() in SEQUENTIAL for iterm in net.getITerms())


def clock_entries(capture, pad):
    """Nets on which a pad's signal enters the data cone of a register, each
    with the tree nets between it and the pad, the pad's own net aside."""
    entries = []
    pending = [(capture.findITerm("D").getNet(), 0)]
    visited = set()
    while pending:
        net, depth = pending.pop()
        if net is None or net.getName() in visited or depth > DEPTH:
            continue
        visited.add(net.getName())
        found, nets, _ = source_pad(net)
        if found is not None and found.getName() == pad.getName():
            entries.append((net, [one for one in nets[:-1] if tree_net(one)]))
            continue
        source = driver(net)
        if source is None or stops(source.getInst()):
            continue
        for iterm in source.getInst().getITerms():
            if iterm.isInputSignal():
                pending.append((iterm.getNet(), depth + 1))
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="database with its clock trees")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.db)
    block = database.getChip().getBlock()
    report = Report()

    # Observe taps ahead of the clk and pix_clk trees
    for clock in OBSERVED_CLOCKS:
        pad = block.findInst("u_pad_" + clock)
        captures = [inst for inst in block.getInsts()
                    if inst.getName().startswith("u_bsr_%s.serial_out" % clock) and stops(inst)]
        if pad is None or len(captures) != 1:
            report.item("tap " + clock, False, "pad or capture register missing")
            continue
        pad_net = pad.findITerm("p2c").getNet()
        entries = clock_entries(captures[0], pad)
        late = [(net, tree) for net, tree in entries if tree]
        loads = sum(1 for iterm in pad_net.getITerms() if iterm.isInputSignal()) if pad_net else 0
        if not entries:
            detail = "%s does not reach %s" % (clock, captures[0].getName())
        elif late:
            detail = "%s takes %s from %s, behind the tree net %s" % (
                captures[0].getName(), clock, late[0][0].getName(), late[0][1][-1].getName())
        else:
            detail = "%s takes %s ahead of the tree, from the pad net %s (%d loads)" % (
                captures[0].getName(), clock, pad_net.getName(), loads)
        report.item("tap " + clock, bool(entries) and not late, detail)
        if late:
            print("BOUNDARY FAIL tap %s on the tree" % clock)

    # tck tree to every boundary register
    registers = [inst for inst in block.getInsts()
                 if BOUNDARY_REGISTER.match(inst.getName()) and inst.findITerm("CLK") is not None]
    levels = []
    stray = []
    for inst in registers:
        pad, nets, buffers = source_pad(inst.findITerm("CLK").getNet())
        if pad is None or pad.getName() != TEST_CLOCK_PAD or buffers == 0:
            stray.append((inst.getName(), pad.getName() if pad else "no pad", buffers))
        else:
            levels.append(buffers)
    for name, source, buffers in stray[:5]:
        print("BOUNDARY FAIL tck at %s: clock from %s through %d buffers" % (name, source, buffers))
    report.item("tck tree", bool(registers) and not stray,
                "%d boundary registers, %d on the tck tree with %s buffers from the pad" % (
                    len(registers), len(levels),
                    "%d to %d" % (min(levels), max(levels)) if levels else "no"))

    print("BOUNDARY CLOCKS %s" % ("FAIL" if report.failed else "PASS"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
