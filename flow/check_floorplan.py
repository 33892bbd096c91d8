# ==========================================================================
# check_floorplan.py : placed database against the floorplan targets
# ==========================================================================

import argparse
import re
import sys

import odb

# Pad order of each edge: south and north west to east, east and west
# south to north. Supply pads are named by kind.
PAD_ORDER = {
    "south": ["pix_fval", "pix_lval"]
             + ["pix_data[%d]" % bit for bit in range(0, 5)]
             + ["pix_clk"]
             + ["pix_data[%d]" % bit for bit in range(5, 10)]
             + ["IOVSS", "IOVDD", "IOVDD", "IOVSS"]
             + ["res_data[%d]" % bit for bit in range(0, 8)]
             + ["res_clk", "res_valid", "res_ready"]
             + ["res_data[%d]" % bit for bit in range(8, 16)],
    "north": ["IOVDD", "VSS", "VDD", "tck", "tms", "tdi", "tdo", "clk",
              "rst_n", "test_mode", "scan_en", "VDD", "VSS", "IOVSS"],
    "east":  ["spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "irq",
              "VDD", "VDD", "VSS", "VSS", "IOVDD", "IOVSS"],
    "west":  ["VDD", "VDD", "VSS", "VSS", "IOVDD", "IOVSS"],
}

SUPPLY_PADS = {
    "sg13g2_IOPadVdd":   "VDD",
    "sg13g2_IOPadVss":   "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}

# Keep-out around each macro in um: pin edge, other edges
HALO_PIN  = 20.0
HALO_SIDE = 10.0

MACRO_ORIENTATIONS = {"R0", "MX"}
TOP_ROUTING_LAYER  = "Metal5"
SCAN_FLOP          = re.compile(r"^sg13g2_sdfrbp_\d$")
TAP_PREFIX         = re.compile(r"^u_core[./]u_tap[./]")
BOUNDARY_PREFIX    = re.compile(r"^u_bsr_")
REGISTER_MASTER    = re.compile(r"^sg13g2_(s?dfrbpq?|sdfbbp)_\d$")
BUFFER_MASTER      = re.compile(r"^sg13g2_buf_\d+$")


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print("%s %-18s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failed += 1


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_]+)\s*[?:]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.split("#")[0])
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_microns(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# --------------------------------------------------------------------------
# Pads
# --------------------------------------------------------------------------

def pad_name(inst):
    master = inst.getMaster().getName()
    if master in SUPPLY_PADS:
        return SUPPLY_PADS[master]
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() == "pad" and iterm.getNet() is not None:
            for bterm in iterm.getNet().getBTerms():
                return bterm.getName()
    return "?" + inst.getName()


def pad_side(die, box):
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    distances = {
        "south": centre_y - die[1],
        "north": die[3] - centre_y,
        "west":  centre_x - die[0],
        "east":  die[2] - centre_x,
    }
    return min(distances, key=distances.get)


def check_pads(block, report):
    die = box_microns(block, block.getDieArea())
    sides = {side: [] for side in PAD_ORDER}
    for inst in block.getInsts():
        kind = inst.getMaster().getType()
        if kind not in ("PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT", "PAD_POWER"):
            continue
        if not inst.isPlaced():
            report.item("pad_placed", False, "%s is not placed" % inst.getName())
            continue
        box = box_microns(block, inst.getBBox())
        sides[pad_side(die, box)].append((box, pad_name(inst), kind == "PAD_POWER"))

    for side, expected in PAD_ORDER.items():
        axis = 0 if side in ("south", "north") else 1
        pads = sorted(sides[side], key=lambda pad: pad[0][axis])
        found = [pad[1] for pad in pads]
        report.item("pad_order_" + side, found == expected,
                    "%d pads" % len(found) if found == expected
                    else "found %s" % " ".join(found))

        # Abutting supply pads break the kit's rules: a filler must part them
        close = []
        for left, right in zip(pads, pads[1:]):
            gap = right[0][axis] - left[0][axis + 2]
            if left[2] and right[2] and gap < 1.0:
                close.append("%s|%s" % (left[1], right[1]))
        report.item("pad_fillers_" + side, not close,
                    "supply pads parted" if not close else "abutting %s" % " ".join(close))


# --------------------------------------------------------------------------
# Macros and keep-outs
# --------------------------------------------------------------------------

def keep_out(orient, box):
    below = HALO_PIN if orient == "R0" else HALO_SIDE
    above = HALO_PIN if orient == "MX" else HALO_SIDE
    return (box[0] - HALO_SIDE, box[1] - below, box[2] + HALO_SIDE, box[3] + above)


def covers(outer, inner):
    return (outer[0] <= inner[0] + 0.01 and outer[1] <= inner[1] + 0.01
            and outer[2] >= inner[2] - 0.01 and outer[3] >= inner[3] - 0.01)


def check_macros(block, legal, report):
    core = box_microns(block, block.getCoreArea())
    macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]

    wrong = ["%s %s" % (inst.getName(), inst.getOrient()) for inst in macros
             if str(inst.getOrient()) not in MACRO_ORIENTATIONS]
    report.item("macro_orientation", not wrong,
                "%d macros in R0 or MX" % len(macros) if not wrong else "rotated: %s" % ", ".join(wrong))

    loose = [inst.getName() for inst in macros
             if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED")]
    report.item("macro_fixed", not loose, "all fixed" if not loose else "not fixed: %s" % ", ".join(loose))

    boxes = [(inst, box_microns(block, inst.getBBox())) for inst in macros]
    outside = [inst.getName() for inst, box in boxes
               if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]]
    overlaps = []
    for index, (first, first_box) in enumerate(boxes):
        for second, second_box in boxes[index + 1:]:
            if (first_box[0] < second_box[2] and second_box[0] < first_box[2]
                    and first_box[1] < second_box[3] and second_box[1] < first_box[3]):
                overlaps.append("%s|%s" % (first.getName(), second.getName()))
    report.item("macro_legal", not outside and not overlaps,
                "inside the core, no overlap" if not outside and not overlaps
                else "outside %s overlap %s" % (outside, overlaps))

    # Every keep-out must lie under a hard placement blockage
    blockages = [box_microns(block, blockage.getBBox()) for blockage in block.getBlockages()
                 if not blockage.isSoft()]
    zones = []
    uncovered = []
    for inst, box in boxes:
        zone = keep_out(str(inst.getOrient()), box)
        zone = (max(zone[0], core[0]), max(zone[1], core[1]), min(zone[2], core[2]), min(zone[3], core[3]))
        zones.append(zone)
        if not any(covers(blockage, zone) for blockage in blockages):
            uncovered.append(inst.getName())
    report.item("macro_keep_out", not uncovered,
                "%g um on pin edges, %g um elsewhere" % (HALO_PIN, HALO_SIDE) if not uncovered
                else "no blockage over the keep-out of %s" % ", ".join(uncovered))

    # Global placement is not legal yet, so cells are held out of the
    # keep-outs only on a legalized database
    if legal:
        intruders = 0
        for inst in block.getInsts():
            if not inst.getMaster().getType().startswith("CORE") or not inst.isPlaced():
                continue
            box = box_microns(block, inst.getBBox())
            if any(box[0] < zone[2] and zone[0] < box[2] and box[1] < zone[3] and zone[1] < box[3]
                   for zone in zones):
                intruders += 1
        report.item("keep_out_cells", intruders == 0, "%d cells inside keep-outs" % intruders)


# --------------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------------

def check_utilization(block, settings, growth, report):
    target = float(settings.get("TARGET_UTILIZATION", "0.53"))
    core = area(box_microns(block, block.getCoreArea()))
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        kind = inst.getMaster().getType()
        box = box_microns(block, inst.getBBox())
        if kind == "BLOCK":
            macros += area(box)
        elif kind.startswith("CORE") and kind != "CORE_SPACER":
            cells += area(box)
    measured = (cells + macros) / core
    projected = (cells * growth + macros) / core
    report.item("utilization", abs(projected - target) <= 0.03 and measured <= target + 0.01,
                "%.1f%% now, %.1f%% with %.0f%% growth, target %.0f%%"
                % (100 * measured, 100 * projected, 100 * (growth - 1), 100 * target))


# --------------------------------------------------------------------------
# Routing layers and scan flops
# --------------------------------------------------------------------------

def check_layers(block, settings, report):
    top = settings.get("MAX_ROUTING_LAYER", "")
    report.item("routing_layers", top == TOP_ROUTING_LAYER,
                "signals on %s to %s" % (settings.get("MIN_ROUTING_LAYER", "?"), top))

    tech = block.getDataBase().getTech()
    limit = tech.findLayer(TOP_ROUTING_LAYER).getRoutingLevel()
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > limit:
                high.add(net.getName())
    report.item("signal_wires", not high,
                "no signal wire above %s" % TOP_ROUTING_LAYER if not high
                else "%d nets above %s" % (len(high), TOP_ROUTING_LAYER))


def driving_net(net):
    """Follow a net back through repair buffers to the net that feeds them."""
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not BUFFER_MASTER.match(drivers[0].getInst().getMaster().getName()):
            return net
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()
    return net


def check_scan(block, report):
    scan_pad = block.findInst("u_pad_scan_en")
    scan_net = None
    if scan_pad is not None:
        scan_net = scan_pad.findITerm("p2c").getNet()
    plain = []
    unlinked = []
    flops = 0
    boundary = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not REGISTER_MASTER.match(master) or TAP_PREFIX.match(inst.getName()):
            continue
        # Boundary-scan registers are test logic of their own, clocked by tck
        # and kept out of the chains
        if BOUNDARY_PREFIX.match(inst.getName()):
            boundary.append(inst.getName())
            continue
        flops += 1
        if not SCAN_FLOP.match(master):
            plain.append(inst.getName())
        elif scan_net is None or driving_net(inst.findITerm("SCE").getNet()) != scan_net:
            unlinked.append(inst.getName())
    report.item("scan_flops", flops > 0 and not plain and not unlinked,
                "%d scan flops on scan_en" % flops if not plain and not unlinked
                else "%d plain, %d off scan_en (first %s)"
                % (len(plain), len(unlinked), (plain + unlinked)[0]))
    scanned = [name for name in boundary if SCAN_FLOP.match(block.findInst(name).getMaster().getName())]
    report.item("boundary_cells", boundary and not scanned,
                "%d boundary-scan registers outside the chains" % len(boundary) if boundary and not scanned
                else "%d boundary-scan registers, %d of them scan flops%s"
                % (len(boundary), len(scanned), (" (first %s)" % scanned[0]) if scanned else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="placed database")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--growth", type=float, default=1.25,
                        help="cell area growth still to come from the tree and repair")
    parser.add_argument("--legal", action="store_true",
                        help="the database is legalized: no cell may enter a keep-out")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.db)
    block = database.getChip().getBlock()
    settings = read_settings(arguments.config)

    report = Report()
    check_pads(block, report)
    check_macros(block, arguments.legal, report)
    check_utilization(block, settings, arguments.growth, report)
    check_layers(block, settings, report)
    check_scan(block, report)

    print("FLOORPLAN %s" % ("FAIL" if report.failed else "PASS"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
