"""Summary of a KLayout antenna report (lyrdb): markers by rule, with their place and any ratio they carry.

Usage: antenna_report.py REPORT.lyrdb GDS
Exits 1 on any marker, and on a report that is missing, unreadable or not the antenna deck's.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree


def fail(message):
    print("antenna-strict: " + message)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: antenna_report.py REPORT.lyrdb GDS")
    path, gds = sys.argv[1], sys.argv[2]
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("cannot read %s: %s" % (path, error))
    categories = root.find("categories")
    items = root.find("items")
    if root.tag != "report-database" or categories is None or items is None:
        fail("%s is not a report database with categories and items" % path)
    names = [category.findtext("name") for category in categories.iter("category")]
    # The deck writes a category for every rule it runs, markers or none: Ant.a to Ant.i, and Ant.b and
    # Ant.e on each metal.
    for rule in ("Ant.a", "Ant.b_Metal1", "Ant.b_Metal4", "Ant.b_TopMetal2", "Ant.c", "Ant.d_Via1", "Ant.g"):
        if rule not in names:
            fail("%s has no category %s: the deck did not run in full" % (path, rule))
    # A gate over the limit after one metal stays over it after every higher one, since the ratios add
    # up: each gate is shown once, at the first layer of each rule where it is over.
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    sums = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
            "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
    counts = {}
    gates = {}
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in names:
            fail("%s: marker of unknown category %r" % (path, category))
        counts[category] = counts.get(category, 0) + 1
        values = [value.text or "" for value in item.iter("value")]
        shapes = [value for value in values if value.startswith(("polygon:", "box:", "edge:"))]
        points = [(float(x), float(y)) for x, y in
                  re.findall(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)", " ".join(shapes))]
        if not points:
            fail("%s: marker of %s without a shape" % (path, category))
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        place = "(%.2f, %.2f)" % ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        properties = dict(re.findall(r"\[#(\w+)\] float: (-?[\d.eE+-]+)", " ".join(values)))
        rule, _, layer = category.partition("_")
        rank = order.index(layer) if layer in order else -1
        ratio = properties.get(sums.get(layer, ""), "")
        key = (place, rule)
        if key not in gates or rank < gates[key][0]:
            gates[key] = (rank, category, ratio)
    print("strict antenna check of %s" % gds)
    print("rules run     %d" % len(names))
    print("markers       %d" % sum(counts.values()))
    for category in sorted(counts):
        print("  %-16s %d" % (category, counts[category]))
    print("gates over a limit  %d" % len(gates))
    for (place, _), (_, category, ratio) in sorted(gates.items())[:200]:
        shown = "ratio %.1f" % float(ratio) if ratio else ""
        print("  gate at %-24s first over in %-16s %s" % (place, category, shown))
    if counts:
        sys.exit(1)

main()
