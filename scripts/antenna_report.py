"""markers of the strict antenna deck, against the rule and the ratio that may stand

Each Ant.b marker is a gate whose cumulative metal ratio at a layer reaches the rule. A gate is
listed once, at its highest ratio. Ratios up to --allow stand and are counted; any gate above it,
and any marker of another rule, fails the check. A report without its closing tag, a marker
without the values of its layer, or an unknown category also fails.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
RATIO_NAMES = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--allow", type=float, required=True)
parser.add_argument("--rule", type=float, required=True)
args = parser.parse_args()


def fail(message):
    print(f"antenna-strict: FAIL: {message}")
    sys.exit(1)


try:
    root = ET.parse(args.report).getroot()
except (OSError, ET.ParseError) as error:
    fail(f"report {args.report} unreadable: {error}")
if root.find("items") is None or root.find("categories") is None:
    fail("report has no categories or items")

gates = {}
others = []
for item in root.find("items"):
    category = item.findtext("category", "").strip("'")
    cell = item.findtext("cell", "")
    values = [v.text or "" for v in item.find("values")]
    polygon = next((v for v in values if v.startswith("polygon:")), None)
    numbers = {}
    for value in values:
        match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
        if match:
            numbers[match.group(1)] = float(match.group(2))
    layer = re.match(r"Ant\.b_(\w+)$", category)
    if not layer:
        if not re.match(r"Ant\.[a-i](_\w+)?$", category):
            fail(f"unknown category {category}")
        others.append((category, cell, polygon))
        continue
    if layer.group(1) not in METALS:
        fail(f"unknown layer in {category}")
    upto = METALS.index(layer.group(1)) + 1
    missing = [name for name in RATIO_NAMES[:upto] if name not in numbers]
    if missing or polygon is None:
        fail(f"{category} marker in {cell} without {', '.join(missing) or 'its polygon'}")
    ratio = sum(numbers[name] for name in RATIO_NAMES[:upto])
    key = (cell, polygon)
    if key not in gates or ratio > gates[key][0]:
        gates[key] = (ratio, layer.group(1))

over = sorted(((r, l, c, p) for (c, p), (r, l) in gates.items() if r > args.allow), reverse=True)
standing = sorted(((r, l, c, p) for (c, p), (r, l) in gates.items() if r <= args.allow), reverse=True)
for ratio, layer, cell, polygon in over:
    print(f"antenna-strict: over {args.allow:g}: {ratio:.1f} on {layer}, gate {polygon} in {cell}")
for ratio, layer, cell, polygon in standing:
    print(f"antenna-strict: stands: {ratio:.1f} on {layer}, gate {polygon} in {cell}")
for category, cell, polygon in others:
    print(f"antenna-strict: {category}: {polygon} in {cell}")
print(f"antenna-strict: {len(gates)} gates at or above the rule's {args.rule:g}, {len(over)} above "
      f"{args.allow:g}, {len(others)} markers of other rules")
if over or others:
    fail(f"{len(over)} gates above {args.allow:g}, {len(others)} markers of other rules")
print("antenna-strict: PASS")
