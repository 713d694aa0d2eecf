# Draws the static drop of one supply net from sign-off's ir voltage file as a PNG, one pixel per um,
# the worst node of each square: black where no node lies (macros), blue at no drop, through green and
# yellow to red at 3% of the supply and magenta beyond it.
# python3 scripts/ir_map.py NET.voltage.csv NET VOLTS PNG
import csv
import sys

import numpy as np

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from layout_picture import write_png

LIMIT = 0.03


def colour(fraction):
    stops = [(0.0, (30, 30, 120)), (0.5, (40, 160, 80)), (0.8, (240, 220, 40)), (1.0, (220, 40, 30)), (1.2, (230, 0, 230))]
    fraction = min(max(fraction, 0.0), 1.2)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    path, net, volts, png = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    points = []
    with open(path) as source:
        for row in csv.DictReader(source):
            voltage = float(row["Voltage"])
            drop = voltage if net in ("VSS", "GND") else volts - voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    if not points:
        raise SystemExit("ir_map: no nodes in " + path)
    width = int(max(p[0] for p in points)) + 2
    height = int(max(p[1] for p in points)) + 2
    worst = np.full((height, width), -1.0)
    for x, y, drop, _ in points:
        column, row = int(x), height - 1 - int(y)
        worst[row, column] = max(worst[row, column], drop)
    image = np.zeros((height, width, 3), dtype=np.uint8)
    for row in range(height):
        for column in range(width):
            if worst[row, column] >= 0:
                image[row, column] = colour(worst[row, column] / (LIMIT * volts))
    write_png(png, image)
    top = max(points, key=lambda p: p[2])
    over = sum(1 for p in points if p[2] > LIMIT * volts)
    print(f"ir_map: {net} {len(points)} nodes, worst {top[2] * 1000:.1f} mV ({100 * top[2] / volts:.2f}%) "
          f"at {top[3]} ({top[0]:.1f}, {top[1]:.1f}), {over} nodes over {100 * LIMIT:.0f}%")


if __name__ == "__main__":
    main()
