# Draws a placed or routed DEF as a PNG, each standard cell coloured by its top-level unit.
# python3 scripts/layout_picture.py DEF PNG
import os
import re
import struct
import sys
import zlib

import numpy as np

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram_256x64.lef"]
WIDTH = 1200

# UNIT COLOURS
UNITS = [
    ("u_lane", (214, 96, 77)),
    ("u_cmp", (244, 165, 130)),
    ("u_grid", (67, 147, 195)),
    ("u_weight", (60, 200, 190)),
    ("u_seq", (90, 174, 97)),
    ("u_tap", (166, 219, 160)),
    ("u_ingress", (153, 112, 171)),
    ("u_writer", (194, 165, 207)),
    ("u_result", (191, 129, 45)),
    ("u_config", (223, 194, 125)),
    ("u_capture", (128, 128, 128)),
]
OTHER = (200, 200, 200)
MACRO = (40, 40, 40)


def macro_sizes():
    sizes = {}
    for name in LEFS:
        macro = None
        with open(os.path.join(PLATFORM, name)) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    cells = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name, master, int(x) / units, int(y) / units, orient))
    return die, cells


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    sizes = macro_sizes()
    die, cells = read_def(sys.argv[1])
    if die is None or not cells:
        sys.exit("layout_picture: no die area or no placed component in " + sys.argv[1])
    scale = WIDTH / die[0]
    height = int(round(die[1] * scale))
    image = np.full((height, WIDTH, 3), 255, dtype=np.uint8)
    missing = set()

    # Macros first, then cells on top of nothing: they never overlap.
    for macro_pass in (True, False):
        for name, master, x, y, orient in cells:
            if master not in sizes:
                missing.add(master)
                continue
            is_macro = master.startswith("fakeram")
            if is_macro != macro_pass:
                continue
            width, tall = sizes[master]
            if orient in ("R90", "R270", "MXR90", "MYR90"):
                width, tall = tall, width
            colour = MACRO if is_macro else next((rgb for prefix, rgb in UNITS if name.startswith(prefix)), OTHER)
            left = int(x * scale)
            right = max(left + 1, int((x + width) * scale))
            top = height - max(1, int((y + tall) * scale))
            bottom = height - int(y * scale)
            image[max(top, 0):max(bottom, 0), max(left, 0):right] = colour

    if missing:
        sys.exit("layout_picture: no LEF size for " + ", ".join(sorted(missing)))
    write_png(sys.argv[2], image)


if __name__ == "__main__":
    main()
