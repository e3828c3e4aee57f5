"""Reads the changed antenna deck's report: each gate over the ratio fails.

Usage: antenna_report.py REPORT.lyrdb
"""
import re
import sys

import klayout.rdb as rdb


def main(path):
    db = rdb.ReportDatabase("")
    try:
        db.load(path)
    except Exception as error:  # an unreadable report is a failure
        print(f"FAIL: cannot read {path}: {error}")
        return 1
    gates = {}
    for item in db.each_item():
        category = db.category_by_id(item.category_id()).name()
        values = [str(value) for value in item.each_value()]
        if not values or not values[0].startswith("polygon:"):
            print(f"FAIL: unparsed item in {category}: {values[:1]}")
            return 1
        corners = [tuple(map(float, pair.split(",")))
                   for pair in re.findall(r"[-\d.]+,[-\d.]+", values[0])]
        x = sum(c[0] for c in corners) / len(corners)
        y = sum(c[1] for c in corners) / len(corners)
        ratios = [float(v.split(":")[1]) for v in values[1:] if v.startswith("float:")]
        # Positions are in the coordinates of the cell that holds the gate:
        # the top's for its own cells and the nets that reach into a
        # partition, the partition's for a gate on a net of its own.
        cell = db.cell_by_id(item.cell_id()).name()
        key = (cell, round(x), round(y))
        entry = gates.setdefault(key, {"layers": set(), "ratio": 0.0})
        entry["layers"].add(category.split("_", 1)[-1])
        entry["ratio"] = max(entry["ratio"], max(ratios, default=0.0))
    categories = sum(1 for _ in db.each_category())
    if categories == 0:
        print(f"FAIL: {path} holds no rule categories")
        return 1
    for (cell, x, y), entry in sorted(gates.items()):
        print(f"FAIL gate at ({x}, {y}) um in {cell}, cumulative ratio up to {entry['ratio']:.1f} "
              f"against 200 on {', '.join(sorted(entry['layers']))}")
    if gates:
        print(f"ANTENNA FAIL {len(gates)} gate areas over the ratio")
        return 1
    print(f"ANTENNA PASS no gate over the ratio ({categories} rules read)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
