# Draws the global route's usage over capacity per gcell as a PNG, worse direction of each gcell.
# python3 scripts/congestion_map.py CSV PNG
import csv
import sys

import numpy as np

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from layout_picture import write_png

SCALE = 2


def colour(ratio):
    # Blue below half, through green and yellow, to red at full and magenta over it.
    stops = [(0.0, (30, 30, 120)), (0.5, (40, 160, 80)), (0.8, (240, 220, 40)), (1.0, (220, 40, 30)), (1.2, (230, 0, 230))]
    ratio = min(max(ratio, 0.0), 1.2)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if ratio <= high:
            t = (ratio - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    rows = list(csv.DictReader(open(sys.argv[1])))
    if not rows:
        raise SystemExit("congestion_map: no gcells in " + sys.argv[1])
    columns = max(int(r["column"]) for r in rows) + 1
    height = max(int(r["row"]) for r in rows) + 1
    image = np.zeros((height * SCALE, columns * SCALE, 3), dtype=np.uint8)
    worst = 0.0
    over = 0
    for r in rows:
        ratios = []
        for direction in ("horizontal", "vertical"):
            capacity = float(r[direction + "_capacity"])
            usage = float(r[direction + "_usage"])
            if capacity > 0:
                ratios.append(usage / capacity)
            elif usage > 0:
                ratios.append(2.0)
            if usage > capacity:
                over += 1
        ratio = max(ratios) if ratios else 0.0
        worst = max(worst, ratio)
        x = int(r["column"]) * SCALE
        y = (height - 1 - int(r["row"])) * SCALE
        image[y:y + SCALE, x:x + SCALE] = colour(ratio)
    write_png(sys.argv[2], image)
    print(f"congestion_map: {columns} x {height} gcells, worst usage {worst:.2f} of capacity, {over} gcell directions over")


if __name__ == "__main__":
    main()
