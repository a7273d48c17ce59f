#!/usr/bin/env python3
import re
import subprocess
import sys

report, die_width, die_height, target = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
scale = 4

# overflow of each routing tile, summed over the directions that the report lists
overflow = {}
pattern = re.compile(r"overflow:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
with open(report) as file:
    for entry in file.read().split("violation type:")[1:]:
        match = pattern.search(entry)
        if match is None:
            sys.exit(f"{report}: entry without overflow or box: {entry[:80]!r}")
        box = tuple(float(value) for value in match.groups()[1:])
        overflow[box] = overflow.get(box, 0) + int(match.group(1))

columns = int(die_width * scale) + 1
lines = int(die_height * scale) + 1
pixels = bytearray(b"\x18" * (columns * lines * 3))

# one track over in yellow, five or more in red
for (x0, y0, x1, y1), value in overflow.items():
    level = min(1.0, (value - 1) / 4.0)
    colour = bytes((255, int(230 * (1 - level)), 0))
    for line in range(int(y0 * scale), int(y1 * scale) + 1):
        row = lines - 1 - min(line, lines - 1)
        for column in range(int(x0 * scale), min(int(x1 * scale) + 1, columns)):
            offset = 3 * (row * columns + column)
            pixels[offset:offset + 3] = colour

image = f"P6 {columns} {lines} 255\n".encode() + bytes(pixels)
subprocess.run(["convert", "ppm:-", target], input=image, check=True)
print(f"{len(overflow)} tiles over capacity, {sum(overflow.values())} tracks over in all")
