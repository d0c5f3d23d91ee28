#!/usr/bin/env python3
import collections
import csv
import re
import sys

netlist, stat, table = sys.argv[1:4]
top = "kano_grd"

# module hierarchy from the netlist
children = collections.defaultdict(list)
module = None
for line in open(netlist):
    start = re.match(r"\s*module\s+\\?(\S+)\s*\(", line)
    if start:
        module = start.group(1)
        continue
    instance = re.match(r"\s+\\?(\S+)\s+\\?(\S+)\s*\($", line)
    if module and instance and instance.group(1).startswith("kano_"):
        children[module].append((instance.group(2), instance.group(1)))

# local cells of each module, macros counted apart
cells = collections.defaultdict(collections.Counter)
area = collections.defaultdict(float)
sections = re.split(r"\n=== (.*?) ===\n", open(stat).read())
for name, body in zip(sections[1::2], sections[2::2]):
    for count, cell_area, cell in re.findall(r"^\s+(\d+)\s+([-\d.E+]+)\s+(\S+)$", body, re.M):
        if cell.startswith("fake"):
            cells[name][cell] += int(count)
        elif re.search(r"_ASAP7_75t_(L|R|SL)$", cell):
            cells[name][cell] += int(count)
            area[name] += float(cell_area)


def total(name):
    counter = collections.Counter(cells[name])
    size = area[name]
    for _, child in children[name]:
        child_counter, child_size = total(child)
        counter += child_counter
        size += child_size
    return counter, size


def count(counter, test):
    return sum(number for cell, number in counter.items() if test(cell))


rows = [(instance, child.split("$")[0], *total(child)) for instance, child in children[top]]
rows.append(("-", top, cells[top], area[top]))

fields = ["instance", "unit", "cells", "flops", "clock_gates", "slvt", "macros", "cell_area_um2"]
with open(table, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(fields)
    for instance, unit, counter, size in rows:
        writer.writerow([
            instance, unit,
            count(counter, lambda cell: not cell.startswith("fake")),
            count(counter, lambda cell: cell.startswith(("DFF", "SDF"))),
            count(counter, lambda cell: cell.startswith("ICG")),
            count(counter, lambda cell: cell.endswith("_SL")),
            count(counter, lambda cell: cell.startswith("fake")),
            f"{size:.1f}",
        ])

# summary by unit
units = collections.OrderedDict()
for instance, unit, counter, size in rows:
    entry = units.setdefault(unit, [0, collections.Counter(), 0.0])
    entry[0] += 1
    entry[1] += counter
    entry[2] += size
everything = sum((entry[1] for entry in units.values()), collections.Counter())
standard = count(everything, lambda cell: not cell.startswith("fake"))
cell_area = sum(entry[2] for entry in units.values())
print(f"{'unit':<16}{'count':>6}{'cells':>9}{'flops':>8}{'area um2':>11}{'share':>8}")
for unit, (number, counter, size) in units.items():
    cell_count = count(counter, lambda cell: not cell.startswith("fake"))
    flops = count(counter, lambda cell: cell.startswith(("DFF", "SDF")))
    print(f"{unit:<16}{number:>6}{cell_count:>9}{flops:>8}{size:>11.1f}{100 * size / cell_area:>7.1f}%")
flops = count(everything, lambda cell: cell.startswith(("DFF", "SDF")))
slvt = count(everything, lambda cell: cell.endswith("_SL"))
print(f"{'total':<16}{'':>6}{standard:>9}{flops:>8}{cell_area:>11.1f}")
print(f"slvt {slvt} cells ({100 * slvt / standard:.1f}%), clock gates {count(everything, lambda cell: cell.startswith('ICG'))}")
