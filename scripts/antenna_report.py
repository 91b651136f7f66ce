#!/usr/bin/env python3
"""Reads the report database of the stricter antenna deck (antenna_report.sh)
and writes one table of the gates over a ratio, worst first.

Usage: antenna_report.py LYRDB LEVEL OUT.tsv

Each item of the deck is a gate with the ratios of the metal or via up to
one layer over the gate area. Ant.b (cumulative metal) may stand up to
STAND_RATIO against its limit of 200; any other item (poly, contact, via,
diode rules) is a miss. The table has one row a gate and rule family:
level, rule, layer, ratio, limit, status, cell, gate polygon. Exit status
1 on a miss, on an item or category that can't be read, or on a report
without the deck's metal categories.
"""
import re
import sys
import xml.etree.ElementTree as ET

STAND_RATIO = 220.0
METAL = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_KEY = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
             "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
             "TopMetal2": "sum_m1_tm2"}
VIA = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_KEY = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
           "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def fail(message):
    print("antenna_report: " + message)
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: antenna_report.py LYRDB LEVEL OUT.tsv")
    path, level, out = sys.argv[1:]
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail("can't read %s: %s" % (path, error))

    names = {c.findtext("name") for c in root.iter("category")}
    missing = ["Ant.b_" + m for m in METAL if "Ant.b_" + m not in names]
    if missing:
        fail("%s has no categories %s" % (path, ", ".join(missing)))

    limits = {}
    for category in root.iter("category"):
        match = re.search(r"= *([0-9.]+)\.?$", category.findtext("description") or "")
        if match:
            limits[category.findtext("name")] = float(match.group(1).rstrip("."))

    worst = {}      # (rule family, cell, polygon) -> [ratio, layer, limit]
    others = []
    bad = False
    items = root.find("items")
    for item in (items if items is not None else []):
        name = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = [v.text or "" for v in item.iter("value")]
        shape = next((v for v in values if re.match(r"(polygon|box|edge)", v)), "")
        props = {}
        for v in values:
            match = re.match(r"\[#(\w+)\] float: ([-0-9.eE+]+)$", v)
            if match:
                props[match.group(1)] = float(match.group(2))
        family, _, layer = name.partition("_")
        if family in ("Ant.b", "Ant.d"):
            key = (METAL_KEY if family == "Ant.b" else VIA_KEY).get(layer)
            if key is None or key not in props or name not in limits or not shape:
                print("antenna_report: unparsed item in %s: %s" % (name, values))
                bad = True
                continue
            entry = worst.setdefault((family, cell, shape), [0.0, "", limits[name]])
            if props[key] > entry[0]:
                entry[:2] = [props[key], layer]
        else:
            others.append((name, cell, shape))

    rows = []
    for (family, cell, shape), (ratio, layer, limit) in worst.items():
        allowed = STAND_RATIO if family == "Ant.b" else limit
        status = "miss" if ratio > allowed else "stands"
        rows.append((level, family, layer, "%.0f" % ratio, "%.0f" % limit, status, cell, shape))
    rows.sort(key=lambda r: -float(r[3]))
    for name, cell, shape in others:
        rows.append((level, name, "-", "-", "%.0f" % limits.get(name, 0), "miss", cell, shape))

    with open(out, "w") as handle:
        for row in rows:
            handle.write("\t".join(row) + "\n")
    misses = sum(1 for r in rows if r[5] == "miss")
    stands = sum(1 for r in rows if r[5] == "stands")
    top = rows[0][3] + " (" + rows[0][2] + ")" if rows and rows[0][3] != "-" else "none"
    print("%s: %d gates over a ratio, %d over %.0f or on another rule (misses), %d standing, "
          "highest metal ratio %s" % (level, len(rows), misses, STAND_RATIO, stands, top))
    sys.exit(1 if misses or bad else 0)


if __name__ == "__main__":
    main()
