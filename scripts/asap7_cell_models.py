#!/usr/bin/env python3
import argparse
import re
import sys

# The kit models RVT cells only. LVT and SLVT cells have the same functions,
# so each model is written once for every flavour.
FLAVOURS = ("R", "L", "SL")
FLOP_OUTPUT = re.compile(r"\bbuf\s*\((QN?)\s*,\s*(int_fwire_IQN?)\s*\)")
BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+).*?^\s*end\1\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--clock-to-q", default="",
                        help="delay on every flop output, in ns")
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    primitives = {}
    modules = {}
    for path in arguments.models:
        with open(path) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            table = primitives if kind == "primitive" else modules
            table.setdefault(name, match.group(0).strip())

    cells = 0
    with open(arguments.output, "w") as output:
        output.write("`timescale 1ns/10ps\n\n")
        for body in primitives.values():
            output.write(body + "\n\n")
        for name, body in modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                output.write(body + "\n\n")
                continue
            # The kit's flops switch in zero time, so a flop on a deeper branch
            # of the clock tree, such as behind a clock gate, would take the
            # new value of its neighbour in the same edge. A small delay on
            # the flop outputs restores the order of a real edge.
            if arguments.clock_to_q and "altos_dff" in body:
                body = FLOP_OUTPUT.sub(rf"buf #({arguments.clock_to_q}) (\1, \2)", body)
            stem = name[:-1]
            for flavour in FLAVOURS:
                renamed = re.sub(r"\b" + re.escape(name) + r"\b", stem + flavour, body, count=1)
                output.write("`celldefine\n" + renamed + "\n`endcelldefine\n\n")
                cells += 1

    print(f"{arguments.output}: {len(primitives)} primitives, {cells} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
