import csv
import os
import struct
import zlib

import numpy as np

# 3x5 digits, one octal digit per row
FONT = {
    "0": "75557", "1": "26227", "2": "71747", "3": "71717", "4": "55711",
    "5": "74717", "6": "74757", "7": "71111", "8": "75757", "9": "75717",
    "%": "51245", ">": "42124",
}
STOPS = [
    (0.0, (49, 54, 149)),
    (0.25, (116, 173, 209)),
    (0.5, (255, 255, 191)),
    (0.75, (253, 174, 97)),
    (1.0, (215, 48, 39)),
]
OVERFLOW = (100, 0, 100)
MAP_WIDTH = 1500
LEGEND_WIDTH = 160


def colour(ratio):
    rgb = np.stack([np.interp(ratio, [stop for stop, _ in STOPS], [value[channel] for _, value in STOPS])
                    for channel in range(3)], axis=-1)
    rgb[ratio > 1.0] = OVERFLOW
    return rgb.astype(np.uint8)


def text(image, x, y, string, size=3):
    for char in string:
        for row, bits in enumerate(FONT[char]):
            for column in range(3):
                if int(bits) >> (2 - column) & 1:
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = 0
        x += 4 * size


def frame(image, x0, y0, x1, y1, width=2):
    image[y0:y0 + width, x0:x1] = 0
    image[y1 - width:y1, x0:x1] = 0
    image[y0:y1, x0:x0 + width] = 0
    image[y0:y1, x1 - width:x1] = 0


def write_png(path, image):
    height, width, _ = image.shape
    raw = np.concatenate([np.zeros((height, 1), np.uint8), image.reshape(height, width * 3)], axis=1)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"tEXt", b"Software\0flow/congestion_map.py"))
        file.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)))
        file.write(chunk(b"IEND", b""))


# TILES
with open(os.environ["CONGESTION_CSV"]) as file:
    header = next(csv.reader(file), [])
    tiles = np.loadtxt(file, delimiter=",", ndmin=2)
if header[:4] != ["x0", "y0", "x1", "y1"] or len(header) < 6 or len(tiles) == 0:
    raise SystemExit(f"{os.environ['CONGESTION_CSV']} holds no congestion map")
usage = tiles[:, 4::2]
capacity = tiles[:, 5::2]
if not capacity.any():
    raise SystemExit(f"{os.environ['CONGESTION_CSV']} has no routing capacity")

# worst layer of each tile, wires without capacity as overflow
ratio = np.where(capacity > 0, usage / np.maximum(capacity, 1), np.where(usage > 0, np.inf, 0.0))
worst = ratio.max(axis=1)

# RASTER
xs = np.unique(tiles[:, 0])
ys = np.unique(tiles[:, 1])
grid = np.zeros((len(ys), len(xs)))
grid[np.searchsorted(ys, tiles[:, 1]), np.searchsorted(xs, tiles[:, 0])] = worst
x_min, y_min = xs[0], ys[0]
x_max, y_max = tiles[:, 2].max(), tiles[:, 3].max()
scale = MAP_WIDTH / (x_max - x_min)
map_height = round((y_max - y_min) * scale)
columns = np.searchsorted(xs, x_min + (np.arange(MAP_WIDTH) + 0.5) / scale, side="right") - 1
rows = np.searchsorted(ys, y_max - (np.arange(map_height) + 0.5) / scale, side="right") - 1

margin = 20
image = np.full((map_height + 2 * margin, MAP_WIDTH + 2 * margin + LEGEND_WIDTH, 3), 255, np.uint8)
image[margin:margin + map_height, margin:margin + MAP_WIDTH] = colour(grid[rows[:, None], columns[None, :]])
frame(image, margin, margin, margin + MAP_WIDTH, margin + map_height)

# MACROS
if os.environ.get("CONGESTION_MACROS"):
    with open(os.environ["CONGESTION_MACROS"]) as file:
        for macro in csv.DictReader(file):
            x0, x1 = (margin + round((float(macro[key]) - x_min) * scale) for key in ("x0", "x1"))
            y0, y1 = (margin + map_height - round((float(macro[key]) - y_min) * scale) for key in ("y1", "y0"))
            frame(image, x0, y0, x1, y1)

# LEGEND
bar_x = margin + MAP_WIDTH + 30
bar_top = margin + 20
bar_height = min(400, map_height - 100)
steps = 1.0 - np.arange(bar_height) / (bar_height - 1)
image[bar_top:bar_top + bar_height, bar_x:bar_x + 30] = colour(steps)[:, None, :]
frame(image, bar_x, bar_top, bar_x + 30, bar_top + bar_height, 1)
for percent in (0, 25, 50, 75, 100):
    y = bar_top + round((1 - percent / 100) * (bar_height - 1))
    image[y, bar_x + 30:bar_x + 38] = 0
    text(image, bar_x + 44, y - 7, f"{percent}%")
swatch_top = bar_top + bar_height + 30
image[swatch_top:swatch_top + 30, bar_x:bar_x + 30] = OVERFLOW
text(image, bar_x + 44, swatch_top + 8, ">100%")

write_png(os.environ["CONGESTION_PNG"], image)
