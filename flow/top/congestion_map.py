#!/usr/bin/env python3
import re
import struct
import sys
import zlib

SCALE = 4  # pixels per micron


def die_and_slices(def_path, lef_path):
    lef = open(lef_path).read()
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef).groups())
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    slices = []
    for x, y in re.findall(r"- u_slice\d pcrf_slice .*?\( (\d+) (\d+) \)", text):
        x, y = float(x) / units, float(y) / units
        slices.append((x, y, x + width, y + height))
    return die, slices


def overflow(report_path):
    cells = []
    for block in open(report_path).read().split("violation type: ")[1:]:
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        level = re.search(r"congestion:(\d+)", block)
        if box and level:
            cells.append((tuple(float(v) for v in box.groups()), int(level.group(1))))
    return cells


def colour(level, worst):
    share = min(1.0, level / max(1, worst))
    return (255, int(230 * (1 - share)), 0)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3])
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: congestion_map.py DEF SLICE_LEF REPORT PNG")
    def_path, lef_path, report_path, png_path = sys.argv[1:5]
    die, slices = die_and_slices(def_path, lef_path)
    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    pixels = bytearray(width * height * 3)

    def fill(box, rgb):
        x0, y0, x1, y1 = (int(v * SCALE) for v in box)
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x0), min(width, x1 + 1)):
                pixels[3 * (row + x):3 * (row + x) + 3] = bytes(rgb)

    for box in slices:
        fill(box, (70, 90, 110))
    cells = overflow(report_path)
    worst = max((level for _, level in cells), default=1)
    for box, level in sorted(cells, key=lambda cell: cell[1]):
        fill(box, colour(level, worst))
    write_png(png_path, pixels, width, height)
    print(f"{len(cells)} overflowing gcells, worst {worst} tracks over")


if __name__ == "__main__":
    main()
