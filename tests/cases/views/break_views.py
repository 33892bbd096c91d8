#!/usr/bin/env python3
# ==========================================================================
# break_views.py : views folder with one view missing or broken
# ==========================================================================

import argparse
import os
import re
import shutil
import sys


def cut_spef(source, target):
    """Every net up to the middle of the file, so the rest is unannotated."""
    with open(source) as handle:
        lines = handle.readlines()
    end = next(index for index in range(len(lines) // 2, len(lines)) if lines[index].startswith("*END"))
    with open(target, "w") as handle:
        handle.writelines(lines[:end + 1])


def missing_module(source, target):
    """The first two-input XOR becomes a cell that no library defines."""
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(r"^(\s*)sg13g2_xor2_1(\s)", r"\1sg13g2_xor2_undefined\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit("break_views: no sg13g2_xor2_1 instance in %s" % source)
    with open(target, "w") as handle:
        handle.write(text)


def no_results_arcs(source, target):
    """The results pins without timing groups, as the model writer alone leaves them."""
    with open(source) as handle:
        lines = handle.readlines()
    kept = []
    pin = ""
    depth = 0
    skip_from = None
    for line in lines:
        opened = re.match(r'^\s*pin\("([^"]+)"\) \{', line)
        if opened:
            pin = opened.group(1)
        if skip_from is None and pin.startswith("res_") and line.strip() == "timing() {":
            skip_from = depth
        depth += line.count("{") - line.count("}")
        if skip_from is None:
            kept.append(line)
        elif depth == skip_from:
            skip_from = None
    if len(kept) == len(lines):
        sys.exit("break_views: no timing group of a results pin in %s" % source)
    with open(target, "w") as handle:
        handle.writelines(kept)


# Broken file by its name after the chip name
CASES = {
    "missing_lef":     (".lef", None),
    "cut_spef":        ("_slow.spef", cut_spef),
    "missing_module":  (".v", missing_module),
    "no_results_arcs": ("_fast.lib", no_results_arcs),
}


def main():
    parser = argparse.ArgumentParser(description="write a views folder that check_views.py must reject")
    parser.add_argument("--views", required=True, help="folder of good views")
    parser.add_argument("--out", required=True, help="folder to write, linking the good views")
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--top", default="doorway_pa", help="chip name of every view")
    arguments = parser.parse_args()

    ending, write = CASES[arguments.case]
    broken = arguments.top + ending
    view_files = re.compile(r"^%s(_\w+)?\.(gds|lef|v|lib|spef|sdc)$" % re.escape(arguments.top))
    if not os.path.isfile(os.path.join(arguments.views, broken)):
        sys.exit("break_views: no %s in %s" % (broken, arguments.views))
    shutil.rmtree(arguments.out, ignore_errors=True)
    os.makedirs(arguments.out)

    for name in sorted(os.listdir(arguments.views)):
        if view_files.match(name) and name != broken:
            os.symlink(os.path.abspath(os.path.join(arguments.views, name)), os.path.join(arguments.out, name))
    if write:
        write(os.path.join(arguments.views, broken), os.path.join(arguments.out, broken))


if __name__ == "__main__":
    main()
