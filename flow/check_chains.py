# ==========================================================================
# check_chains.py : trace the scan chains from pad to scan-out mux
# ==========================================================================

import argparse
import re
import sys

import odb

CHAIN_COUNT   = 10
BALANCE       = 5
SCAN_FLOP     = re.compile(r"^sg13g2_sdfrbp_\d$")
LOCKUP_LATCH  = "sg13g2_dllrq_1"
TIE_HIGH      = "sg13g2_tiehi"
TAP_PREFIX    = re.compile(r"^u_core\.u_tap\.")
BOUNDARY      = re.compile(r"^u_bsr_")
FIRST_STAGE   = re.compile(r"\.stage1(\\\[\d+\\\])?\$")
REGISTER      = re.compile(r"^sg13g2_(s?dfrbpq?|sdfbbp|dllrq)_\d$")
REPEATER      = re.compile(r"^sg13g2_(buf|dlygate\w*|inv)_\d+$")
SCAN_IN_PAD   = "u_pad_pix_data%d"
SCAN_EN_PAD   = "u_pad_scan_en"
SCAN_OUT_MUX  = "u_core.u_scan_out\\[%d\\].u_cell"


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print("%s %-18s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failed += 1


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_source(net):
    """Pad port and inversion parity of a clock net, scan leg of muxes."""
    inverted = 0
    while net is not None:
        source = driver(net)
        if source is None:
            return None, inverted
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_IOPad"):
            return inst.findITerm("pad").getNet().getName(), inverted % 2
        if master.startswith("sg13g2_inv_"):
            inverted += 1
            net = inst.findITerm("A").getNet()
        elif master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            net = inst.findITerm("A").getNet()
        elif master.startswith("sg13g2_slgcp_"):
            net = inst.findITerm("CLK").getNet()
        elif master.startswith("sg13g2_mux2_"):
            net = inst.findITerm("A1").getNet()
        else:
            return "%s/%s" % (inst.getName(), master), inverted
    return None, inverted


class Domains:
    def __init__(self):
        self.cache = {}

    def of(self, inst):
        pin = inst.findITerm("GATE_N") or inst.findITerm("CLK")
        net = pin.getNet() if pin else None
        if net is None:
            return None, 0
        if net.getName() not in self.cache:
            self.cache[net.getName()] = clock_source(net)
        return self.cache[net.getName()]


def first_stage(inst, domains):
    """A synchronizer's first stage, by name or by a foreign register at D."""
    if FIRST_STAGE.search(inst.getName()):
        return True
    net = inst.findITerm("D").getNet()
    source = driver(net) if net else None
    while source is not None and REPEATER.match(source.getInst().getMaster().getName()):
        net = source.getInst().findITerm("A").getNet()
        source = driver(net) if net else None
    if source is None:
        return False
    other = source.getInst()
    if not REGISTER.match(other.getMaster().getName()):
        return False
    return domains.of(other)[0] != domains.of(inst)[0]


def scan_enable_nets(block):
    """Nets that carry scan_en from its pad, through buffers and delay cells."""
    pad = block.findInst(SCAN_EN_PAD)
    if pad is None or pad.findITerm("p2c").getNet() is None:
        return set()
    nets = set()
    pending = [pad.findITerm("p2c").getNet()]
    while pending:
        net = pending.pop()
        if net.getName() in nets:
            continue
        nets.add(net.getName())
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                output = iterm.getInst().findITerm("X").getNet()
                if output is not None:
                    pending.append(output)
    return nets


def next_cell(net, mux):
    """Chain successors on a net and behind the repeaters that it drives,
    each with the parity of the inverters on the way."""
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        net, inverted = pending.pop()
        if net.getName() in visited:
            continue
        visited.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append((inst, inverted))
            elif master == LOCKUP_LATCH and pin == "D":
                found.append((inst, inverted))
            elif inst == mux and pin == "A1":
                found.append((inst, inverted))
            elif REPEATER.match(master):
                output = [term for term in inst.getITerms() if term.isOutputSignal()]
                if output and output[0].getNet():
                    pending.append((output[0].getNet(), inverted ^ master.startswith("sg13g2_inv_")))
    return found


def trace(block, index, report):
    pad = block.findInst(SCAN_IN_PAD % index)
    mux = block.findInst(SCAN_OUT_MUX % index)
    if pad is None or mux is None:
        report.item("chain %d" % index, False, "scan-in pad or scan-out mux missing")
        return None
    net = pad.findITerm("p2c").getNet()
    cells = []
    seen = set()
    while True:
        found = next_cell(net, mux) if net else []
        if len(found) != 1:
            report.item("chain %d" % index, False,
                        "%d successors after %s" % (len(found), cells[-1].getName() if cells else pad.getName()))
            return None
        cell, inverted = found[0]
        if inverted:
            report.item("chain %d" % index, False, "inverted hop into %s" % cell.getName())
            return None
        if cell == mux:
            return cells
        if cell.getName() in seen:
            report.item("chain %d" % index, False, "loop at %s" % cell.getName())
            return None
        seen.add(cell.getName())
        cells.append(cell)
        net = cell.findITerm("Q").getNet()


def check_chain(cells, domains):
    latches = [position for position, cell in enumerate(cells)
               if cell.getMaster().getName() == LOCKUP_LATCH]
    flops = [cell for cell in cells if SCAN_FLOP.match(cell.getMaster().getName())]
    problems = []

    if len(latches) != 1:
        problems.append("%d lockup latches" % len(latches))
        return len(flops), 0, problems
    split = latches[0]
    latch = cells[split]
    pixel = cells[:split]
    core = cells[split + 1:]

    if "lockup" not in latch.getName():
        problems.append("latch %s not named lockup" % latch.getName())
    reset = latch.findITerm("RESET_B").getNet()
    tie = driver(reset) if reset else None
    if tie is None or tie.getInst().getMaster().getName() != TIE_HIGH:
        problems.append("latch reset not tied high")
    gate_port, gate_inverted = domains.of(latch)
    if gate_port != "pix_clk" or gate_inverted:
        problems.append("latch gate on %s%s" % (gate_port, " inverted" if gate_inverted else ""))

    pixel_domains = [domains.of(cell) for cell in pixel]
    core_domains = [domains.of(cell) for cell in core]
    if not pixel or any(port != "pix_clk" for port, _ in pixel_domains):
        problems.append("register before the latch outside pix_clk")
    if not core or any(port != "clk" for port, _ in core_domains):
        problems.append("register after the latch outside clk")
    if any(edge for _, edge in core_domains):
        problems.append("falling-edge register after the latch")
    edges = [edge for _, edge in pixel_domains]
    if edges != sorted(edges, reverse=True):
        problems.append("falling-edge register after a rising-edge one")
    if pixel and pixel_domains[-1][1]:
        problems.append("falling-edge register drives the latch")

    for end in (pixel[-1:] + core[-1:]):
        if first_stage(end, domains):
            problems.append("segment ends on first stage %s" % end.getName())
    return len(flops), len(pixel), problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="stitched database")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.db)
    block = database.getChip().getBlock()
    report = Report()
    domains = Domains()

    # Scan flops and their scan inputs
    scan_flops = set()
    open_inputs = []
    plain = []
    boundary = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        # Boundary-scan registers shift on tck through the TAP, outside the
        # chains, and are counted apart
        if BOUNDARY.match(inst.getName()) and REGISTER.match(master):
            boundary.append(inst.getName())
            continue
        if SCAN_FLOP.match(master):
            scan_flops.add(inst.getName())
            if inst.findITerm("SCD").getNet() is None:
                open_inputs.append(inst.getName())
        elif REGISTER.match(master) and master != LOCKUP_LATCH and not TAP_PREFIX.match(inst.getName()):
            plain.append(inst.getName())
    report.item("scan flops", not plain,
                "%d scan flops, %d other registers outside the TAP and the boundary register%s"
                % (len(scan_flops), len(plain), (", first " + plain[0]) if plain else ""))
    scanned = [name for name in boundary if SCAN_FLOP.match(block.findInst(name).getMaster().getName())]
    report.item("boundary cells", boundary and not scanned,
                "%d boundary-scan registers, %d of them scan flops" % (len(boundary), len(scanned)))
    # Every scan enable on the scan_en pad: the functional mode then never
    # selects SCD, which the false hold paths into SCD in func.sdc rely on
    enables = scan_enable_nets(block)
    stray = [name for name in sorted(scan_flops)
             if block.findInst(name).findITerm("SCE").getNet() is None
             or block.findInst(name).findITerm("SCE").getNet().getName() not in enables]
    report.item("scan enables", enables and not stray,
                "%d of %d SCE pins off the scan_en pad's buffered net%s" % (
                    len(stray), len(scan_flops), (", first " + stray[0]) if stray else ""))
    report.item("scan inputs", not open_inputs,
                "%d of %d SCD pins open%s" % (len(open_inputs), len(scan_flops),
                                              (", first " + open_inputs[0]) if open_inputs else ""))

    # Chains
    lengths = []
    pixel_lengths = []
    stitched = set()
    print("chain  flops  pix_clk  clk   lockup")
    for index in range(CHAIN_COUNT):
        cells = trace(block, index, report)
        if cells is None:
            continue
        flops, pixel, problems = check_chain(cells, domains)
        lengths.append(flops)
        pixel_lengths.append(pixel)
        stitched.update(cell.getName() for cell in cells)
        latch = [cell.getName() for cell in cells if cell.getMaster().getName() == LOCKUP_LATCH]
        print("%5d  %5d  %7d  %4d  %s" % (index, flops, pixel, flops - pixel, " ".join(latch)))
        report.item("chain %d" % index, not problems, "; ".join(problems) or "pad to mux")

    traced = len(lengths) == CHAIN_COUNT
    missing = scan_flops - stitched
    report.item("coverage", traced and not missing,
                "%d scan flops in no chain" % len(missing) if traced else "not every chain traced")
    if traced:
        spread = max(lengths) - min(lengths)
        report.item("balance", spread <= BALANCE,
                    "lengths %d to %d, spread %d (limit %d)" % (min(lengths), max(lengths), spread, BALANCE))
        spread = max(pixel_lengths) - min(pixel_lengths)
        report.item("pixel balance", spread <= BALANCE,
                    "pix_clk segments %d to %d" % (min(pixel_lengths), max(pixel_lengths)))
    else:
        report.item("balance", False, "not every chain traced")

    print("%d failed" % report.failed)
    sys.exit(1 if report.failed else 0)


main()
