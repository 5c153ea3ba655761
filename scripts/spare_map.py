#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Draws a level's spare clusters over its macros, those with a cell taken in red.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--spares", required=True, help="spare list: instance master x y orientation")
parser.add_argument("--lef", action="append", default=[], help="LEF files that give the macros' sizes")
parser.add_argument("--taken", action="append", default=[], help="a file whose spare_cNN_ROLE names are drawn as taken")
parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL spare_map: {message}", file=sys.stderr)
    sys.exit(1)


# MACRO SIZES
sizes = {}
for path in arguments.lef:
    name = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            name = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and name:
            sizes[name] = (float(found.group(1)), float(found.group(2)))
            name = None

# DIE AND MACROS
text = open(arguments.def_file).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
if not units or not die:
    fail(f"{arguments.def_file} gives no units or die area")
scale = 1.0 / int(units.group(1))
width = int(die.group(3)) * scale
height = int(die.group(4)) * scale
macros = []
for found in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", text, re.MULTILINE):
    master = found.group(2)
    if master in sizes:
        x, y = int(found.group(3)) * scale, int(found.group(4)) * scale
        macros.append((master, x, y, *sizes[master]))
if not macros:
    fail("no macro of the given LEFs is placed")

# SPARES
clusters = {}
for line in open(arguments.spares).read().splitlines()[1:]:
    fields = line.split()
    found = re.match(r"spare_c(\d+)_\w+$", fields[0]) if fields else None
    if not found or len(fields) != 5:
        fail(f"unreadable spare line: {line}")
    clusters.setdefault(found.group(1), []).append((fields[0], float(fields[2]), float(fields[3])))
if not clusters:
    fail(f"{arguments.spares} lists no spare")
taken = set()
for taken_file in arguments.taken:
    # Tie nets (spare_cNN_high, spare_cNN_low) are no cells.
    names = set(re.findall(r"\bspare_c\d+_\w+", open(taken_file).read()))
    names = {name for name in names if not re.search(r"_(high|low)$", name)}
    if not names:
        fail(f"{taken_file} names no spare")
    taken |= names

# DRAWING
# DEF y grows upward and the image's downward, so y is turned over.
pixels = arguments.scale
image_width = round(width * pixels)
image_height = round(height * pixels)


def point(x, y):
    return f"{x * pixels:.1f},{(height - y) * pixels:.1f}"


commands = ["fill #d8e4f0", "stroke #5a6b7c", "stroke-width 1"]
for master, x, y, macro_width, macro_height in macros:
    colour = "#b9cde0" if master == "cpr_lane" else "#c8c8c8"
    commands.append(f"fill {colour}")
    commands.append(f"rectangle {point(x, y + macro_height)} {point(x + macro_width, y)}")
commands.append("stroke none")
for cluster, cells in sorted(clusters.items()):
    xs = [x for _, x, _ in cells]
    ys = [y for _, _, y in cells]
    centre_x = (min(xs) + max(xs)) / 2
    centre_y = (min(ys) + max(ys)) / 2
    used = sum(name in taken for name, _, _ in cells)
    commands.append("fill #d02020" if used else "fill #2e8b57")
    commands.append(f"circle {point(centre_x, centre_y)} {point(centre_x + 1.5, centre_y)}")
missing = taken - {name for cells in clusters.values() for name, _, _ in cells}
if missing:
    fail(f"taken spares not in the list: {sorted(missing)[:4]}")

drawing = "\n".join(commands)
subprocess.run(["convert", "-size", f"{image_width}x{image_height}", "xc:white", "-draw", drawing,
                "-colors", "16", f"png8:{arguments.out}"], check=True)
print(f"spare map: {len(clusters)} clusters, {len(taken)} taken, {image_width} x {image_height} pixels")
