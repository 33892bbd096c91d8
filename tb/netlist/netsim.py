# ==========================================================================
# netsim.py : netlist preparation and Icarus runs for netlist checks
# ==========================================================================

import csv
import os
import re
import subprocess
import sys
import time

KIT           = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODEL    = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
UDP_MODEL     = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
IO_MODEL      = os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v")
SRAM_MODELS   = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAM_CORE     = os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
BENCH_FOLDER  = os.path.dirname(os.path.abspath(__file__))
DEFAULT_TOP   = "doorway_pa"

SEQUENTIAL    = re.compile(r"^sg13g2_(s?dfrbpq?|sdfbbp|dl[hl]r?q?)_\d+$")
CLOCK_GATE    = re.compile(r"^sg13g2_s?lgcp_\d+$")
MACRO         = re.compile(r"^RM_IHPSG13_\w+$")
PAD           = re.compile(r"^sg13g2_(IOPad\w+|Corner|Filler\d+)$")
BOND_PAD      = re.compile(r"^bondpad_\w+$")
KEYWORDS      = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}

# Q of a register or latch changes this long after its clock edge, so that
# every register behind a zero-delay clock tree samples the old value.
# Registers that drive a clock switch earlier than the data they clock.
DATA_DELAY    = 0.1
CLOCK_DELAY   = 0.05
CLOCK_PINS    = {"CLK", "GATE", "GATE_N", "A_CLK", "A_BIST_CLK"}
SCAN_PORTS    = 10

INSTANCE      = re.compile(r"^[ \t]*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION    = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")


class CheckError(Exception):
    pass


# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

class Report:
    def __init__(self, name):
        self.name = name
        self.failed = 0
        self.started = time.time()

    def item(self, label, passed, detail=""):
        print("%s %-28s %s" % ("PASS" if passed else "FAIL", label, detail), flush=True)
        if not passed:
            self.failed += 1
        return passed

    def finish(self):
        seconds = time.time() - self.started
        if self.failed:
            print("%s FAIL: %d check(s) failed (%.0f s)" % (self.name, self.failed, seconds))
            return 1
        print("%s PASS (%.0f s)" % (self.name, seconds))
        return 0


def run_main(name, body):
    """Runs body(report) and turns every error into a failing exit."""
    report = Report(name)
    try:
        body(report)
    except CheckError as error:
        report.item("run", False, str(error))
    except (OSError, subprocess.SubprocessError, ValueError, KeyError, IndexError) as error:
        report.item("run", False, "%s: %s" % (type(error).__name__, error))
    sys.exit(report.finish())


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError("%s not found: %s" % (what, path))
    return os.path.abspath(path)


# --------------------------------------------------------------------------
# Chip identity
# --------------------------------------------------------------------------

# IDCODE and the SPI ID register follow DIRECTIONS, which is taken from
# the netlist's macro count (DIRECTIONS / 2 line banks and five others)
def directions(macros):
    return 2 * (macros - 5)


def idcode(macros):
    part = 0xD0A0 + directions(macros) - 12
    return (0x2 << 28) | (part << 12) | 0x1


def spi_id(macros):
    return 0xD0A50100 | directions(macros)


# --------------------------------------------------------------------------
# Chain map
# --------------------------------------------------------------------------

class Chain:
    def __init__(self, rows):
        self.rows = rows
        self.registers = [row for row in rows if row["bit"]]
        self.length = len(self.registers)
        self.lockup = [row for row in rows if not row["bit"]]
        self.pixel = [row for row in self.registers if row["domain"] == "pix_clk"]


def read_chain_map(path):
    """Chains by index, each checked for the order the stitcher promises."""
    need_file(path, "chain map")
    columns = ["chain", "position", "bit", "instance", "cell", "domain", "edge", "x_um", "y_um"]
    grouped = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != columns:
            raise CheckError("chain map %s: columns %s, expected %s" % (path, reader.fieldnames, columns))
        for row in reader:
            grouped.setdefault(int(row["chain"]), []).append(row)
    if not grouped or sorted(grouped) != list(range(len(grouped))) or len(grouped) > SCAN_PORTS:
        raise CheckError("chain map %s: chains %s, expected 0 to at most %d" % (path, sorted(grouped), SCAN_PORTS - 1))

    chains = {}
    for index, rows in sorted(grouped.items()):
        positions = [int(row["position"]) for row in rows]
        if positions != list(range(1, len(rows) + 1)):
            raise CheckError("chain %d: positions are not 1 to %d in file order" % (index, len(rows)))
        chain = Chain(rows)
        bits = [int(row["bit"]) for row in chain.registers]
        if bits != list(range(1, chain.length + 1)):
            raise CheckError("chain %d: bits are not 1 to %d in file order" % (index, chain.length))
        if len(chain.lockup) != 1:
            raise CheckError("chain %d: %d lockup latches" % (index, len(chain.lockup)))
        latch = int(chain.lockup[0]["position"])
        for row in chain.registers:
            before = int(row["position"]) < latch
            if before != (row["domain"] == "pix_clk") or row["domain"] not in ("pix_clk", "clk"):
                raise CheckError("chain %d: %s register %s on the wrong side of the lockup latch"
                                 % (index, row["domain"], row["instance"]))
        edges = [row["edge"] for row in chain.pixel]
        if edges != sorted(edges, key=lambda edge: edge != "fall"):
            raise CheckError("chain %d: a falling-edge register follows a rising-edge one" % index)
        chains[index] = chain
    return chains


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].rstrip()
    return text


def connection_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return net_name(text) if text else None


class Netlist:
    def __init__(self, path):
        self.path = need_file(path, "netlist")
        with open(self.path) as handle:
            self.text = handle.read()
        self.instances = []
        for match in INSTANCE.finditer(self.text):
            cell = match.group(1)
            if cell in KEYWORDS:
                continue
            pins = {pin: connection_nets(net) for pin, net in CONNECTION.findall(match.group(3))}
            self.instances.append((cell, net_name(match.group(2)), pins))
        if not self.instances:
            raise CheckError("netlist %s holds no instance" % path)
        self.assigns = [(net_name(target), net_name(source)) for target, source in
                        re.findall(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", self.text, re.M)]

    def cells(self):
        return sorted({cell for cell, _, _ in self.instances})

    def count(self, pattern):
        return sum(1 for cell, _, _ in self.instances if pattern.match(cell))

    def names(self):
        return {name for _, name, _ in self.instances}


def kit_ports(path):
    """Port names, directions and widths of every module in a model file."""
    ports = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S):
        order = [name.strip() for name in match.group(2).split(",") if name.strip()]
        directions = {}
        for declaration in re.finditer(r"^\s*(input|output|inout)\s+(wire\s+)?(\[\d+:\d+\]\s*)?([^;]+);",
                                       match.group(3), re.M):
            for name in declaration.group(4).split(","):
                directions[name.strip()] = (declaration.group(1), (declaration.group(3) or "").strip())
        ports[match.group(1)] = [(name,) + directions[name] for name in order]
    return ports


def macro_model(cell):
    return need_file(os.path.join(SRAM_MODELS, cell + ".v"), "SRAM model")


def output_pins(cell, ports):
    return {name for name, direction, _ in ports.get(cell, []) if direction == "output"}


def clock_sources(netlist, ports):
    """Registers whose outputs reach a clock pin through logic."""
    driver = {}
    for cell, name, pins in netlist.instances:
        for pin in output_pins(cell, ports):
            net = pins.get(pin)
            if isinstance(net, str):
                driver[net] = (cell, name, pins)

    pending = []
    for cell, name, pins in netlist.instances:
        if CLOCK_GATE.match(cell):
            pending.append(pins.get("CLK"))
        elif SEQUENTIAL.match(cell) or MACRO.match(cell):
            pending += [net for pin, net in pins.items() if pin in CLOCK_PINS and isinstance(net, str)]

    seen = set()
    sources = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        cell, name, pins = driver[net]
        if SEQUENTIAL.match(cell):
            sources.add(name)
        elif CLOCK_GATE.match(cell):
            pending.append(pins.get("CLK"))
        elif not PAD.match(cell) and not MACRO.match(cell):
            outputs = output_pins(cell, ports)
            pending += [net for pin, net in pins.items() if pin not in outputs and isinstance(net, str)]
    return sources


# --------------------------------------------------------------------------
# Simulation models
# --------------------------------------------------------------------------

def wrapper_name(cell):
    return "netsim_" + cell


def register_wrapper(cell, ports):
    names = [name for name, _, _ in ports]
    outputs = [name for name, direction, _ in ports if direction == "output"]
    inputs = [name for name, direction, _ in ports if direction == "input"]
    lines = ["module %s #(parameter real DELAY = %.2f) (%s);" % (wrapper_name(cell), DATA_DELAY, ", ".join(names)),
             "  output %s;" % ", ".join(outputs),
             "  input  %s;" % ", ".join(inputs),
             "  wire   %s;" % ", ".join("cell_" + name for name in outputs),
             "  %s model (%s);" % (cell, ", ".join(".%s(%s)" % (name, ("cell_" + name) if name in outputs else name)
                                                for name in names))]
    lines += ["  assign #(DELAY) %s = cell_%s;" % (name, name) for name in outputs]
    lines += ["endmodule", ""]
    return "\n".join(lines)


def macro_wrapper(cell, ports):
    names = [name for name, _, _ in ports]
    width = dict((name, width) for name, _, width in ports)
    dout_width = width["A_DOUT"]
    address_width = width["A_ADDR"]
    lines = ["module %s #(parameter real DELAY = %.2f, parameter integer INDEX = -1) (%s);"
             % (wrapper_name(cell), DATA_DELAY, ", ".join(names))]
    for name, direction, bits in ports:
        lines.append("  %-6s %-7s %s;" % (direction, bits, name))
    lines += ["  wire   %-7s cell_dout;" % dout_width,
              "  wire   %-7s fault_mask;" % dout_width,
              "  %s model (%s);" % (cell, ", ".join(".%s(%s)" % (name, "cell_dout" if name == "A_DOUT" else name)
                                                  for name in names)),
              "",
              "`ifdef NETSIM_FAULT_SCOPE",
              "  // Stuck cell: reads of one address return one bit at a fixed value",
              "  wire         access_clk     = A_BIST_EN ? A_BIST_CLK : A_CLK;",
              "  wire         access_read    = A_BIST_EN ? (A_BIST_MEN & A_BIST_REN) : (A_MEN & A_REN);",
              "  wire %-7s access_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;" % address_width,
              "  reg  %-7s read_address;" % address_width,
              "",
              "  always @(posedge access_clk)",
              "    if (access_read === 1'b1)",
              "      read_address <= access_address;",
              "",
              "  assign fault_mask = (`NETSIM_FAULT_SCOPE.fault_macro == INDEX &&",
              "                       read_address == `NETSIM_FAULT_SCOPE.fault_address)",
              "                      ? (1 << `NETSIM_FAULT_SCOPE.fault_bit) : 0;",
              "  assign #(DELAY) A_DOUT = `NETSIM_FAULT_SCOPE.fault_value ? (cell_dout | fault_mask)",
              "                                                          : (cell_dout & ~fault_mask);",
              "`else",
              "  assign fault_mask = 0;",
              "  assign #(DELAY) A_DOUT = cell_dout;",
              "`endif",
              "endmodule", ""]
    return "\n".join(lines)


def macro_index(name, banks):
    """Macro index of the BIST status, from the wrapper instance names."""
    match = re.search(r"g_bank\[(\d+)\]\.u_bank\.u_macro$", name)
    if match:
        return int(match.group(1))
    for offset, label in enumerate(("u_area_bank", "u_eq_table", "u_line_runs_a", "u_line_runs_b", "u_hist_store")):
        if name.endswith("." + label + ".u_macro"):
            return banks + offset
    raise CheckError("macro %s has no BIST index" % name)


def macro_indices(netlist):
    macros = [name for cell, name, _ in netlist.instances if MACRO.match(cell)]
    banks = sum(1 for name in macros if re.search(r"g_bank\[\d+\]", name))
    indices = {name: macro_index(name, banks) for name in macros}
    if sorted(indices.values()) != list(range(len(macros))):
        raise CheckError("macro indices %s are not 0 to %d" % (sorted(indices.values()), len(macros) - 1))
    return indices


class Prepared:
    def __init__(self, netlist, folder, top=DEFAULT_TOP):
        if not re.search(r"^\s*module\s+%s\s*\(" % re.escape(top), netlist.text, re.M):
            raise CheckError("netlist %s has no module %s" % (netlist.path, top))
        self.netlist = netlist
        self.folder = folder
        self.top = top
        self.ports = kit_ports(CELL_MODEL)
        self.macros = macro_indices(netlist)
        self.sources = clock_sources(netlist, self.ports)
        self.files = []

    def write(self):
        os.makedirs(self.folder, exist_ok=True)
        cells = self.netlist.cells()
        unknown = [cell for cell in cells if cell not in self.ports and not MACRO.match(cell)
                   and not PAD.match(cell) and not BOND_PAD.match(cell)]
        if unknown:
            raise CheckError("netlist cells without a kit model: %s" % ", ".join(unknown))

        wrapped = set()
        models = ["`timescale 1ns/10ps", "// Generated by tb/netlist/netsim.py: register and macro wrappers", ""]
        for cell in cells:
            if SEQUENTIAL.match(cell):
                models.append(register_wrapper(cell, self.ports[cell]))
                wrapped.add(cell)
            elif MACRO.match(cell):
                models.append(macro_wrapper(cell, kit_ports(macro_model(cell))[cell]))
                wrapped.add(cell)
        models_path = os.path.join(self.folder, "netsim_models.v")
        with open(models_path, "w") as handle:
            handle.write("\n".join(models))

        # The layout netlist may give a repeater the name of the net it
        # drives, which Verilog forbids, so such instances are renamed
        nets = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\\\S+|\w+)",
                              self.netlist.text, re.M))
        nets = {net_name(net) for net in nets}

        def rename(match):
            cell, name = match.group(2), net_name(match.group(4))
            if cell in KEYWORDS:
                return match.group(0)
            instance = match.group(4)
            if name in nets:
                instance = "\\%s__instance " % name
            if cell not in wrapped:
                return "%s%s%s%s" % (match.group(1), cell, match.group(3), instance)
            if MACRO.match(cell):
                override = "#(.INDEX(%d)) " % self.macros[name]
            elif name in self.sources:
                override = "#(.DELAY(%.2f)) " % CLOCK_DELAY
            else:
                override = ""
            return "%s%s %s%s" % (match.group(1), wrapper_name(cell), override, instance)

        # Bond pads have no model and no logic
        text = re.sub(r"^[ \t]*bondpad_\w+\s+[^;]*;\n", "", self.netlist.text, flags=re.M)

        header = "// Generated by tb/netlist/netsim.py from %s\n`timescale 1ns/10ps\n" % self.netlist.path
        body = re.sub(r"^([ \t]*)([A-Za-z_]\w*)(\s+)(\\\S+\s|[A-Za-z_][\w$]*)(?=\s*\()",
                      rename, text, flags=re.M)
        netlist_path = os.path.join(self.folder, "netlist.v")
        with open(netlist_path, "w") as handle:
            handle.write(header + body)

        macro_files = sorted({macro_model(cell) for cell in cells if MACRO.match(cell)})
        self.files = [models_path, netlist_path, CELL_MODEL, UDP_MODEL, IO_MODEL, SRAM_CORE] + macro_files
        for path in self.files:
            need_file(path, "simulation source")
        return self.files


# --------------------------------------------------------------------------
# Icarus
# --------------------------------------------------------------------------

# Chip module named by NETSIM_CHIP in the bench
def compile_bench(folder, bench, top, sources, chip, defines=(), log_name="compile.log", includes=()):
    image = os.path.join(folder, top + ".vvp")
    log = os.path.join(folder, log_name)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DNETSIM_CHIP=" + chip, "-s", top, "-o", image]
    command += ["-D%s" % define for define in defines]
    command += ["-I%s" % path for path in includes]
    command += [need_file(bench, "bench")] + list(sources)
    if os.path.exists(image):
        os.remove(image)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    errors = []
    with open(log) as handle:
        for line in handle:
            if ("error" in line.lower() or "sorry" in line.lower()) and "ifnone with an edge-sensitive" not in line:
                errors.append(line.strip())
    if result.returncode != 0 or not os.path.exists(image) or errors:
        raise CheckError("iverilog failed (%s): %s" % (log, "; ".join(errors[:3]) or "exit %d" % result.returncode))
    return image


def run_image(image, arguments, log, timeout):
    command = ["vvp", "-n", image] + list(arguments)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError("simulation timed out after %d s (%s)" % (timeout, log))
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0:
        raise CheckError("vvp exit %d (%s)" % (result.returncode, log))
    errors = [line for line in text.splitlines() if "VVP ERROR" in line or "error" in line.split(":")[0]]
    if errors:
        raise CheckError("simulator error: %s (%s)" % (errors[0], log))
    return text
