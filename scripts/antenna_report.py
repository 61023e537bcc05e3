#!/usr/bin/env python3
"""Read the report of scripts/antenna_gds.sh and fail on any item in it.

Usage: antenna_report.py REPORT.lyrdb

Prints the count of items in each rule and, for each item, its rule, the centre of its gate shape in um and the
cumulative ratio that the rule judges, as the deck computed it. Exits 1
when the report holds any item, or when it cannot be read or names none of the deck's cumulative metal rules.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree


# The cumulative ratio that each metal and via rule judges, as the deck names it
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna_report: FAIL: cannot read {sys.argv[1]}: {error}")
        sys.exit(1)
    categories = [name.text.strip("'") for name in root.findall("./categories/category/name")]
    if not any(name.startswith("Ant.b_") for name in categories):
        print(f"antenna_report: FAIL: the report names no cumulative metal rule (categories: {categories})")
        sys.exit(1)
    counts = {name: 0 for name in categories}
    items = []
    for item in root.findall("./items/item"):
        category = (item.findtext("category") or "").strip("'")
        counts[category] = counts.get(category, 0) + 1
        values = [value.text or "" for value in item.findall("values/value")]
        shape = values[0] if values else ""
        ratios = dict(re.findall(r"^\[#(\w+)\] float: (\S+)$", "\n".join(values[1:]), re.M))
        layer = category.split("_", 1)[1] if "_" in category else ""
        ratio = ratios.get(CUMULATIVE.get(layer, ""), "")
        ratio = f", ratio {float(ratio):.1f}" if ratio else ""
        points = [(float(x), float(y)) for x, y in re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", shape)]
        if points:
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            items.append(f"{category} at ({x:.2f}, {y:.2f}) um{ratio}")
        else:
            items.append(f"{category}: {shape[:80]}{ratio}")
    for name in sorted(counts):
        print(f"antenna_report: {name}: {counts[name]} items")
    for line in items:
        print(f"antenna_report: item {line}")
    if items:
        print(f"antenna_report: FAIL: {len(items)} items")
        sys.exit(1)
    print(f"antenna_report: PASS: no item in {len(categories)} rules")


if __name__ == "__main__":
    main()
