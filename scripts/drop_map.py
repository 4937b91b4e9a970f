#!/usr/bin/env python3
"""Picture of the static drop on one rail from the sign-off run's pin voltages."""
import argparse
import csv
import sys

from png_image import write_png

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="ir/NET.voltage.csv of a sign-off run")
parser.add_argument("output")
parser.add_argument("--supply", type=float, required=True, help="rail voltage in V, 0 for ground")
parser.add_argument("--limit-mv", type=float, default=17.5)
parser.add_argument("--region", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), help="window in um")
parser.add_argument("--bin", type=float, default=0.5, help="pixel size in um")
arguments = parser.parse_args()

# WORST DROP PER BIN
worst = {}
with open(arguments.voltages) as source:
    for row in csv.DictReader(source):
        x = float(row["X location"])
        y = float(row["Y location"])
        if arguments.region:
            x0, y0, x1, y1 = arguments.region
            if not (x0 <= x < x1 and y0 <= y < y1):
                continue
        drop = abs(arguments.supply - float(row["Voltage"])) * 1000.0
        key = (int(x / arguments.bin), int(y / arguments.bin))
        worst[key] = max(worst.get(key, 0.0), drop)
if not worst:
    sys.exit("no pin voltages in the window")

# IMAGE
# Blue at no drop to red at the limit, white above it, grey where no pin lies.
if arguments.region:
    left, bottom, right, top = (int(value / arguments.bin) for value in arguments.region)
else:
    left = min(key[0] for key in worst)
    bottom = min(key[1] for key in worst)
    right = max(key[0] for key in worst) + 1
    top = max(key[1] for key in worst) + 1
scale = 4


def colour(drop):
    if drop > arguments.limit_mv:
        return (255, 255, 255)
    fraction = drop / arguments.limit_mv
    return (int(255 * fraction), int(80 * (1 - abs(2 * fraction - 1))), int(255 * (1 - fraction)))


image = []
for row in range(top - 1, bottom - 1, -1):
    line = []
    for column in range(left, right):
        drop = worst.get((column, row))
        line.extend([colour(drop) if drop is not None else (90, 90, 90)] * scale)
    image.extend([line] * scale)
write_png(arguments.output, image)
print(f"worst drop {max(worst.values()):.1f} mV in {len(worst)} bins of {arguments.bin} um")
