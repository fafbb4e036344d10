#!/usr/bin/env python3
"""Draws the cells of a routed DEF around the cells that an ECO added, the added ones in red."""
import re
import subprocess
import sys

if len(sys.argv) != 4:
    sys.exit("usage: scripts/eco_picture.py DEF ADDED_LIST IMAGE")
def_path, added_path, image_path = sys.argv[1:]

# CELL SIZES
sizes = {}
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
lef_files = sys.stdin.read().split() if not sys.stdin.isatty() else []
for lef in lef_files:
    for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
        sizes[name] = (float(width), float(height))

# CELLS
added = {line.split()[0] for line in open(added_path) if line.strip()}
if not added:
    sys.exit("eco_picture: the list of added cells is empty")
cells = []
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for statement in section.split(";"):
    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        sys.exit(f"eco_picture: no size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    cells.append((name, master, int(x) / units, int(y) / units, width, height))
missing = added - {cell[0] for cell in cells}
if missing:
    sys.exit(f"eco_picture: {len(missing)} added cells are not in the DEF, first {sorted(missing)[0]}")

# AREA
# The box of the added cells with a margin, drawn at 2 pixels a micron.
chosen = [cell for cell in cells if cell[0] in added]
margin = 20.0
x_min = min(cell[2] for cell in chosen) - margin
y_min = min(cell[3] for cell in chosen) - margin
x_max = max(cell[2] + cell[4] for cell in chosen) + margin
y_max = max(cell[3] + cell[5] for cell in chosen) + margin
scale = 2.0
width = int((x_max - x_min) * scale)
height = int((y_max - y_min) * scale)
shapes = []
for name, master, x, y, cell_width, cell_height in cells:
    if x + cell_width < x_min or x > x_max or y + cell_height < y_min or y > y_max:
        continue
    if name in added:
        colour = "#e02020"
    elif master.startswith("sg13g2_fill"):
        continue
    elif master.startswith("sg13g2_"):
        colour = "#8090a0"
    else:
        colour = "#404860"
    left = (x - x_min) * scale
    top = (y_max - y - cell_height) * scale
    shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{cell_width * scale:.1f}" '
                  f'height="{cell_height * scale:.1f}" fill="{colour}" stroke="none"/>')
svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}">'
       f'<rect width="{width}" height="{height}" fill="#101018"/>' + "".join(shapes) + "</svg>")
subprocess.run(["convert", "svg:-", image_path], input=svg.encode(), check=True)
print(f"eco_picture: {len(chosen)} added cells in ({x_min:.0f}, {y_min:.0f}) to ({x_max:.0f}, {y_max:.0f}) um, "
      f"{width} x {height} pixels")
