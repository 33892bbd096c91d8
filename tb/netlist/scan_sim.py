#!/usr/bin/env python3
# ==========================================================================
# scan_sim.py : scan shift and capture simulation of the netlist
# ==========================================================================

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netsim
import netlist_eval

BENCH   = os.path.join(netsim.BENCH_FOLDER, "scan_shift_tb.sv")
TOP     = "scan_shift_tb"
IR_SCAN = 0b0010
FLUSH   = 48

# Feedback taps of maximal-length shift registers by length
SEQUENCE_TAPS = {10: (10, 7), 11: (11, 9), 12: (12, 6, 4, 1), 13: (13, 4, 3, 1),
                 14: (14, 5, 3, 1), 15: (15, 14), 16: (16, 15, 13, 4), 17: (17, 14)}


# --------------------------------------------------------------------------
# Vectors
# --------------------------------------------------------------------------

class Vectors:
    """Tester vectors and the position of each response to be checked."""

    def __init__(self):
        self.lines = []
        self.rst_n = 0
        self.test_mode = 0
        self.snapshots = 0

    def mark(self):
        return len(self.lines)

    def cycle(self, data=0, scan_en=0, pix=0, clk=0):
        self.lines.append("C %s %d %d %d %d %d" % (format(data, "010b"), scan_en, self.rst_n,
                                                    self.test_mode, pix, clk))

    def jtag(self, tms, tdi=0):
        self.lines.append("J %d %d %d %d" % (tms, tdi, self.rst_n, self.test_mode))

    def snapshot(self):
        self.lines.append("D")
        self.snapshots += 1
        return self.snapshots - 1

    # Chain k shifts in bits[k][m] in cycle m
    def shift(self, bits):
        start = self.mark()
        for m in range(len(bits[0])):
            word = 0
            for k in range(len(bits)):
                word |= bits[k][m] << k
            self.cycle(word, scan_en=1, pix=1, clk=1)
        return start

    # From Run-Test/Idle back to Run-Test/Idle, bit 0 first
    def shift_ir(self, instruction):
        self.jtag(1)
        self.jtag(1)
        self.jtag(0)
        self.jtag(0)
        start = self.mark()
        for i in range(4):
            self.jtag(1 if i == 3 else 0, (instruction >> i) & 1)
        self.jtag(1)
        self.jtag(0)
        return start

    def shift_dr(self, bits):
        self.jtag(1)
        self.jtag(0)
        self.jtag(0)
        start = self.mark()
        for i, bit in enumerate(bits):
            self.jtag(1 if i == len(bits) - 1 else 0, bit)
        self.jtag(1)
        self.jtag(0)
        return start


def random_bits(generator, chains, length):
    return [[generator.randint(0, 1) for _ in range(length)] for _ in chains]


def loaded_state(chain, bits):
    """Register value by bit number after the whole of bits was shifted in."""
    return {p: bits[len(bits) - p] for p in range(1, chain.length + 1)}


# --------------------------------------------------------------------------
# Position code
# --------------------------------------------------------------------------

def m_sequence(length):
    """One period of a maximal-length sequence, extended to wrap its windows."""
    taps = SEQUENCE_TAPS[length]
    period = (1 << length) - 1
    bits = [1] + [0] * (length - 1)
    while len(bits) < period + length:
        bit = 0
        for tap in taps:
            bit ^= bits[-tap]
        bits.append(bit)
    return bits, period


def position_code(chains, longest):
    """Shift streams, and the window of the sequence that each register must show.

    The chains' phases lie one longest chain apart, so no two registers of
    the chip share a window.
    """
    registers = len(chains) * longest
    width = min(length for length in SEQUENCE_TAPS if (1 << length) - 1 >= registers)
    sequence, period = m_sequence(width)
    streams = {k: [sequence[(k * longest + i) % period] for i in range(longest + width - 1)] for k in chains}
    codes = {}
    for k, chain in chains.items():
        for p in range(1, chain.length + 1):
            codes[(k, p)] = "".join(str(streams[k][longest + j - p]) for j in range(width))
    if len(set(codes.values())) != len(codes):
        raise netsim.CheckError("position codes of %d bits are not unique" % width)
    return streams, codes, width


# --------------------------------------------------------------------------
# Responses
# --------------------------------------------------------------------------

class Responses:
    def __init__(self, path, expected):
        netsim.need_file(path, "response file")
        with open(path) as handle:
            self.lines = [line.split() for line in handle if line.strip()]
        if not self.lines or self.lines[-1][0] != "E" or int(self.lines[-1][1]) != expected:
            raise netsim.CheckError("responses end early: %d of %d vectors played" % (len(self.lines) - 1, expected))
        self.lines = self.lines[:-1]

    def scan_out(self, start, count, chain):
        """res_data[chain] strobed in count cycles from vector start."""
        values = []
        for line in self.lines[start:start + count]:
            if line[0] != "C":
                raise netsim.CheckError("vector %d is not a tester cycle" % start)
            values.append(line[1][15 - chain])
        return values

    def tdo(self, start, count):
        return "".join(line[1] for line in self.lines[start:start + count])

    def res_clk(self, start, count):
        return [tuple(line[3:6]) for line in self.lines[start:start + count]]


def unload_check(report, label, responses, start, chains, expected_by_chain, masked_as="not compared"):
    """Compares the first L strobes of a shift with the register values; None is not compared."""
    mismatches = []
    unknown = 0
    masked = 0
    for k, chain in chains.items():
        out = responses.scan_out(start, chain.length, k)
        for m, value in enumerate(out):
            bit = chain.length - m
            want = expected_by_chain[k].get(bit)
            if want is None:
                masked += 1
                continue
            if value not in "01":
                unknown += 1
            if value != str(want):
                mismatches.append("chain %d bit %d (%s): %s, expected %s"
                                  % (k, bit, chain.registers[bit - 1]["instance"], value, want))
    detail = "%d bits" % sum(chain.length for chain in chains.values())
    if masked:
        detail += ", %d %s" % (masked, masked_as)
    if mismatches:
        detail = "%d mismatches (%d unknown), first %s" % (len(mismatches), unknown, "; ".join(mismatches[:3]))
    return report.item(label, not mismatches, detail)


def flush_check(report, label, responses, start, chains, bits):
    """Strobes after the first L cycles of a shift equal the input L cycles earlier."""
    mismatches = []
    for k, chain in chains.items():
        out = responses.scan_out(start, len(bits[k]), k)
        for m in range(chain.length, len(bits[k])):
            if out[m] != str(bits[k][m - chain.length]):
                mismatches.append("chain %d cycle %d: %s, expected %d" % (k, m, out[m], bits[k][m - chain.length]))
    lengths = sorted({chain.length for chain in chains.values()})
    detail = "delays %s from the chain map" % ("/".join(str(length) for length in lengths))
    if mismatches:
        delays = []
        for k, chain in chains.items():
            out = responses.scan_out(start, len(bits[k]), k)
            delays.append("%d:%s" % (k, measured_delay(out, bits[k], chain.length)))
        detail = "%d mismatches, first %s; measured delays %s" % (len(mismatches), mismatches[0], " ".join(delays))
    return report.item(label, not mismatches, detail)


def measured_delay(out, bits, length):
    for delay in range(max(0, length - 8), length + 9):
        tail = range(delay, len(bits))
        if tail and all(out[m] == str(bits[m - delay]) for m in tail):
            return str(delay)
    return "none"


# --------------------------------------------------------------------------
# Test
# --------------------------------------------------------------------------

def build(chains, seed):
    generator = random.Random(seed)
    longest = max(chain.length for chain in chains.values())
    vectors = Vectors()
    plan = {}

    # Power-on reset in functional mode, released with every clock idle,
    # so that every register holds its reset value
    for _ in range(3):
        vectors.cycle(pix=1, clk=1)
    vectors.cycle()
    vectors.rst_n = 1
    vectors.cycle()
    vectors.test_mode = 1
    vectors.cycle()

    # SCAN through the TAP, then a DR scan shows the one-bit BYPASS
    for _ in range(5):
        vectors.jtag(1)
    vectors.jtag(0)
    plan["ir_capture"] = vectors.shift_ir(IR_SCAN)
    plan["bypass_bits"] = [1, 0, 1, 1, 0, 0, 1, 0]
    plan["bypass"] = vectors.shift_dr(plan["bypass_bits"])

    # Flush from reset, loading the pattern for the clk capture
    plan["flush_bits"] = random_bits(generator, chains, longest + FLUSH)
    plan["flush"] = vectors.shift(plan["flush_bits"])

    # Capture pulsing clk alone, unload while loading the next pattern
    plan["clk_before"] = vectors.snapshot()
    plan["clk_capture"] = vectors.mark()
    vectors.cycle(scan_en=0, clk=1)
    plan["clk_after"] = vectors.snapshot()
    plan["pix_bits"] = random_bits(generator, chains, longest)
    plan["clk_unload"] = vectors.shift(plan["pix_bits"])

    # Capture pulsing pix_clk alone
    plan["pix_before"] = vectors.snapshot()
    plan["pix_capture"] = vectors.mark()
    vectors.cycle(scan_en=0, pix=1)
    plan["pix_after"] = vectors.snapshot()
    plan["reset_bits"] = random_bits(generator, chains, longest)
    plan["pix_unload"] = vectors.shift(plan["reset_bits"])

    # Capture with an rst_n pulse and no clock: every register resets,
    # the TAP keeps SCAN because test_mode is 1
    plan["reset_before"] = vectors.snapshot()
    vectors.rst_n = 0
    vectors.cycle(scan_en=0)
    vectors.rst_n = 1
    vectors.cycle(scan_en=0)
    plan["reset_after"] = vectors.snapshot()
    plan["reset_bypass"] = vectors.shift_dr(plan["bypass_bits"])

    # Unload of the reset values, then a flush with an alternating pattern
    plan["final_bits"] = [[(m + k) % 2 for m in range(longest + FLUSH)] for k in chains]
    plan["reset_unload"] = vectors.shift(plan["final_bits"])
    plan["final"] = vectors.snapshot()

    # Position code: the chains fill with the sequence, then a snapshot
    # after each of the last cycles
    streams, plan["codes"], width = position_code(chains, longest)
    columns = [[streams[k][m] for m in range(longest)] for k in chains]
    plan["code_shift"] = vectors.shift(columns)
    plan["code_snapshots"] = [vectors.snapshot()]
    for m in range(longest, longest + width - 1):
        vectors.shift([[streams[k][m]] for k in chains])
        plan["code_snapshots"].append(vectors.snapshot())
    return vectors, plan


def check_ir_capture(report, responses, plan):
    captured = responses.tdo(plan["ir_capture"], 4)
    return report.item("tap capture-ir", captured == "1000", "%s shifted out, bit 0 first" % captured)


def check_bypass(report, label, responses, plan, start):
    """Under SCAN the data register is the one-bit BYPASS, which captures 0."""
    bits = plan["bypass_bits"]
    bypass = responses.tdo(start, len(bits))
    expected = "0" + "".join(str(bit) for bit in bits[:-1])
    return report.item(label, bypass == expected, "DR scan gave %s, BYPASS gives %s" % (bypass, expected))


def check_snapshot(report, label, snapshot, chains, state, q_nets):
    mismatches = []
    for k, chain in chains.items():
        for row in chain.registers:
            bit = int(row["bit"])
            value = snapshot.get(q_nets[row["instance"]])
            if value != str(state[k][bit]):
                mismatches.append("chain %d bit %d %s: %s, expected %d"
                                  % (k, bit, row["instance"], value, state[k][bit]))
    detail = "every register of the chain map" if not mismatches else \
        "%d mismatches, first %s" % (len(mismatches), "; ".join(mismatches[:3]))
    return report.item(label, not mismatches, detail)


def check_position_code(report, snapshots, chains, codes, q_nets):
    """Each register shows the code of its own place in the chain map."""
    owner = {code: place for place, code in codes.items()}
    mismatches = []
    for k, chain in chains.items():
        for row in chain.registers:
            bit = int(row["bit"])
            shown = "".join(snapshot.get(q_nets[row["instance"]], "x") for snapshot in snapshots)
            if shown != codes[(k, bit)]:
                place = owner.get(shown)
                mismatches.append("chain %d bit %d %s shows %s" % (k, bit, row["instance"],
                                  "the code of chain %d bit %d" % place if place else "no code (%s)" % shown))
    detail = "%d registers, codes of %d bits, each unique on the chip" % (len(codes), len(snapshots))
    if mismatches:
        detail = "%d mismatches, first %s" % (len(mismatches), "; ".join(mismatches[:3]))
    return report.item("position code", not mismatches, detail)


def held_state(chains, state, domain):
    return {k: {p: (state[k][p] if chain.registers[p - 1]["domain"] == domain else None)
                for p in state[k]} for k, chain in chains.items()}


def family(cell):
    """Cell name without its drive strength, which repair may change after stitching."""
    return re.sub(r"_\d+$", "", cell)


def body(report, arguments):
    chains = netsim.read_chain_map(arguments.chains)
    netlist = netsim.Netlist(arguments.netlist)
    folder = os.path.abspath(arguments.work)
    os.makedirs(folder, exist_ok=True)

    # Every chain instance is a register of the netlist
    instances = {name: (cell, pins) for cell, name, pins in netlist.instances}
    q_nets = {}
    for chain in chains.values():
        for row in chain.rows:
            if row["instance"] not in instances:
                raise netsim.CheckError("chain map names %s, which is not in the netlist" % row["instance"])
            cell, pins = instances[row["instance"]]
            if family(cell) != family(row["cell"]):
                raise netsim.CheckError("%s is %s in the netlist, %s in the chain map"
                                        % (row["instance"], cell, row["cell"]))
            q_nets[row["instance"]] = pins.get("Q")
    report.item("chain map", True, "%d chains of %s registers, one lockup latch each"
                % (len(chains), "/".join(str(length) for length in sorted({c.length for c in chains.values()}))))

    # Every scan register of the netlist is on a chain
    mapped = {row["instance"] for chain in chains.values() for row in chain.registers}
    scan_cells = {family(row["cell"]) for chain in chains.values() for row in chain.registers}
    unmapped = sorted(name for cell, name, _ in netlist.instances
                      if family(cell) in scan_cells and name not in mapped)
    report.item("chain map coverage", not unmapped,
                "%d scan registers" % len(mapped) if not unmapped else
                "%d scan registers on no chain, first %s" % (len(unmapped), ", ".join(unmapped[:3])))

    prepared = netsim.Prepared(netlist, folder, arguments.top)
    sources = prepared.write()
    image = netsim.compile_bench(folder, BENCH, TOP, sources, prepared.top)

    vectors, plan = build(chains, arguments.seed)
    vector_path = os.path.join(folder, "vectors.txt")
    response_path = os.path.join(folder, "responses.txt")
    dump_path = os.path.join(folder, "snapshots.vcd")
    with open(vector_path, "w") as handle:
        handle.write("\n".join(vectors.lines) + "\n")
    for path in (response_path, dump_path):
        if os.path.exists(path):
            os.remove(path)
    netsim.run_image(image, ["+vectors=" + vector_path, "+responses=" + response_path, "+dump=" + dump_path],
                     os.path.join(folder, "simulation.log"), arguments.timeout)
    responses = Responses(response_path, len(vectors.lines))
    snapshots = netlist_eval.read_snapshots(dump_path, vectors.snapshots)

    zeros = {k: {p: 0 for p in range(1, chain.length + 1)} for k, chain in chains.items()}

    # TAP and shift
    check_ir_capture(report, responses, plan)
    check_bypass(report, "tap scan", responses, plan, plan["bypass"])
    unload_check(report, "reset values", responses, plan["flush"], chains, zeros)
    flush_check(report, "flush", responses, plan["flush"], chains, plan["flush_bits"])
    clocks = responses.res_clk(plan["flush"], len(plan["flush_bits"][0]))
    report.item("res_clk in shift", all(clock == ("0", "1", "0") for clock in clocks),
                "follows clk" if all(clock == ("0", "1", "0") for clock in clocks) else
                "before/high/after %s" % (clocks[0],))

    # Capture pulsing clk alone
    clk_state = {k: loaded_state(chain, plan["flush_bits"][k]) for k, chain in chains.items()}
    check_snapshot(report, "clk capture load", snapshots[plan["clk_before"]], chains, clk_state, q_nets)
    unload_check(report, "clk capture holds pix_clk", responses, plan["clk_unload"], chains,
                 held_state(chains, clk_state, "pix_clk"))
    evaluator = netlist_eval.Evaluator(netlist)
    capture_check(report, "clk capture response", evaluator, snapshots, plan["clk_before"],
                  plan["clk_after"], vectors.lines[plan["clk_capture"]], responses, plan["clk_unload"],
                  chains, q_nets, "clk")

    # Capture pulsing pix_clk alone
    pix_state = {k: loaded_state(chain, plan["pix_bits"][k]) for k, chain in chains.items()}
    check_snapshot(report, "pix_clk capture load", snapshots[plan["pix_before"]], chains, pix_state, q_nets)
    unload_check(report, "pix_clk capture holds clk", responses, plan["pix_unload"], chains,
                 held_state(chains, pix_state, "clk"))
    capture_check(report, "pix_clk capture response", evaluator, snapshots, plan["pix_before"],
                  plan["pix_after"], vectors.lines[plan["pix_capture"]], responses, plan["pix_unload"],
                  chains, q_nets, "pix_clk")
    clock = responses.res_clk(plan["pix_capture"], 1)[0]
    report.item("res_clk in pix capture", clock == ("0", "0", "0"), "before/high/after %s" % "".join(clock))

    # Capture with rst_n low
    reset_state = {k: loaded_state(chain, plan["reset_bits"][k]) for k, chain in chains.items()}
    check_snapshot(report, "reset capture load", snapshots[plan["reset_before"]], chains, reset_state, q_nets)
    check_snapshot(report, "reset capture state", snapshots[plan["reset_after"]], chains, zeros, q_nets)
    check_bypass(report, "tap keeps scan", responses, plan, plan["reset_bypass"])
    unload_check(report, "reset capture unload", responses, plan["reset_unload"], chains, zeros)
    flush_check(report, "flush after reset", responses, plan["reset_unload"], chains, plan["final_bits"])
    final_state = {k: loaded_state(chain, plan["final_bits"][k]) for k, chain in chains.items()}
    check_snapshot(report, "alternating load", snapshots[plan["final"]], chains, final_state, q_nets)

    # Position code
    unload_check(report, "alternating unload", responses, plan["code_shift"], chains, final_state)
    check_position_code(report, [snapshots[index] for index in plan["code_snapshots"]], chains,
                        plan["codes"], q_nets)


def capture_check(report, label, evaluator, snapshots, before, after, vector, responses, unload,
                  chains, q_nets, domain):
    """The unload equals the response that the cell functions give for the loaded state."""
    fields = vector.split()
    pulses = {"pix_clk": fields[5] == "1", "clk": fields[6] == "1"}
    inputs = {"pix_data[%d]" % i: int(fields[1][9 - i]) for i in range(10)}
    inputs.update({"scan_en": int(fields[2]), "rst_n": int(fields[3]), "test_mode": int(fields[4])})
    expected_nets = evaluator.capture(snapshots[before], inputs, pulses)

    expected = {}
    changed = 0
    for k, chain in chains.items():
        expected[k] = {}
        for row in chain.registers:
            bit = int(row["bit"])
            value = expected_nets[q_nets[row["instance"]]]
            expected[k][bit] = value
            if row["domain"] == domain and value is not None and str(value) != snapshots[before][q_nets[row["instance"]]]:
                changed += 1
    passed = unload_check(report, label, responses, unload, chains, expected,
                          "masked, unknown in the evaluation (macro read data)")

    # The snapshot after the capture tells a wrong capture from a wrong unload
    wrong = [name for name, net in q_nets.items()
             if expected_nets.get(net) is not None and snapshots[after].get(net) != str(expected_nets[net])]
    report.item(label + " state", not wrong,
                "%d %s registers changed" % (changed, domain) if not wrong else
                "%d registers differ from the cell functions, first %s" % (len(wrong), ", ".join(wrong[:3])))
    # A capture that changes nothing, or an evaluation left mostly unknown, proves nothing
    unknown = sum(1 for k in expected for value in expected[k].values() if value is None)
    total = sum(chain.length for chain in chains.values())
    report.item(label + " changes", changed > 0 and unknown * 20 < total,
                "%d registers of %s took new values, %d of %d unknown in the evaluation"
                % (changed, domain, unknown, total))
    return passed


def main():
    parser = argparse.ArgumentParser(description="scan shift and capture simulation of the netlist")
    parser.add_argument("--netlist", required=True, help="stitched or final netlist")
    parser.add_argument("--chains", required=True, help="chain map CSV of the same netlist")
    parser.add_argument("--top", default=netsim.DEFAULT_TOP, help="module name of the chip")
    parser.add_argument("--work", default="build/netsim/scan", help="scratch folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="simulation limit in seconds")
    arguments = parser.parse_args()
    netsim.run_main("SCAN SIM", lambda report: body(report, arguments))


main()
