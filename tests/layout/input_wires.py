"""Writes a copy of a block's layout with a straight wire on the layer of
each input pin, running outward from the die edge, as the worst top wire
that can reach the pin: joined at the pin's own layer."""
import argparse
import re

import klayout.db as db

LAYERS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0)}

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("lef")
parser.add_argument("out")
parser.add_argument("--length", type=float, default=2500.0)
arguments = parser.parse_args()

# input pins of the abstract
text = open(arguments.lef).read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
width, height = float(size.group(1)), float(size.group(2))
pins = []
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
    if "DIRECTION INPUT" not in body or "USE SIGNAL" not in body:
        continue
    layer = re.search(r"LAYER\s+(\S+)\s*;", body).group(1)
    box = [float(value) for value in re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body).groups()]
    pins.append((name, layer, box))
if not pins:
    raise SystemExit(f"no input pins in {arguments.lef}")

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
dbu = layout.dbu
if abs(top.bbox().width() * dbu - width) > 1.0 or abs(top.bbox().height() * dbu - height) > 1.0:
    raise SystemExit(f"{top.name} spans {top.bbox().width() * dbu} by {top.bbox().height() * dbu} um, the abstract {width} by {height}")

length = arguments.length
for name, layer, (x0, y0, x1, y1) in pins:
    if y1 >= height - 0.01:
        wire = (x0, y1, x1, y1 + length)
    elif y0 <= 0.01:
        wire = (x0, y0 - length, x1, y0)
    elif x0 <= 0.01:
        wire = (x0 - length, y0, x0, y1)
    elif x1 >= width - 0.01:
        wire = (x1, y0, x1 + length, y1)
    else:
        raise SystemExit(f"pin {name} is not on the die edge")
    top.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(*wire).to_itype(dbu))

layout.write(arguments.out)
print(f"input wires: {len(pins)} pins, {length:.0f} um each")
