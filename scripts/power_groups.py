#!/usr/bin/env python3
"""Power of a sign-off run by group: macros, clock tree, sequential, combinational.

Reads the per-instance power table of a sign-off run's power check
(power/instances.tsv: instance, cell, internal, switching, leakage and total
power in watts) and prints each group's total in mW, with its internal,
switching and leakage parts.

  slices         hardened slices (pcrf_slice), each as its own run gave it
  macros         the SRAM macros (fakeregfile_128x64)
  clock tree     the tree builder's buffers (clkbuf*, clkload*), the clock
                 gates (ICG*) and the buffers ahead of the macro gates'
                 clock pins (*_gate_delay)
  sequential     flops and latches (DFF*, SDF*, DHL*, DLL*)
  combinational  every other cell: logic, repair and hold buffers, ties

The sign-off run adds a fixed power per macro that the macro's Liberty
leaves out (its power.macro_mw); give it as the second argument and it is
added to the macros' total and to the sum, as the run adds it.

A row that does not parse, or a table with neither a macro nor a slice,
stops the script.
"""
import re
import sys

GROUPS = ("slices", "macros", "clock tree", "sequential", "combinational")


def group_of(instance, cell):
    if cell == "pcrf_slice":
        return "slices"
    if cell == "fakeregfile_128x64":
        return "macros"
    leaf = instance.rsplit("/", 1)[-1]
    if (re.match(r"(clkbuf|clkload)", leaf) or cell.startswith("ICG")
            or leaf.endswith("_gate_delay")):
        return "clock tree"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        return "sequential"
    return "combinational"


def main(path, macro_mw):
    sums = {name: [0.0, 0.0, 0.0, 0.0] for name in GROUPS}
    counts = dict.fromkeys(GROUPS, 0)
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w",
                      "leakage_w", "total_w"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: {len(fields)} fields, 6 expected")
            name = group_of(fields[0], fields[1])
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                sys.exit(f"{path}:{number}: a power that is not a number")
            counts[name] += 1
            for index, value in enumerate(values):
                sums[name][index] += value
    if counts["macros"] + counts["slices"] == 0:
        sys.exit(f"{path}: neither a macro nor a slice in the table")
    added = counts["macros"] * macro_mw * 1e-3
    sums["macros"][3] += added
    total = sum(values[3] for values in sums.values())
    print(f"# {macro_mw} mW per macro added to the macros' total")
    print("group\tcells\ttotal_mw\tinternal_mw\tswitching_mw\tleakage_mw")
    for name in GROUPS:
        internal, switching, leakage, whole = (1e3 * value for value in sums[name])
        print(f"{name}\t{counts[name]}\t{whole:.3f}\t{internal:.3f}\t{switching:.3f}\t{leakage:.3f}")
    print(f"all\t{sum(counts.values())}\t{1e3 * total:.3f}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: power_groups.py RUN/power/instances.tsv MACRO_MW")
    main(sys.argv[1], float(sys.argv[2]))
