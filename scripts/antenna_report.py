#!/usr/bin/env python3
# antenna_report.py : reads the report of the strict antenna deck
#
#   python3 scripts/antenna_report.py REPORT.lyrdb [LIMIT] [STANDING]
#
# The strict deck is the kit's antenna deck with each layer's metal
# counted only while no diffusion (a diode, or a driver's source or
# drain) is joined to the gate on that layer or below. It flags a gate
# whose cumulative metal ratio reaches LIMIT (200) on any layer, once for
# each layer from there up. A gate whose largest ratio stays at or below
# STANDING (220) is listed as standing; a gate above it, or any item of
# another rule (vias, poly, contacts, diode size), is a fault. The
# script exits 1 on a fault, on an item or value that it cannot read and
# on a report that is missing or has no item list.
import re
import sys
import xml.etree.ElementTree as ET

if len(sys.argv) < 2:
    sys.exit("usage: antenna_report.py REPORT.lyrdb [LIMIT] [STANDING]")
path = sys.argv[1]
limit = float(sys.argv[2]) if len(sys.argv) > 2 else 200.0
standing_limit = float(sys.argv[3]) if len(sys.argv) > 3 else 220.0

try:
    root = ET.parse(path).getroot()
except (OSError, ET.ParseError) as error:
    print(f"FAIL antenna report {path} cannot be read: {error}")
    sys.exit(1)
items = root.find("items")
if items is None:
    print(f"FAIL antenna report {path} holds no item list")
    sys.exit(1)

STEP = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
ORDER = list(STEP)

gates = {}     # (cell, polygon) -> [worst ratio, first layer, per-layer ratios]
others = []    # items of other rules
unread = []
for item in items.findall("item"):
    category = (item.findtext("category") or "").strip("'")
    cell = item.findtext("cell") or "?"
    values = [value.text or "" for value in item.iter("value")]
    polygon = next((v[len("polygon: "):] for v in values if v.startswith("polygon: ")), None)
    named = {}
    for value in values:
        match = re.match(r"^\[#(\w+)\] float: (\S+)$", value)
        if match:
            named[match.group(1)] = float(match.group(2))
    step = re.match(r"^Ant\.b_(\w+)$", category)
    if step and step.group(1) in STEP and polygon is not None and STEP[step.group(1)] in named:
        ratio = named[STEP[step.group(1)]]
        entry = gates.setdefault((cell, polygon), [0.0, None, {}])
        entry[2][step.group(1)] = ratio
        if ratio > entry[0]:
            entry[0] = ratio
        if entry[1] is None or ORDER.index(step.group(1)) < ORDER.index(entry[1]):
            entry[1] = step.group(1)
    elif category:
        others.append((category, cell, polygon or "?"))
    else:
        unread.append(ET.tostring(item, encoding="unicode")[:200])

faults = {key: entry for key, entry in gates.items() if entry[0] > standing_limit}
standing = {key: entry for key, entry in gates.items() if entry[0] <= standing_limit}


def centre(polygon):
    points = [tuple(float(c) for c in p.split(",")) for p in polygon.strip("()").split(";") if "," in p]
    if not points:
        return polygon
    x = sum(p[0] for p in points) / len(points)
    y = sum(p[1] for p in points) / len(points)
    return f"({x:.2f}, {y:.2f})"


def line(key, entry):
    cell, polygon = key
    worst_layer = max(entry[2], key=lambda layer: entry[2][layer])
    return f"  {entry[0]:7.1f} from {entry[1]}, largest on {worst_layer}, gate at {centre(polygon)} in {cell}"


print(f"Gates at or over the ratio {limit:g}: {len(gates)}; over {standing_limit:g} (faults): {len(faults)}; "
      f"up to {standing_limit:g} (standing): {len(standing)}; items of other rules: {len(others)}")
for key, entry in sorted(faults.items(), key=lambda kv: -kv[1][0]):
    print("fault" + line(key, entry))
for key, entry in sorted(standing.items(), key=lambda kv: -kv[1][0]):
    print("standing" + line(key, entry))
for category, cell, polygon in others:
    print(f"fault  {category} at {centre(polygon)} in {cell}")
for text in unread:
    print(f"unread item: {text}")

if faults or others or unread:
    print(f"FAIL strict antenna check: {len(faults)} gates over {standing_limit:g}, {len(others)} items of other rules, "
          f"{len(unread)} unread items")
    sys.exit(1)
print(f"PASS strict antenna check: no gate over {standing_limit:g}, {len(standing)} standing")
