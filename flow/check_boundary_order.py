# ==========================================================================
# check_boundary_order.py : boundary register order against the pad ring
# ==========================================================================

import argparse
import re
import sys

import odb

CAPTURE_FLOP = re.compile(r"^u_bsr_([A-Za-z0-9_]+)\.serial_out")
BOUNDARY     = re.compile(r"^u_bsr_([A-Za-z0-9_]+)\.")
SEQUENTIAL   = ("CLK", "GATE", "GATE_N", "A_CLK")
TAP_PREFIX   = "u_core.u_tap."
FIRST_PAD    = "u_pad_tdi"
LAST_PAD     = "u_pad_tdo"
DEPTH        = 12


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print("%s %-12s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failed += 1


def stops(inst):
    """Registers, latches, macros and pads end a combinational trace."""
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith("sg13g2_IOPad"):
        return True
    return any(master.findMTerm(name) is not None for name in SEQUENTIAL)


def reached(net):
    """Input pins of sequential cells in the combinational fanout of a net."""
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        net, depth = pending.pop()
        if net is None or net.getName() in visited or depth > DEPTH:
            continue
        visited.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if stops(inst):
                found.append(iterm)
                continue
            for output in inst.getITerms():
                if output.isOutputSignal():
                    pending.append((output.getNet(), depth + 1))
    return found


def pad_of(block, pin):
    pad = block.findInst("u_pad_" + pin)
    if pad is None and pin.endswith("_enable"):
        pad = block.findInst("u_pad_" + pin[:-len("_enable")])
    return pad


def ring_position(block, inst):
    """Distance along the ring, counterclockwise from the north-east corner."""
    die = block.getDieArea()
    width = die.xMax() - die.xMin()
    height = die.yMax() - die.yMin()
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) // 2 - die.xMin()
    y = (box.yMin() + box.yMax()) // 2 - die.yMin()
    edge = min((height - y, "north"), (x, "west"), (y, "south"), (width - x, "east"))[1]
    if edge == "north":
        return width - x, edge
    if edge == "west":
        return width + height - y, edge
    if edge == "south":
        return width + height + x, edge
    return 2 * width + height + y, edge


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="placed database")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.db)
    block = database.getChip().getBlock()
    report = Report()

    # Capture flops and their pads
    captures = {}
    for inst in block.getInsts():
        match = CAPTURE_FLOP.match(inst.getName())
        if match and stops(inst):
            captures[inst.getName()] = inst
    pads = {}
    for name, inst in captures.items():
        pad = pad_of(block, CAPTURE_FLOP.match(name).group(1))
        if pad is None:
            report.item("pads", False, "no pad for %s" % name)
            continue
        pads[name] = pad.getName()
    first = block.findInst(FIRST_PAD)
    last = block.findInst(LAST_PAD)
    report.item("cells", bool(captures) and first is not None and last is not None,
                "%d capture registers, %s and %s %s" % (len(captures), FIRST_PAD, LAST_PAD,
                                                        "found" if first and last else "missing"))
    if not captures or first is None or last is None:
        print("BOUNDARY ORDER FAIL")
        return 1

    # Serial chain from the tdi pad to the TAP
    chain = []
    net = first.findITerm("p2c").getNet()
    source = FIRST_PAD
    while True:
        ends = reached(net)
        following = [iterm.getInst() for iterm in ends
                     if iterm.getMTerm().getName() == "D" and iterm.getInst().getName() in captures
                     and iterm.getInst().getName() != source]
        if len(following) > 1:
            report.item("chain", False, "%s feeds %d capture registers: %s" % (
                source, len(following), " ".join(sorted(inst.getName() for inst in following))))
            break
        if len(following) == 0:
            tap = [iterm for iterm in ends if iterm.getInst().getName().startswith(TAP_PREFIX)]
            report.item("chain", bool(chain) and bool(tap),
                        "%d cells from %s, last %s %s" % (len(chain), FIRST_PAD, source,
                                                          "into the TAP" if tap else "reaches no TAP register"))
            break
        cell = following[0]
        if cell.getName() in chain:
            report.item("chain", False, "loop at %s" % cell.getName())
            break
        chain.append(cell.getName())
        source = cell.getName()
        net = cell.findITerm("Q").getNet()
    missing = sorted(set(captures) - set(chain))
    report.item("coverage", not missing,
                "%d of %d capture registers off the chain%s" % (len(missing), len(captures),
                                                                (", first " + missing[0]) if missing else ""))

    # Pads around the ring from tdi, counterclockwise
    start = ring_position(block, first)[0]
    die = block.getDieArea()
    perimeter = 2 * ((die.xMax() - die.xMin()) + (die.yMax() - die.yMin()))
    ring = sorted(set(pads.values()), key=lambda name: (ring_position(block, block.findInst(name))[0] - start) % perimeter)
    after_last = (ring_position(block, last)[0] - start) % perimeter
    beyond = [name for name in ring
              if (ring_position(block, block.findInst(name))[0] - start) % perimeter > after_last]
    report.item("ring", not beyond, "%d pads with cells between %s and %s%s" % (
        len(ring), FIRST_PAD, LAST_PAD, (", beyond tdo: " + " ".join(beyond)) if beyond else ""))

    # Chain order against ring order
    order = []
    for name in chain:
        if not order or order[-1] != pads[name]:
            order.append(pads[name])
    print("position  cell  register                                  pad                ring")
    position = 0
    cell = len(chain)
    for name in chain:
        cell -= 1
        while position < len(order) and order[position] != pads[name]:
            position += 1
        expected = ring[position] if position < len(ring) else "-"
        edge = ring_position(block, block.findInst(pads[name]))[1]
        print("%8d  %4d  %-40s  %-17s  %s (%s)" % (position, cell, name, pads[name], expected, edge))
    differences = [(index, chained, placed) for index, (chained, placed) in enumerate(zip(order, ring))
                   if chained != placed]
    if len(order) != len(ring):
        differences.append((min(len(order), len(ring)), "%d pads on the chain" % len(order),
                            "%d on the ring" % len(ring)))
    for index, chained, placed in differences:
        print("BOUNDARY FAIL order at pad %d: the chain has %s, the ring %s" % (index, chained, placed))
    report.item("order", not differences,
                "%d pads in chain order around the ring" % len(order) if not differences
                else "%d positions differ" % len(differences))

    verdict = "FAIL" if report.failed else "PASS"
    print("BOUNDARY ORDER %s" % verdict)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
