#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal

parser = argparse.ArgumentParser()
parser.add_argument("abstract", help="LEF from write_abstract_lef")
parser.add_argument("output")
args = parser.parse_args()

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TAPS = 6
UNITS = 1000

errors = []


def units(text):
    return int(Decimal(text) * UNITS)


def microns(value):
    text = str(Decimal(value) / UNITS)
    return text.rstrip("0").rstrip(".") if "." in text else text


try:
    with open(args.abstract) as source:
        text = source.read()
except OSError as error:
    sys.exit(f"abstract_lef: cannot read {args.abstract}: {error}")
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
obs_start = re.search(r"^  OBS\s*$", text, re.M)
macro = re.search(r"^MACRO\s+(\S+)\s*$", text, re.M)
if not size or not obs_start or not macro:
    sys.exit("abstract_lef: no MACRO, SIZE or OBS in the abstract")
width, height = units(size.group(1)), units(size.group(2))

# pins and their shapes
pins = {}
for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
    name, body = match.group(1), match.group(2)
    use = re.search(r"USE (\w+) ;", body)
    ports = []
    for port in re.findall(r"PORT\n(.*?)END\n", body, re.S):
        shapes = []
        layer = None
        for line in port.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(units(word) for word in words[1:5])))
            elif words:
                errors.append(f"pin {name}: unread line '{line.strip()}'")
        ports.append(shapes)
    pins[name] = (use.group(1) if use else None, ports)

if not pins:
    sys.exit("abstract_lef: no pins in the abstract")


def edges(rect):
    x0, y0, x1, y1 = rect
    found = []
    if x0 == 0:
        found.append("west")
    if x1 == width:
        found.append("east")
    if y0 == 0:
        found.append("south")
    if y1 == height:
        found.append("north")
    return found


# supply taps
for name, use in SUPPLIES.items():
    if name not in pins:
        errors.append(f"no {name} pin")
        continue
    pin_use, ports = pins[name]
    if pin_use != use:
        errors.append(f"{name} is USE {pin_use}, not {use}")
    shapes = [shape for port in ports for shape in port]
    sides = [side for layer, rect in shapes for side in edges(rect)]
    if len(ports) != TAPS or any(len(port) != 1 for port in ports):
        errors.append(f"{name} has {len(ports)} ports, not {TAPS} of one shape each")
    if any(layer != "TopMetal1" for layer, rect in shapes):
        errors.append(f"{name} has shapes off TopMetal1")
    if sides.count("north") != TAPS // 2 or sides.count("south") != TAPS // 2:
        errors.append(f"{name} taps are not three on the north and three on the south edge")

# signal pins
summary = {}
for name, (use, ports) in pins.items():
    if name in SUPPLIES:
        continue
    shapes = [shape for port in ports for shape in port]
    if use != "SIGNAL" or len(shapes) != 1:
        errors.append(f"pin {name}: USE {use} with {len(shapes)} shapes")
        continue
    layer, rect = shapes[0]
    sides = edges(rect)
    if layer not in SIGNAL_LAYERS or len(sides) != 1:
        errors.append(f"pin {name}: {layer} on edges {sides}")
        continue
    summary[(sides[0], layer)] = summary.get((sides[0], layer), 0) + 1

# obstructions
obs_layers = re.findall(r"^\s*LAYER (\S+) ;", text[obs_start.end():], re.M)
for layer in obs_layers:
    if layer not in OBSTRUCTED:
        errors.append(f"obstruction on {layer}")
for layer in OBSTRUCTED:
    if layer not in obs_layers:
        errors.append(f"no obstruction on {layer}")

if errors:
    for error in errors:
        print(f"abstract_lef: {error}")
    sys.exit(1)


# Each pin shape is cut out of the obstruction on its layer, so that the pin stays reachable from
# outside the block. A pin on the west or east edge splits a piece into full-height parts beside
# it, one on the south or north edge into full-width parts, which keeps the inner piece whole.
def subtract(pieces, pin):
    px0, py0, px1, py1 = pin
    upright = bool({"west", "east"} & set(edges(pin)))
    result = []
    for piece in pieces:
        x0, y0, x1, y1 = piece
        if px0 >= x1 or px1 <= x0 or py0 >= y1 or py1 <= y0:
            result.append(piece)
            continue
        if upright:
            parts = [(x0, y0, px0, y1), (px1, y0, x1, y1),
                     (max(x0, px0), y0, min(x1, px1), py0), (max(x0, px0), py1, min(x1, px1), y1)]
        else:
            parts = [(x0, y0, x1, py0), (x0, py1, x1, y1),
                     (x0, max(y0, py0), px0, min(y1, py1)), (px1, max(y0, py0), x1, min(y1, py1))]
        result.extend(part for part in parts if part[0] < part[2] and part[1] < part[3])
    return result


obstruction = ["  OBS"]
piece_count = {}
for layer in OBSTRUCTED:
    pieces = [(0, 0, width, height)]
    for name in sorted(pins):
        for port in pins[name][1]:
            for shape_layer, rect in port:
                if shape_layer == layer:
                    pieces = subtract(pieces, rect)
    piece_count[layer] = len(pieces)
    obstruction.append(f"    LAYER {layer} ;")
    for piece in sorted(pieces, key=lambda rect: (rect[1], rect[0], rect[3], rect[2])):
        obstruction.append("     RECT  " + " ".join(microns(value) for value in piece) + " ;")
obstruction.append("  END")

with open(args.output, "w") as output:
    output.write("# written by make views\n")
    output.write(text[:obs_start.start()])
    output.write("\n".join(obstruction) + f"\nEND {macro.group(1)}\nEND LIBRARY\n")

print(f"abstract_lef: {len(pins)} pins, VDD and VSS with {TAPS} TopMetal1 taps each")
for (side, layer), count in sorted(summary.items()):
    print(f"abstract_lef: {count} signal pins on the {side} edge, {layer}")
for layer in OBSTRUCTED:
    print(f"abstract_lef: obstruction on {layer} in {piece_count[layer]} rectangles")
