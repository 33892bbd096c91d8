#!/usr/bin/env python3
# ==========================================================================
# break_adder.py : copy of the saturating adder with one fault
# ==========================================================================

import argparse
import os
import sys

# Each fault is confined to the area field (WIDTH 24)
FAULTS = {
    "carry_bit19": (
        "  assign propagate_when_high = ~((bypass_term | {WIDTH{live}}) ^ operand);\n",
        "  assign propagate_when_high = ~((bypass_term | {WIDTH{live}}) ^ operand) |\n"
        "                               (WIDTH'(WIDTH == 24) << 19);\n",
    ),
    "no_saturation": (
        "      .overflow    (overflow[i / 4]),\n",
        "      .overflow    ((WIDTH == 24 && i == 21) ? 1'b0 : overflow[i / 4]),\n",
    ),
}


def main():
    parser = argparse.ArgumentParser(description="Copy of the saturating adder with one fault")
    parser.add_argument("--rtl", default="rtl/saturating_adder.sv")
    parser.add_argument("--case", required=True, choices=sorted(FAULTS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.rtl) as source:
        text = source.read()

    # The line must be there exactly once, or the copy would be unbroken
    original, broken = FAULTS[args.case]
    if text.count(original) != 1:
        print("BREAK FAIL %s: line not found once in %s" % (args.case, args.rtl))
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as target:
        target.write(text.replace(original, broken))
    print("BREAK %s written to %s" % (args.case, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
