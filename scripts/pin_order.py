#!/usr/bin/env python3
import argparse
import re
import sys

UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)", re.M)
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", re.M)
PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*?);\s*$", re.M | re.S)
LAYER = re.compile(r"\+ LAYER (\w+)")
PLACED = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()
    units = UNITS.search(text)
    die = DIE.search(text)
    if not units or not die or "\nPINS " not in text:
        sys.exit(f"{arguments.def_file}: no units, die area or pins")
    units = int(units.group(1))
    left, bottom, right, top = (int(value) for value in die.groups())
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]

    # signal pins only; supplies are taken from the grid
    rows = []
    for name, body in PIN.findall(section):
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        layer = LAYER.search(body)
        place = PLACED.search(body)
        if not layer or not place:
            sys.exit(f"pin {name}: no layer or place in the DEF")
        x, y = int(place.group(1)), int(place.group(2))
        edges = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        edge = min(edges, key=edges.get)
        along = top - y if edge in ("west", "east") else x - left
        rows.append((edge, along, name, layer.group(1), x, y))

    # each edge from its north or west end
    order = {"west": 0, "east": 1, "north": 2, "south": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    with open(arguments.output, "w") as handle:
        handle.write("pin,edge,position,layer,x_um,y_um\n")
        position = {}
        for edge, _, name, layer, x, y in rows:
            position[edge] = position.get(edge, 0) + 1
            handle.write(f"{name},{edge},{position[edge]},{layer},{x / units:.3f},{y / units:.3f}\n")
    print(f"{len(rows)} signal pins: " + ", ".join(f"{count} {edge}" for edge, count in position.items()))


if __name__ == "__main__":
    main()
