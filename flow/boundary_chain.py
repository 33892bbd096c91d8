# ==========================================================================
# boundary_chain.py : boundary-scan register traced in a database
# ==========================================================================

import re

CELL_PREFIX   = "u_bsr_"
SERIAL_STAGE  = ".serial_out"
UPDATE_STAGE  = ".update_q"
PIN_MUX       = ".u_mux.u_cell"
SEQUENTIAL    = re.compile(r"^sg13g2_(s?dfrbpq?|sdfbbp|dl[hl]r?q?|dllrq|s?lgcp)_\d+$")
REPEATER      = re.compile(r"^sg13g2_(buf|dlygate\w*|clkbuf)_\d+$")
CLOCK_PATH    = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate\w*|mux2)_\d+$")
CLOCK_PINS    = {"CLK", "GATE", "GATE_N", "A_CLK", "A_BIST_CLK"}
PAD_MARK      = "IOPad"
CONE_LEVELS   = 12
CLOCK_LEVELS  = 24

# The pad enable drives while high, so 0 leaves the pin in high impedance
DISABLE_VALUE = "0"
SAFE_VALUE    = "0"


class ChainError(Exception):
    pass


class BoundaryCell:
    def __init__(self, name):
        self.name = name
        self.number = None
        self.kind = None
        self.function = None
        self.pad = None
        self.port = None
        self.safe = "X"
        self.control = None
        self.disable = None
        self.serial = None
        self.update = None
        self.mux = None
        self.source = None


def master_name(inst):
    return inst.getMaster().getName()


def is_pad(inst):
    return PAD_MARK in master_name(inst)


def is_stop(inst):
    return (SEQUENTIAL.match(master_name(inst)) is not None or is_pad(inst)
            or inst.getMaster().getType() == "BLOCK")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def cone(net, levels=CONE_LEVELS):
    """Registers, macros and pads that reach a net through logic, by level."""
    found = {}
    seen = set()
    frontier = [net]
    for level in range(levels):
        following = []
        for current in frontier:
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            source = driver(current)
            if source is None:
                continue
            inst = source.getInst()
            if is_stop(inst):
                found.setdefault(inst.getName(), (inst, source.getMTerm().getName(), level))
                continue
            following += [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()]
        frontier = following
    return found


def loads_behind_repeaters(net):
    """Input pins that a net reaches, through buffers only."""
    loads = []
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None:
            continue
        for iterm in current.getITerms():
            if iterm.isOutputSignal() or not iterm.isInputSignal():
                continue
            if REPEATER.match(master_name(iterm.getInst())):
                pending.append(iterm.getInst().findITerm("X").getNet())
            else:
                loads.append(iterm)
    return loads


def source_behind_repeaters(net):
    source = driver(net) if net else None
    while source is not None and REPEATER.match(master_name(source.getInst())):
        net = source.getInst().findITerm("A").getNet()
        source = driver(net) if net else None
    return source


def reaches_clock_pin(net):
    """True if a net clocks a register, latch, clock gate or macro."""
    seen = set()
    frontier = [net]
    for _ in range(CLOCK_LEVELS):
        following = []
        for current in frontier:
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            for iterm in current.getITerms():
                if iterm.isOutputSignal() or not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                if pin in CLOCK_PINS and (is_stop(inst) or SEQUENTIAL.match(master_name(inst))):
                    return True
                if not CLOCK_PATH.match(master_name(inst)) or pin == "S":
                    continue
                following += [other.getNet() for other in inst.getITerms() if other.isOutputSignal()]
        frontier = following
    return False


def port_of_pad(block, pad):
    pin = pad.findITerm("pad")
    net = pin.getNet() if pin else None
    port = block.findBTerm(net.getName()) if net else None
    if port is None:
        raise ChainError("pad %s is bonded to no port" % pad.getName())
    return port.getName()


def pad_of_port(block, name):
    port = block.findBTerm(name)
    if port is None or port.getNet() is None:
        raise ChainError("no port %s" % name)
    pads = [iterm.getInst() for iterm in port.getNet().getITerms() if is_pad(iterm.getInst())]
    if len(pads) != 1:
        raise ChainError("port %s reaches %d pads" % (name, len(pads)))
    return pads[0]


# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

def collect_cells(block):
    cells = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith(CELL_PREFIX):
            continue
        cell = cells.setdefault(name.split(".")[0], BoundaryCell(name.split(".")[0]))
        rest = name[len(cell.name):]
        if rest.startswith(SERIAL_STAGE) and SEQUENTIAL.match(master_name(inst)):
            if cell.serial is not None:
                raise ChainError("%s has two capture and shift stages" % cell.name)
            cell.serial = inst
        elif rest.startswith(UPDATE_STAGE) and SEQUENTIAL.match(master_name(inst)):
            if cell.update is not None:
                raise ChainError("%s has two update stages" % cell.name)
            cell.update = inst
        elif rest == PIN_MUX:
            cell.mux = inst
    if not cells:
        raise ChainError("no %s* instance in the database" % CELL_PREFIX)
    for cell in cells.values():
        if cell.serial is None:
            raise ChainError("%s has no capture and shift stage" % cell.name)
        if (cell.update is None) != (cell.mux is None):
            raise ChainError("%s has an update stage or pin multiplexer without the other" % cell.name)
    return cells


def classify(block, cell, serial_nets):
    """Kind, function and pad of a cell from its own instances."""
    if cell.mux is None:
        # Observe-only: the pad whose core-side net the capture stage takes
        pads = [(level, inst) for inst, pin, level in cone(cell.serial.findITerm("D").getNet()).values()
                if is_pad(inst) and pin == "p2c" and inst.getName() != serial_nets["tdi_pad"]]
        if len(pads) != 1:
            raise ChainError("%s observes %d pads (%s)" % (cell.name, len(pads),
                             " ".join(sorted(inst.getName() for _, inst in pads))))
        cell.kind = "BC_4"
        cell.pad = pads[0][1]
        cell.function = "clock" if reaches_clock_pin(cell.pad.findITerm("p2c").getNet()) else "input"
    else:
        test = cell.mux.findITerm("A1").getNet()
        if test is None or source_behind_repeaters(test) is None or \
                source_behind_repeaters(test).getInst() != cell.update:
            raise ChainError("%s: the pin multiplexer is not fed by the update stage" % cell.name)
        update_in = cone(cell.update.findITerm("D").getNet())
        if cell.serial.getName() not in update_in:
            raise ChainError("%s: the update stage does not load from the shift stage" % cell.name)
        pads = [iterm for iterm in loads_behind_repeaters(cell.mux.findITerm("X").getNet())
                if is_pad(iterm.getInst())]
        if len(pads) != 1 or pads[0].getMTerm().getName() not in ("c2p", "c2p_en"):
            raise ChainError("%s drives %d pad pins" % (cell.name, len(pads)))
        cell.kind = "BC_1"
        cell.pad = pads[0].getInst()
        cell.safe = SAFE_VALUE
        if pads[0].getMTerm().getName() == "c2p_en":
            cell.function = "control"
        elif cell.pad.findITerm("c2p_en") is not None:
            cell.function = "output3"
        else:
            cell.function = "output2"
    cell.port = port_of_pad(block, cell.pad)


def trace(block):
    """Cells of the register from the tdo end (cell 0) to the tdi end."""
    cells = collect_cells(block)
    tdi_pad = pad_of_port(block, "tdi")
    tdo_pad = pad_of_port(block, "tdo")
    by_serial = {cell.serial.getName(): cell for cell in cells.values()}
    context = {"tdi_pad": tdi_pad.getName()}

    # Each stage's serial input: the one other stage or the tdi pad in its cone
    for cell in cells.values():
        found = cone(cell.serial.findITerm("D").getNet())
        sources = [name for name in found if name in by_serial and name != cell.serial.getName()]
        if tdi_pad.getName() in found and found[tdi_pad.getName()][1] == "p2c":
            sources.append(tdi_pad.getName())
        if len(sources) != 1:
            raise ChainError("%s shifts from %d sources (%s)" % (cell.name, len(sources), " ".join(sources)))
        cell.source = sources[0]
        classify(block, cell, context)

    following = {}
    for cell in cells.values():
        if cell.source in following:
            raise ChainError("%s and %s both shift from %s" % (following[cell.source].name, cell.name,
                                                               cell.source))
        following[cell.source] = cell
    order = []
    current = tdi_pad.getName()
    while current in following:
        cell = following[current]
        if cell in order:
            raise ChainError("the register loops at %s" % cell.name)
        order.append(cell)
        current = cell.serial.getName()
    left = sorted(set(cells) - {cell.name for cell in order})
    if left:
        raise ChainError("%d cells are not on the path from tdi: %s" % (len(left), " ".join(left)))

    # The last stage must reach tdo through the TAP's output register
    tdo_source = source_behind_repeaters(tdo_pad.findITerm("c2p").getNet())
    if tdo_source is None or not is_stop(tdo_source.getInst()):
        raise ChainError("tdo is not driven by a register")
    tdo_cone = cone(tdo_source.getInst().findITerm("D").getNet())
    on_tdo = [name for name in tdo_cone if name in by_serial]
    if on_tdo != [order[-1].serial.getName()]:
        raise ChainError("the TAP's tdo register takes %s, not the last cell %s"
                         % (" ".join(on_tdo) or "no cell", order[-1].name))

    order.reverse()
    for number, cell in enumerate(order):
        cell.number = number

    # A control cell drives the enable of the pad its output cell drives
    controls = {cell.pad.getName(): cell for cell in order if cell.function == "control"}
    for cell in order:
        if cell.function == "output3":
            if cell.pad.getName() not in controls:
                raise ChainError("%s drives a tri-state pad without a control cell" % cell.name)
            cell.control = controls.pop(cell.pad.getName()).number
            cell.disable = DISABLE_VALUE
    if controls:
        raise ChainError("control cells without an output cell: %s"
                         % " ".join(cell.name for cell in controls.values()))
    return order
