# ==========================================================================
# check_antenna_gds.py : antenna ratios read from the GDS deck's report
# ==========================================================================

# Reads the report of the kit's antenna deck, run in its stricter form in
# which a driver or diode counts only where the metal checked so far joins
# it. A gate's cumulative metal ratio may stand up to --allow (220 against
# the deck's 200); every other antenna item fails. With --db, each gate is
# named by the instance that holds it.

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# Cumulative ratio that each metal category reports
METAL_SUMS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
METAL_RULES = ("Ant.b", "Ant.e")
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")
LIMIT = re.compile(r"= *([0-9]+(?:\.[0-9]+)?)")


def fail(message):
    print("ANTENNA ERROR %s" % message)
    sys.exit(2)


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("cannot read %s: %s" % (path, error))

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        if name is None:
            continue
        match = LIMIT.search(description)
        limits[name.strip("'")] = float(match.group(1)) if match else None
    for layer in METAL_SUMS:
        if "Ant.b_%s" % layer not in limits:
            fail("%s has no category Ant.b_%s, so the deck did not run in full" % (path, layer))

    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = {}
        points = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            match = POLYGON.match(text)
            if match:
                points = [tuple(float(number) for number in pair.split(",")) for pair in match.group(1).split(";")]
                continue
            if text.startswith("polygon") or text.startswith("box"):
                fail("unparsed marker in %s: %s" % (category, text))
        if category not in limits:
            fail("item of unknown category %s" % category)
        items.append((category, values, points))
    return limits, items


def centre(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs) + max(xs)) / 2.0, (min(ys) + max(ys)) / 2.0


def namer(db_path):
    if db_path is None:
        return lambda x, y: ""
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, db_path)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    boxes = []
    for inst in block.getInsts():
        box = inst.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), inst.getName(), inst.getMaster().getName()))

    def name(x, y):
        px, py = x * unit, y * unit
        for lx, ly, ux, uy, inst, master in boxes:
            if lx <= px <= ux and ly <= py <= uy:
                return " in %s (%s)" % (inst, master)
        return " outside every instance"

    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rdb", required=True, help="report of the stricter antenna deck")
    parser.add_argument("--allow", type=float, default=220.0, help="cumulative metal ratio that may stand")
    parser.add_argument("--db", help="database of the layout, to name the instance of each gate")
    arguments = parser.parse_args()

    limits, items = read_report(arguments.rdb)
    name = namer(arguments.db)

    # One entry for each gate: its worst cumulative metal ratio and the
    # first layer over the limit
    gates = {}
    others = []
    for category, values, points in items:
        rule, _, layer = category.partition("_")
        if points is None:
            fail("%s item without a polygon" % category)
        if rule not in METAL_RULES:
            others.append((category, centre(points), values))
            continue
        key = METAL_SUMS.get(layer)
        if key is None or key not in values:
            fail("%s item without its ratio %s" % (category, key))
        where = centre(points)
        ratio = values[key]
        entry = gates.setdefault(where, {"worst": ratio, "layer": layer, "ratio": ratio, "limit": limits[category]})
        if ratio > entry["worst"]:
            entry["worst"] = ratio

    failed = 0
    standing = 0
    for (x, y), entry in sorted(gates.items(), key=lambda pair: -pair[1]["worst"]):
        verdict = "STANDS" if entry["worst"] <= arguments.allow else "FAIL"
        if verdict == "FAIL":
            failed += 1
        else:
            standing += 1
        print("ANTENNA %s gate at (%.3f, %.3f)%s: %.1f on %s, worst %.1f, against %.0f"
              % (verdict, x, y, name(x, y), entry["ratio"], entry["layer"], entry["worst"], entry["limit"]))
    for category, (x, y), values in others:
        failed += 1
        print("ANTENNA FAIL %s at (%.3f, %.3f)%s" % (category, x, y, name(x, y)))

    if failed:
        print("ANTENNA FAIL %d items over the allowance, %d gates standing between the limit and %.0f"
              % (failed, standing, arguments.allow))
        return 1
    print("ANTENNA PASS no gate over %.0f, %d standing between the limit and %.0f"
          % (arguments.allow, standing, arguments.allow))
    return 0


if __name__ == "__main__":
    sys.exit(main())
