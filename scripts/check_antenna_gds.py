#!/usr/bin/env python3
"""Strict antenna check of a GDS: reads the report of the kit's antenna deck run in its strict form.

The kit's antenna deck takes a gate as protected once any diode or driver lies on its net, at any
layer. The strict form, written at run time from the kit's deck (make check-antenna-gds), counts a
diode or driver only from the metal layer on which it joins the gate's wires, and judges every gate
by the limits for gates without a diode. It sees the gates and wires inside the SRAMs too.

This script checks that the strict deck holds its three edits, that the deck's run ended (its log
reaches its last rule), and that the report holds every rule's category. It then lists every gate
that the report holds, with its ratio and limit. A cumulative metal ratio (Ant.b) from the limit of
200 up to 220 may stand in this strict form: such a gate is listed as standing and does not fail
the check. Any other item fails it.

usage: check_antenna_gds.py --deck DECK --log LOG --report LYRDB [--def DEF --lef LEF ...]
With a DEF and its LEFs, each gate is named by the cell instance whose outline holds it.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

STRICT_EDITS = (
    '{ "d" => diode, var =>',
    "area(d) > 0.16 ? 0 : area(#{var})",
    "put('has_diode', 0)",
)
LAST_RULE = "Executing rule Ant.i"
# Largest cumulative metal ratio that may stand in the strict form, against the kit's limit of 200
STANDING_METAL_RATIO = 220.0

METAL_RATIOS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
VIA_RATIOS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
# Rules judged here: poly and contact, cumulative metal and via without diode, diode size and wells.
# The rules for gates with a diode (Ant.e, Ant.f) cannot fire, since the strict deck gives no gate a
# diode, but an item in them fails as well.
EXPECTED = (["Ant.a", "Ant.c"] + [f"Ant.b_{m}" for m in METAL_RATIOS] + [f"Ant.e_{m}" for m in METAL_RATIOS]
            + [f"Ant.d_{v}" for v in VIA_RATIOS] + [f"Ant.f_{v}" for v in VIA_RATIOS]
            + ["Ant.g", "Ant.h", "Ant.i"])


def fail(message):
    print(f"ANTENNA GDS FAIL: {message}")
    sys.exit(1)


def ratio_key(category):
    rule, _, layer = category.partition("_")
    if rule in ("Ant.b", "Ant.e"):
        return METAL_RATIOS[layer]
    if rule in ("Ant.d", "Ant.f"):
        return VIA_RATIOS[layer]
    return None


def parse_polygon(text):
    match = re.fullmatch(r"polygon: \((.*)\)", text.strip())
    if not match:
        return None
    points = []
    for pair in match.group(1).split(";"):
        x, y = pair.split(",")
        points.append((float(x), float(y)))
    return points


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"report {path} unreadable: {error}")
    if root.tag != "report-database":
        fail(f"report {path} is no report database")
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is None:
            continue
        limit = re.search(r"(?:=|:)\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", category.findtext("description") or "")
        limits[name] = float(limit.group(1)) if limit else None
    missing = [name for name in EXPECTED if name not in limits]
    if missing:
        fail(f"report {path} lacks the categories {', '.join(missing)}")
    items = root.find("items")
    if items is None:
        fail(f"report {path} has no items section")
    found = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in EXPECTED:
            fail(f"item of unknown category '{category}'")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            property_match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text.strip())
            if property_match:
                values[property_match.group(1)] = float(property_match.group(2))
            elif text.startswith("polygon:"):
                polygon = parse_polygon(text)
            else:
                fail(f"unparsed value in a {category} item: {text!r}")
        if polygon is None:
            fail(f"{category} item without a polygon")
        key = ratio_key(category)
        ratio = None
        if key is not None:
            if key not in values:
                fail(f"{category} item without its ratio {key}")
            ratio = values[key]
        found.append((category, item.findtext("cell"), polygon, ratio, limits[category]))
    return found


def read_outlines(def_path, lef_paths):
    sizes = {}
    for lef in lef_paths:
        macro = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    outlines = []
    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        fail(f"no COMPONENTS in {def_path}")
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section.group(1)):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        outlines.append((x0, y0, x0 + width, y0 + height, name, master))
    return outlines


def owner(outlines, point):
    x, y = point
    best = None
    for x0, y0, x1, y1, name, master in outlines:
        if x0 <= x <= x1 and y0 <= y <= y1:
            area = (x1 - x0) * (y1 - y0)
            if best is None or area < best[0]:
                best = (area, f"{name} ({master})")
    return best[1] if best else "no cell"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--deck", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--list", type=int, default=50, help="gates listed at most")
    arguments = parser.parse_args()

    try:
        deck = open(arguments.deck).read()
        log = open(arguments.log).read()
    except OSError as error:
        fail(str(error))
    for edit in STRICT_EDITS:
        if edit not in deck:
            fail(f"strict deck {arguments.deck} lacks the edit {edit!r}: the kit's deck has changed")
    if LAST_RULE not in log:
        fail(f"the deck's run did not reach its last rule (log {arguments.log})")

    found = read_report(arguments.report)
    outlines = read_outlines(arguments.def_path, arguments.lef) if arguments.def_path else None

    # one line for each gate: its first failing rule in the deck's order and its largest ratio over limit
    gates = {}
    for category, cell, polygon, ratio, limit in found:
        xs = [x for x, _ in polygon]
        ys = [y for _, y in polygon]
        key = (cell, round(min(xs), 3), round(min(ys), 3))
        center = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        entry = gates.setdefault(key, {"first": (category, ratio, limit), "worst": None, "center": center,
                                       "rules": 0})
        entry["rules"] += 1
        if not (category.startswith("Ant.b_") and ratio is not None and ratio <= STANDING_METAL_RATIO):
            entry["failing"] = True
        if ratio is not None and limit and (entry["worst"] is None or ratio / limit > entry["worst"][1] / entry["worst"][2]):
            entry["worst"] = (category, ratio, limit)
    failing = sum(1 for entry in gates.values() if entry.get("failing"))
    print(f"strict antenna report: {len(found)} items on {len(gates)} gates, {failing} of them over"
          f" {STANDING_METAL_RATIO:g} or over another rule, {len(gates) - failing} standing")
    ordered = sorted(gates.items(), key=lambda kv: -(kv[1]["worst"][1] / kv[1]["worst"][2] if kv[1]["worst"] else 0))
    for number, ((cell, _, _), entry) in enumerate(ordered):
        if number == arguments.list:
            print(f"... {len(ordered) - number} more gates")
            break
        category, ratio, limit = entry["first"]
        first = f"{category}" + (f" {ratio:.1f} against {limit:g}" if ratio is not None else "")
        worst = ""
        if entry["worst"] and entry["worst"][0] != category:
            worst = f", worst {entry['worst'][0]} {entry['worst'][1]:.1f} against {entry['worst'][2]:g}"
        x, y = entry["center"]
        where = f" in {owner(outlines, entry['center'])}" if outlines is not None else ""
        verdict = "over" if entry.get("failing") else "standing"
        print(f"  {verdict}: gate at ({x:.3f}, {y:.3f}) um of cell {cell}{where}: {first}{worst}"
              f" ({entry['rules']} rules)")
    if failing:
        print(f"ANTENNA GDS FAIL: {failing} gates over the strict limits")
        sys.exit(1)
    print(f"ANTENNA GDS PASS: no gate over the strict limits ({len(gates) - failing} gates over 200 and up to"
          f" {STANDING_METAL_RATIO:g} stand)")


if __name__ == "__main__":
    main()
