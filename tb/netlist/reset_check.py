#!/usr/bin/env python3
# ==========================================================================
# reset_check.py : four-state reset check of the netlist in Icarus
# ==========================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netsim

BENCH = os.path.join(netsim.BENCH_FOLDER, "reset_check_tb.sv")
TOP   = "reset_check_tb"


def body(report, arguments):
    netlist = netsim.Netlist(arguments.netlist)
    folder = os.path.abspath(arguments.work)
    os.makedirs(folder, exist_ok=True)
    prepared = netsim.Prepared(netlist, folder, arguments.top)
    sources = prepared.write()
    count = len(prepared.macros)
    if arguments.macros not in (None, count):
        raise netsim.CheckError("netlist holds %d macros, expected %d" % (count, arguments.macros))
    report.item("macros", True, "%d macros, so %d directions" % (count, netsim.directions(count)))

    image = netsim.compile_bench(folder, BENCH, TOP, sources, prepared.top)
    plusargs = ["+id=%08x" % netsim.spi_id(count), "+idcode=%08x" % netsim.idcode(count),
                "+clk_ns=%s" % arguments.clk_ns]
    log = netsim.run_image(image, plusargs, os.path.join(folder, "simulation.log"), arguments.timeout)

    checks = re.findall(r"^RESET (PASS|FAIL) (.*?) \| (.*)$", log, re.M)
    summary = re.search(r"^RESET CHECKS (\d+) FAILED$", log, re.M)
    if not checks or not summary:
        raise netsim.CheckError("bench ended without its summary (%s)" % os.path.join(folder, "simulation.log"))
    for verdict, label, detail in checks:
        report.item(label, verdict == "PASS", detail)
    if int(summary.group(1)) != sum(1 for verdict, _, _ in checks if verdict == "FAIL"):
        raise netsim.CheckError("bench summary disagrees with its check lines")


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of the netlist")
    parser.add_argument("--netlist", required=True, help="synthesized, stitched or final netlist")
    parser.add_argument("--top", default=netsim.DEFAULT_TOP, help="module name of the chip")
    parser.add_argument("--macros", type=int, help="macro count that the netlist must hold")
    parser.add_argument("--work", default="build/netsim/reset", help="scratch folder")
    parser.add_argument("--clk-ns", type=float, default=8.695)
    parser.add_argument("--timeout", type=int, default=900, help="simulation limit in seconds")
    arguments = parser.parse_args()
    netsim.run_main("RESET CHECK", lambda report: body(report, arguments))


main()
