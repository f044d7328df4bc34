"""Power of a database by unit and group, from sign-off's power by instance.

Usage: python3 scripts/power_by_unit.py build/signoff/NAME/power/instances.tsv [--markdown]

The unit is an instance's first level of hierarchy, and top holds the cells at the top level: the clock
trees, whose names carry the clock net's, the port buffers and the repair cells. The groups follow the cell: SRAM views, clock gates (sdlclkp), clock buffers (clkbuf and
clkinv), flip-flops and latches, buffers and inverters (delay cells included), and other logic. The
specification's 4 mW per SRAM is not in the file and is not added here.
"""
import csv
import sys
from collections import defaultdict

GROUPS = ["SRAM view", "clock gates", "clock buffers", "flip-flops", "buffers and inverters", "other logic"]


def group_of(cell):
    name = cell.split("__")[-1]
    if cell.startswith("sky130_sram_"):
        return "SRAM view"
    if name.startswith("sdlclkp") or name.startswith("dlclkp"):
        return "clock gates"
    if name.startswith("clkbuf") or name.startswith("clkinv"):
        return "clock buffers"
    if name.startswith(("df", "sdf", "edf", "sedf", "dl", "sdl")):
        return "flip-flops"
    if name.startswith(("buf", "inv", "dlygate", "dlymetal", "clkdlybuf", "bufbuf", "bufinv")):
        return "buffers and inverters"
    return "other logic"


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    table = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(lambda: defaultdict(int))
    rows = 0
    with open(sys.argv[1]) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            unit = row["instance"].split("/")[0]
            if not unit.startswith("u_") or unit == row["instance"]:
                unit = "top"
            group = group_of(row["cell"])
            table[unit][group] += float(row["total_w"]) * 1e3
            counts[unit][group] += 1
            rows += 1
    if rows == 0:
        sys.exit("no instance in " + sys.argv[1])
    units = sorted(table, key=lambda unit: -sum(table[unit].values()))
    totals = defaultdict(float)
    print("| unit | " + " | ".join(GROUPS) + " | total (mW) |")
    print("|---" * (len(GROUPS) + 2) + "|")
    for unit in units:
        for group in GROUPS:
            totals[group] += table[unit][group]
        cells = " | ".join("%.2f" % table[unit][group] for group in GROUPS)
        print("| %s | %s | %.2f |" % (unit, cells, sum(table[unit].values())))
    print("| all | %s | %.2f |" % (" | ".join("%.2f" % totals[group] for group in GROUPS), sum(totals.values())))
    print()
    print("%d instances; clock buffer cells by type:" % rows)
    kinds = defaultdict(lambda: [0, 0.0])
    with open(sys.argv[1]) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if group_of(row["cell"]) in ("clock buffers", "clock gates"):
                kind = kinds[row["cell"].split("__")[-1]]
                kind[0] += 1
                kind[1] += float(row["total_w"]) * 1e3
    for cell, (count, power) in sorted(kinds.items(), key=lambda item: -item[1][1]):
        print("  %s: %d cells, %.2f mW" % (cell, count, power))


if __name__ == "__main__":
    main()
