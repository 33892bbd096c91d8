#!/usr/bin/env python3
# ==========================================================================
# bist_sim.py : memory BIST simulation of the netlist
# ==========================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netsim

BENCH        = os.path.join(netsim.BENCH_FOLDER, "bist_netlist_tb.sv")
TOP          = "bist_netlist_tb"
MARCH_CYCLES = 2 * 10 * 512
SLACK        = 16
POLL_TCK     = 14
TCK_NS       = 50.0
LIMIT        = 50000
NO_FAIL      = 15


def macro_shape(cell):
    match = re.search(r"_(\d+)x(\d+)_", cell)
    if not match:
        raise netsim.CheckError("macro %s has no size in its name" % cell)
    return int(match.group(1)), int(match.group(2))


def stuck_cell(index, cell):
    """Address, bit and value of the stuck cell planted in macro index."""
    depth, width = macro_shape(cell)
    return depth // 2 + 3, (5 * index + 3) % width, index % 2


def parse_faults(text, count):
    if text == "all":
        return list(range(count))
    if text == "none":
        return []
    if text == "last":
        return [count - 1]
    faults = [int(item) for item in text.split(",")]
    for index in faults:
        if not 0 <= index < count:
            raise netsim.CheckError("macro index %d outside 0 to %d" % (index, count - 1))
    return faults


def body(report, arguments):
    netlist = netsim.Netlist(arguments.netlist)
    folder = os.path.abspath(arguments.work)
    os.makedirs(folder, exist_ok=True)
    prepared = netsim.Prepared(netlist, folder, arguments.top)
    sources = prepared.write()
    cells = {name: cell for cell, name, _ in netlist.instances}
    by_index = {index: name for name, index in prepared.macros.items()}
    count = len(by_index)
    if arguments.macros not in (None, count):
        raise netsim.CheckError("netlist holds %d macros, expected %d" % (count, arguments.macros))
    report.item("macros", True, "%d macros, indices from the wrapper names" % count)

    # Run list: the clean models first, then one stuck macro per run
    faults = parse_faults(arguments.faults, count)
    named_index = None if arguments.expect in ("auto", "clean") else int(arguments.expect)
    runs = [] if arguments.no_clean else [(-1, 0, 0, 0)]
    if not runs and not faults:
        raise netsim.CheckError("no run: --no-clean without --faults")
    for index in faults:
        runs.append((index,) + stuck_cell(index, cells[by_index[index]]))
    run_path = os.path.join(folder, "runs.txt")
    with open(run_path, "w") as handle:
        handle.write("".join("%d %d %d %d\n" % run for run in runs))

    image = netsim.compile_bench(folder, BENCH, TOP, sources, prepared.top,
                                 defines=["NETSIM_FAULT_SCOPE=" + TOP])
    timeout = arguments.timeout * len(runs)
    log = netsim.run_image(image, ["+runs=" + run_path, "+macros=%d" % count, "+clk_ns=%s" % arguments.clk_ns],
                           os.path.join(folder, "simulation.log"), timeout)

    idcode = re.search(r"^BIST IDCODE ([0-9a-fA-FxXzZ]+)", log, re.M)
    expected = "%08x" % netsim.idcode(count)
    report.item("idcode", bool(idcode) and idcode.group(1).lower() == expected,
                "%s, expected %s at %d directions" % (idcode.group(1) if idcode else "no IDCODE line",
                                                     expected, netsim.directions(count)))

    results = re.findall(r"^BIST RUN (\d+) FAULT (-?\d+) POLLS (\d+) FIRST (\S) CYCLES (\d+) STATUS ([01xz]+)$",
                         log, re.M)
    if len(results) != len(runs):
        timeout_line = re.search(r"^BIST RUN .* TIMEOUT.*$", log, re.M)
        raise netsim.CheckError("%d of %d BIST runs reported%s" % (len(results), len(runs),
                                ": " + timeout_line.group(0) if timeout_line else ""))

    upper = MARCH_CYCLES + SLACK + int(POLL_TCK * TCK_NS / arguments.clk_ns)
    for (macro, address, bit, value), result in zip(runs, results):
        _, fault, polls, first, cycles, bits = result
        cycles = int(cycles)
        width = 6 + count
        field = bits[-width:]
        label = "clean" if macro < 0 else "stuck macro %d" % macro
        if int(fault) != macro:
            raise netsim.CheckError("run order differs: fault %s, expected %d" % (fault, macro))
        if any(char not in "01" for char in field):
            report.item(label, False, "status has unknown bits: %s" % field)
            continue
        status = int(field, 2)
        done = status & 1
        passed = (status >> 1) & 1
        fail = (status >> 2) & ((1 << count) - 1)
        first_fail = (status >> (2 + count)) & 0xF

        named = macro if named_index is None else named_index
        if macro < 0 or arguments.expect == "clean":
            want = (1, 1, 0, NO_FAIL)
        else:
            want = (1, 0, 1 << named, named)
        got = (done, passed, fail, first_fail)
        detail = "done %d pass %d fail %s first_fail %d, %d cycles" % (
            done, passed, format(fail, "0%db" % count), first_fail, cycles)
        if macro >= 0:
            detail += ", %s address %d bit %d stuck at %d" % (by_index[macro], address, bit, value)
        report.item(label, got == want, detail if got == want else
                    detail + "; expected done %d pass %d fail %s first_fail %d"
                    % (want[0], want[1], format(want[2], "0%db" % count), want[3]))
        report.item(label + " timing", first == "0" and MARCH_CYCLES <= cycles <= min(upper, LIMIT),
                    "first poll done %s, %d cycles in %d to %d over %d polls"
                    % (first, cycles, MARCH_CYCLES, min(upper, LIMIT), int(polls)))


def main():
    parser = argparse.ArgumentParser(description="memory BIST simulation of the netlist")
    parser.add_argument("--netlist", required=True, help="synthesized, stitched or final netlist")
    parser.add_argument("--top", default=netsim.DEFAULT_TOP, help="module name of the chip")
    parser.add_argument("--work", default="build/netsim/bist", help="scratch folder")
    parser.add_argument("--faults", default="last",
                        help="macro indices that carry a stuck cell, one run each: list, last, all or none")
    parser.add_argument("--no-clean", action="store_true", help="leave out the run on clean models")
    parser.add_argument("--macros", type=int, help="macro count that the netlist must hold")
    parser.add_argument("--expect", default="auto",
                        help="auto: each stuck run names its own macro; clean: judge every run as if no "
                             "cell were stuck; an index: judge every stuck run as if it named that macro")
    parser.add_argument("--clk-ns", type=float, default=8.695)
    parser.add_argument("--timeout", type=int, default=900, help="simulation limit per run in seconds")
    arguments = parser.parse_args()
    netsim.run_main("BIST SIM", lambda report: body(report, arguments))


main()
