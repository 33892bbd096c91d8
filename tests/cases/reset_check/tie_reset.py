#!/usr/bin/env python3
# ==========================================================================
# tie_reset.py : netlist copy with one output register never reset
# ==========================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "tb", "netlist"))

import netsim

REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
BOUNDARY_MUX = re.compile(r"^u_bsr_\w+\.u_mux\.u_cell$")


def source_register(netlist, pad):
    """The register behind a pad, through repeaters and the boundary mux's functional input."""
    driver = {}
    ports = netsim.kit_ports(netsim.CELL_MODEL)
    for cell, name, pins in netlist.instances:
        for pin in netsim.output_pins(cell, ports):
            if isinstance(pins.get(pin), str):
                driver[pins[pin]] = (cell, name, pins)
    pads = {name: pins for cell, name, pins in netlist.instances if cell.startswith("sg13g2_IOPad")}
    if pad not in pads:
        sys.exit("tie_reset: no pad %s" % pad)
    net = pads[pad].get("c2p")
    while net in driver:
        cell, name, pins = driver[net]
        if netsim.SEQUENTIAL.match(cell):
            return name
        if BOUNDARY_MUX.match(name):
            net = pins.get("A0")
            continue
        if not REPEATER.match(cell):
            sys.exit("tie_reset: %s is driven through %s %s" % (pad, cell, name))
        net = pins.get("A")
    sys.exit("tie_reset: no register behind %s" % pad)


def main():
    parser = argparse.ArgumentParser(description="write a netlist in which one register ignores rst_n")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pad", default="u_pad_res_valid", help="output pad whose register loses its reset")
    arguments = parser.parse_args()

    netlist = netsim.Netlist(arguments.netlist)
    register = source_register(netlist, arguments.pad)
    escaped = re.escape("\\" + register + " ") if not re.match(r"^[A-Za-z_]\w*$", register) else re.escape(register)
    pattern = re.compile(r"(^[ \t]*\w+\s+" + escaped + r"\s*\([^;]*?\.RESET_B\()([^)]*?)(\))", re.M | re.S)
    text, count = pattern.subn(lambda match: match.group(1) + "1'b1" + match.group(3), netlist.text)
    if count != 1:
        sys.exit("tie_reset: RESET_B of %s not found" % register)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print("tie_reset: RESET_B of %s tied high" % register)


main()
