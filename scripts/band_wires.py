#!/usr/bin/env python3
"""Vertical wires across horizontal cuts of the top's bands, from a global route.

usage: band_wires.py DEF SLICE_LEF ROUTE_GUIDE [ADJUSTMENT]

Counts the route guide boxes on the vertical layers that cross each cut in
the west band, the slice column and the east band, against the tracks of
those layers in each band, full and derated by the router's adjustment
(0.25 unless given). Exits 1 when a file lacks what it needs.
"""
import re
import sys

PITCH_UM = {"M3": 0.036, "M5": 0.048, "M7": 0.064}


def fail(message):
    print(f"FAIL band wires: {message}")
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    slices = re.findall(r"- (u_slice\d) pcrf_slice \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\w+)", text)
    rows = [(int(x), int(x) + int(count) * int(step))
            for x, count, step in re.findall(r"ROW \S+ \S+ (\d+) \d+ \w+ DO (\d+) BY 1 STEP (\d+) 0", text)]
    if not units or not die or len(slices) != 8 or not rows:
        fail(f"{path} has no units, die, rows or eight slices")
    dbu = int(units.group(1))
    die = tuple(int(v) for v in die.groups())
    core = (min(west for west, _ in rows), max(east for _, east in rows))
    return dbu, die, core, slices


def slice_size(path):
    match = re.search(r"MACRO pcrf_slice.*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S)
    if not match:
        fail(f"{path} has no size for pcrf_slice")
    return float(match.group(1)), float(match.group(2))


def read_guides(path):
    boxes = []
    net = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
        elif len(fields) == 5 and fields[4] in PITCH_UM:
            x1, y1, x2, y2 = (int(v) for v in fields[:4])
            boxes.append((net, fields[4], x1, y1, x2, y2))
        elif len(fields) == 5 or fields[0] in "()":
            continue
        else:
            fail(f"unparsed line in {path}: {line.strip()}")
    if not boxes:
        fail(f"{path} holds no guides on {', '.join(PITCH_UM)}")
    return boxes


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: band_wires.py DEF SLICE_LEF ROUTE_GUIDE [ADJUSTMENT]")
    dbu, die, (core_west, core_east), slices = read_def(sys.argv[1])
    width, _ = slice_size(sys.argv[2])
    adjustment = float(sys.argv[4]) if len(sys.argv) == 5 else 0.25
    boxes = read_guides(sys.argv[3])

    column_west = min(int(x) for _, x, _, _ in slices)
    column_east = column_west + round(width * dbu)
    bands = {"west": (core_west, column_west), "slices": (column_west, column_east),
             "east": (column_east, core_east)}
    height = die[3]

    tracks_per_um = sum(1 / pitch for pitch in PITCH_UM.values())
    print(f"die {die[2] / dbu:.3f} x {height / dbu:.3f} um, adjustment {adjustment}")
    for name, (west, east) in bands.items():
        band_width = (east - west) / dbu
        print(f"{name} band {band_width:.3f} um, {band_width * tracks_per_um:.0f} tracks, "
              f"{band_width * tracks_per_um * (1 - adjustment):.0f} derated")

    # cuts on gcell boundaries, where a guide that crosses is one merged box
    gcell = min(y2 - y1 for _, _, _, y1, _, y2 in boxes)
    print("cut_um  " + "  ".join(f"{name:>14}" for name in bands))
    for sixteenth in range(1, 16):
        cut = round(height * sixteenth / 16 / gcell) * gcell
        counts = []
        for name, (west, east) in bands.items():
            crossing = sum(1 for _, _, x1, y1, x2, y2 in boxes
                           if y1 < cut < y2 and west <= (x1 + x2) // 2 < east)
            counts.append(crossing)
        print(f"{cut / dbu:6.1f}  " + "  ".join(f"{count:14d}" for count in counts))


if __name__ == "__main__":
    main()
