#!/usr/bin/env python3
# ==========================================================================
# check_views.py : every hand-off view read by a tool that uses it
# ==========================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

FLOW    = os.path.dirname(os.path.abspath(__file__))
CORNERS = ("slow", "typ", "fast")
MODES   = ("func", "bist", "shift", "capture", "extest")

# GDS layers of the seal ring and of fill (datatype 22)
EDGESEAL = (39, 0)
FILL     = 22

KIT_LIBS = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
NETLIST_LIBS = [
    "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
]


# Arcs from clk that the results port needs in every timing model
RESULTS_OUTPUTS = ["res_clk", "res_valid"] + ["res_data[%d]" % bit for bit in range(16)]
RESULTS_CHECKS  = {"res_ready": ("setup_rising", "hold_rising")}


def view_files(top):
    """Every view of the chip named top, with its file name."""
    return ([("gds", top + ".gds"), ("lef", top + ".lef"), ("netlist", top + ".v")]
            + [("liberty " + corner, "%s_%s.lib" % (top, corner)) for corner in CORNERS]
            + [("spef " + corner, "%s_%s.spef" % (top, corner)) for corner in CORNERS]
            + [("sdc " + mode, "%s_%s.sdc" % (top, mode)) for mode in MODES])


def label(arguments, view):
    return "%s %s" % (view, arguments.files[view])


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------

def read_gds(arguments, log):
    """KLayout: one top cell, with seal ring and fill shapes below it."""
    import klayout.db as db

    gds = label(arguments, "gds")
    layout = db.Layout()
    layout.read(os.path.join(arguments.views, arguments.files["gds"]))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        return ["VIEWS FAIL %s: top cells %s, not %s alone" % (gds, " ".join(tops) or "none", arguments.top)], 0
    top = layout.top_cell()

    def has_shapes(layer, datatype):
        index = layout.find_layer(layer, datatype)
        return index is not None and not top.begin_shapes_rec(index).at_end()

    fill_layers = [info.layer for index, info in zip(layout.layer_indexes(), layout.layer_infos())
                   if info.datatype == FILL and has_shapes(info.layer, FILL)]
    box = top.dbbox()
    size = "%.1f x %.1f um" % (box.width(), box.height())
    if not has_shapes(*EDGESEAL):
        return ["VIEWS FAIL %s: no seal ring shapes on %d/%d" % ((gds,) + EDGESEAL)], 0
    if not fill_layers:
        return ["VIEWS FAIL %s: no fill shapes on datatype %d" % (gds, FILL)], 0
    return ["VIEWS PASS %s: top cell %s, %s, seal ring on %d/%d and fill on %d layers"
            % ((gds, arguments.top, size) + EDGESEAL + (len(fill_layers),))], 0


def read_netlist(arguments, log):
    """Yosys: every instance's cell defined by the kit's Liberty, and its pins."""
    libraries = " ".join(os.path.join(KIT_LIBS, library) for library in NETLIST_LIBS)
    script = ("read_liberty -lib %s; read_verilog %s; hierarchy -check -top %s; stat"
              % (libraries, os.path.join(arguments.views, arguments.files["netlist"]), arguments.top))
    output, status = run(["yosys", "-p", script], {}, log)
    problems = [line.strip() for line in output.splitlines() if re.match(r"\s*(ERROR|Warning)", line)]
    cells = re.findall(r"^\s+([0-9]+) cells$", output, re.M)
    netlist = label(arguments, "netlist")
    if problems:
        return ["VIEWS FAIL %s: %s" % (netlist, problems[0])], status
    if not cells:
        return ["VIEWS FAIL %s: no cell count from Yosys" % netlist], status
    return ["VIEWS PASS %s: Yosys hierarchy check of %s on the kit's Liberty, %s cells"
            % (netlist, arguments.top, cells[-1])], status


def liberty_groups(path):
    """Groups of a Liberty file as (kind, argument, attributes, children)."""
    root = ("file", "", {}, [])
    stack = [root]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            opened = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', line)
            simple = re.match(r'^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$', line)
            complex_attribute = re.match(r'^(\w+)\s*\((.*)\)\s*;$', line)
            if not line:
                continue
            if opened:
                group = (opened.group(1), opened.group(2), {}, [])
                stack[-1][3].append(group)
                stack.append(group)
            elif line == "}":
                if len(stack) == 1:
                    raise ValueError("line %d closes no group" % number)
                stack.pop()
            elif simple:
                stack[-1][2][simple.group(1)] = simple.group(2)
            elif complex_attribute:
                stack[-1][2][complex_attribute.group(1)] = complex_attribute.group(2)
            else:
                raise ValueError("line %d not parsed: %s" % (number, line[:60]))
    if len(stack) != 1:
        raise ValueError("%d groups not closed" % (len(stack) - 1))
    return root


def results_arcs(path):
    """The results port's arcs from clk, as a problem or None and a summary."""
    try:
        root = liberty_groups(path)
    except (OSError, ValueError) as error:
        return "results arcs not read, %s" % error, ""

    pins = {}
    def collect(group):
        for child in group[3]:
            if child[0] == "pin":
                pins[child[1]] = child
            collect(child)
    collect(root)

    def arcs(pin):
        return [(timing[2].get("timing_type"), {table[0] for table in timing[3]})
                for timing in pins.get(pin, ("", "", {}, []))[3]
                if timing[0] == "timing" and timing[2].get("related_pin") == "clk"]

    for pin in RESULTS_OUTPUTS:
        found = [tables for kind, tables in arcs(pin) if kind == "rising_edge"]
        if not found or not {"cell_rise", "cell_fall"} <= found[0]:
            return "no rising_edge arc from clk with rise and fall delays to %s" % pin, ""
    for pin, kinds in RESULTS_CHECKS.items():
        for kind in kinds:
            if kind not in [found for found, _ in arcs(pin)]:
                return "no %s arc from clk to %s" % (kind, pin), ""

    def table(pin, kind, name, attribute="values"):
        timing = next(timing for timing in pins[pin][3]
                      if timing[0] == "timing" and timing[2].get("timing_type") == kind)
        group = next(child for child in timing[3] if child[0] == name)
        return [float(value) for value in group[2][attribute].strip('"').split(",")]

    try:
        delays = [table(pin, "rising_edge", name)[0] for pin in RESULTS_OUTPUTS[1:]
                  for name in ("cell_rise", "cell_fall")]
        load = table("res_valid", "rising_edge", "cell_rise", "index_1")[0]
        clock = table("res_clk", "rising_edge", "cell_rise")[0]
        setup = max(table("res_ready", "setup_rising", name)[0] for name in ("rise_constraint", "fall_constraint"))
        hold = max(table("res_ready", "hold_rising", name)[0] for name in ("rise_constraint", "fall_constraint"))
    except (KeyError, ValueError, StopIteration) as error:
        return "results arc tables not read, %s" % error, ""

    return None, ("results arcs from clk to res_clk (%.2f ns), res_valid and res_data[15:0] "
                  "(%.2f to %.2f ns) at %g pF, res_ready setup %.2f ns and hold %.2f ns"
                  % (clock, min(delays), max(delays), load, setup, hold))


def run(command, environment, log):
    """Runs a tool with its output in the log, and returns it and the exit status."""
    result = subprocess.run(command, env=dict(os.environ, **environment), stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, errors="replace")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    return result.stdout, result.returncode


def tcl_reader(script, tool, environment):
    """An OpenROAD or OpenSTA reader, which prints its own verdict lines."""
    def read(arguments, log):
        output, status = run([tool, "-no_splash", "-exit", os.path.join(FLOW, script)],
                             dict(environment, VIEWS_DIR=arguments.views, VIEWS_TOP=arguments.top,
                                  TECH_LEF=arguments.tech_lef), log)
        return [line for line in output.splitlines() if line.startswith("VIEWS ")], status
    return read


# Reader name, the views that it judges, the further files that it needs
READERS = ([("gds", ["gds"], [], read_gds),
            ("netlist", ["netlist"], [], read_netlist),
            ("lef", ["lef"], [], tcl_reader("read_view_lef.tcl", "openroad", {}))]
           + [("corner_" + corner, ["liberty " + corner, "spef " + corner], ["netlist"],
               tcl_reader("read_view_corner.tcl", "sta", {"VIEW_CORNER": corner})) for corner in CORNERS]
           + [("mode_" + mode, ["sdc " + mode], ["netlist"],
               tcl_reader("read_view_mode.tcl", "sta", {"VIEW_MODE": mode})) for mode in MODES])


def judge(reader, arguments):
    """Verdict lines for the views of one reader."""
    name, views, needs, read = reader
    missing = [view for view in views + needs if not present(os.path.join(arguments.views, arguments.files[view]))]
    if missing:
        return [(view, "VIEWS FAIL %s: %s" % (label(arguments, view), "missing" if view in missing else
                                              "not read, %s missing" % arguments.files[missing[0]]))
                for view in views]

    log = os.path.join(arguments.views, "logs", "check_%s.log" % name)
    try:
        lines, status = read(arguments, log)
    except Exception as error:
        return [(view, "VIEWS FAIL %s: reader stopped, %s" % (label(arguments, view), error)) for view in views]

    # A failing reader exits 1, which leaves its other views' passes standing
    explained = any(line.startswith("VIEWS FAIL") for line in lines)
    verdicts = []
    for view in views:
        name = label(arguments, view)
        found = [line for line in lines if re.match(r"VIEWS (PASS|FAIL) %s:" % re.escape(name), line)]
        if len(found) != 1:
            line = ("VIEWS FAIL %s: %d verdicts from the reader, which exited %d, see %s"
                    % (name, len(found), status, log))
        elif found[0].startswith("VIEWS PASS") and status != 0 and not explained:
            line = "VIEWS FAIL %s: reader exited %d, see %s" % (name, status, log)
        else:
            line = found[0]
        if view.startswith("liberty ") and line.startswith("VIEWS PASS"):
            problem, summary = results_arcs(os.path.join(arguments.views, arguments.files[view]))
            line = ("VIEWS FAIL %s: %s" % (name, problem) if problem
                    else "%s, %s" % (line, summary))
        verdicts.append((view, line))
    return verdicts


def present(path):
    """A view counts as missing when its file is absent or empty."""
    return os.path.isfile(path) and os.path.getsize(path) > 0


def main():
    parser = argparse.ArgumentParser(description="read every hand-off view once by a tool that uses it")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF, for the abstract")
    parser.add_argument("--top", default="doorway_pa", help="chip name of every view")
    parser.add_argument("--jobs", type=int, default=3, help="readers at a time")
    arguments = parser.parse_args()
    arguments.views = os.path.abspath(arguments.views)
    views = view_files(arguments.top)
    arguments.files = dict(views)
    os.makedirs(os.path.join(arguments.views, "logs"), exist_ok=True)

    start = time.time()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda reader: judge(reader, arguments), READERS))
    verdicts = dict(verdict for lines in results for verdict in lines)

    for view, _ in views:
        print(verdicts[view])
    failed = [view for view, _ in views if not verdicts[view].startswith("VIEWS PASS")]
    seconds = time.time() - start
    if failed:
        print("VIEWS FAIL %d of %d views, read in %.0f s" % (len(failed), len(views), seconds))
        return 1
    print("VIEWS PASS %d of %d views read in %.0f s" % (len(views), len(views), seconds))
    return 0


if __name__ == "__main__":
    sys.exit(main())
