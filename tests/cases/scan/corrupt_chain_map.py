#!/usr/bin/env python3
# ==========================================================================
# corrupt_chain_map.py : chain map with swapped rows or a lost register
# ==========================================================================

import argparse
import csv
import sys

PLACE_COLUMNS = ["instance", "cell", "domain", "edge", "x_um", "y_um"]


def main():
    parser = argparse.ArgumentParser(description="write a wrong chain map for scan_sim.py to reject")
    parser.add_argument("--map", required=True, help="chain map from the flow")
    parser.add_argument("--out", required=True, help="chain map to write")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--mode", choices=("swap", "drop", "exchange"), default="swap",
                        help="swap: two clk registers of the chain trade places; "
                             "drop: one register is left out and the rest renumbered; "
                             "exchange: a clk register trades places with the same bit of another chain")
    parser.add_argument("--distance", type=int, default=1, help="bits between the swapped registers")
    parser.add_argument("--other", type=int, default=2, help="the other chain of an exchange")
    arguments = parser.parse_args()

    with open(arguments.map, newline="") as handle:
        reader = csv.DictReader(handle)
        columns = reader.fieldnames
        rows = list(reader)

    chain = [row for row in rows if int(row["chain"]) == arguments.chain]
    core = [row for row in chain if row["bit"] and row["domain"] == "clk"]
    if len(core) < 4:
        sys.exit("corrupt_chain_map: chain %d has too few clk registers" % arguments.chain)
    first = core[len(core) // 2]
    second = core[len(core) // 2 + arguments.distance]
    if arguments.mode == "exchange":
        second = [row for row in rows if int(row["chain"]) == arguments.other and row["bit"] == first["bit"]][0]
        if second["domain"] != "clk" or arguments.other == arguments.chain:
            sys.exit("corrupt_chain_map: chain %d bit %s is no clk register of another chain"
                     % (arguments.other, first["bit"]))

    if arguments.mode in ("swap", "exchange"):
        # Positions and bits stay, so the map still reads as well formed
        for column in PLACE_COLUMNS:
            first[column], second[column] = second[column], first[column]
        print("corrupt_chain_map: chain %d bit %s and chain %s bit %s swapped"
              % (arguments.chain, first["bit"], second["chain"], second["bit"]))
    else:
        rows.remove(first)
        for row in chain:
            if row is not first and int(row["position"]) > int(first["position"]):
                row["position"] = str(int(row["position"]) - 1)
                if row["bit"]:
                    row["bit"] = str(int(row["bit"]) - 1)
        print("corrupt_chain_map: chain %d bit %s (%s) left out" % (arguments.chain, first["bit"], first["instance"]))

    with open(arguments.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


main()
