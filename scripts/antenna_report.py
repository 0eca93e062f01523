#!/usr/bin/env python3
# Strict antenna report

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Cumulative ratio that the deck compares in each category
METAL_RATIOS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_RATIOS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_KEYS = {}
for metal, key in zip(METALS, METAL_RATIOS):
    RATIO_KEYS[f"Ant.b_{metal}"] = key
    RATIO_KEYS[f"Ant.e_{metal}"] = key
for via, key in zip(VIAS, VIA_RATIOS):
    RATIO_KEYS[f"Ant.d_{via}"] = key
    RATIO_KEYS[f"Ant.f_{via}"] = key
CATEGORIES = ["Ant.a", "Ant.c", *RATIO_KEYS, "Ant.g", "Ant.h", "Ant.i"]

# Single-layer ratios, to name the layers that gather the charge
LAYER_RATIOS = {"m1_ratio": "Metal1", "v1_ratio": "Via1", "m2_ratio": "Metal2", "v2_ratio": "Via2",
                "m3_ratio": "Metal3", "v3_ratio": "Via3", "m4_ratio": "Metal4", "v4_ratio": "Via4",
                "m5_ratio": "Metal5", "tv1_ratio": "TopVia1", "tm1_ratio": "TopMetal1",
                "tv2_ratio": "TopVia2", "tm2_ratio": "TopMetal2"}

PROPERTY = re.compile(r"\[#(\w+)\] float: (\S+)$")
SHAPE = re.compile(r"(polygon|box): \((.*)\)$")
LIMIT = re.compile(r"= ([0-9.]+)\.$")


def fail(message):
    print(f"antenna_report: FAIL: {message}")
    sys.exit(1)


def read_shape(text):
    # Take the hull and any holes alike, because only the bounding box is needed
    points = []
    for pair in re.split(r"[;/]", text):
        x, y = pair.split(",")
        points.append((float(x), float(y)))
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--top", required=True)
parser.add_argument("--may-stand", type=float, required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Read the report database
try:
    root = ElementTree.parse(args.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read {args.report}: {error}")
if root.tag != "report-database":
    fail(f"{args.report} is no report database (root element {root.tag})")
top = root.findtext("top-cell")
if top != args.top:
    fail(f"top cell {top} in {args.report}, expected {args.top}")
print(f"antenna_report: read {args.report}, top cell {top}")

# Check that the deck wrote every category and take the limit from its description
descriptions = {}
for category in root.iter("category"):
    descriptions[category.findtext("name")] = category.findtext("description") or ""
missing = [name for name in CATEGORIES if name not in descriptions]
if missing:
    fail(f"categories missing from the report: {' '.join(missing)}")
limit = LIMIT.search(descriptions["Ant.b_Metal1"])
if not limit:
    fail(f"no limit in the description of Ant.b_Metal1: {descriptions['Ant.b_Metal1']}")
limit = float(limit.group(1))
if args.may_stand < limit:
    fail(f"the ratio that may stand ({args.may_stand:g}) is below the deck's limit ({limit:g})")
print(f"antenna_report: Ant.b limit {limit:g}, a cumulative metal ratio up to {args.may_stand:g} may stand")

# Read every item
items_element = root.find("items")
if items_element is None:
    fail(f"no items section in {args.report}")
counts = {name: 0 for name in CATEGORIES}
items = []
for element in items_element.findall("item"):
    category = (element.findtext("category") or "").strip("'")
    if category not in counts:
        fail(f"item in unknown category '{category}'")
    counts[category] += 1
    shape = None
    values = {}
    for value in element.iter("value"):
        text = (value.text or "").strip()
        found = PROPERTY.match(text)
        if found:
            values[found.group(1)] = float(found.group(2))
            continue
        found = SHAPE.match(text)
        if found and shape is None:
            try:
                shape = read_shape(found.group(2))
            except ValueError:
                fail(f"unparsed shape in a {category} item: {text}")
            continue
        fail(f"unparsed value in a {category} item: {text}")
    if shape is None:
        fail(f"a {category} item has no shape")
    if not element.findtext("cell"):
        fail(f"a {category} item has no cell")
    item = {"category": category, "cell": element.findtext("cell"), "shape": shape, "ratio": None,
            "layers": [LAYER_RATIOS[key] for key in LAYER_RATIOS if values.get(key, 0) > 0]}
    key = RATIO_KEYS.get(category)
    if key:
        if key not in values:
            fail(f"a {category} item has no {key} value")
        item["ratio"] = values[key]

    # Let a metal ratio without a diode stand up to the allowance, and nothing else
    item["stands"] = category.startswith("Ant.b_") and item["ratio"] <= args.may_stand
    items.append(item)
print(f"antenna_report: {len(items)} items")

# Write the summary
lines = [f"Strict antenna report of {args.report}, top cell {top}",
         f"Ant.b limit {limit:g}, a cumulative metal ratio up to {args.may_stand:g} may stand", "",
         f"{'category':<18}{'items':>6}"]
lines += [f"{name:<18}{counts[name]:>6}" for name in CATEGORIES]
lines += ["", f"{'category':<18}{'cell':<12}{'x um':>10}{'y um':>10}{'ratio':>10}  {'layers':<28}verdict"]
for item in items:
    left, bottom, right, top_edge = item["shape"]
    ratio = "-" if item["ratio"] is None else f"{item['ratio']:.1f}"
    verdict = "stands" if item["stands"] else "FAIL"
    lines.append(f"{item['category']:<18}{item['cell']:<12}{(left + right) / 2:>10.3f}{(bottom + top_edge) / 2:>10.3f}"
                 f"{ratio:>10}  {','.join(item['layers']) or '-':<28}{verdict}")
failed = [item for item in items if not item["stands"]]
lines += ["", f"{len(items)} items, {len(items) - len(failed)} stand, {len(failed)} fail"]
with open(args.output, "w") as output:
    output.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"antenna_report: wrote {args.output}")

if failed:
    print(f"antenna_report: FAIL: {len(failed)} items beyond what may stand")
    sys.exit(1)
print("antenna_report: PASS")
