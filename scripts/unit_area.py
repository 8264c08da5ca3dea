"""Cells and area by RTL module from a hierarchical Yosys synth_stat.txt, summed over instances."""
import re
import sys
from collections import defaultdict

SRAM = "rop_sram_256x64"

path = sys.argv[1]
units = defaultdict(lambda: [0, 0, 0.0])
module = None
total = None
with open(path) as report:
    for line in report:
        header = re.match(r"=== (.+) ===", line)
        if header:
            module = header.group(1).split("$")[0].lstrip("\\")
            if module == "design hierarchy":
                module = None
            else:
                units[module][0] += 1
            continue
        cells = re.match(r"\s+(\d+)\s+[-\d.E+]+\s+cells$", line)
        if cells and module:
            units[module][1] += int(cells.group(1))
        area = re.match(r"\s+Chip area for module '\\?(\S+)': ([\d.]+)", line)
        if area and module:
            units[module][2] += float(area.group(2))
        top = re.match(r"\s+(\d+)\s+\S+\s+rop_slice$", line)
        if top:
            total = int(top.group(1))

if not units or total is None:
    sys.exit(f"unit_area: no module table or hierarchy total in {path}")

memories = units.pop(SRAM, [0, 0, 0.0])
cells = sum(unit[1] for unit in units.values())
area = sum(unit[2] for unit in units.values())
if cells + memories[1] != total:
    sys.exit(f"unit_area: modules add up to {cells + memories[1]} cells, the hierarchy gives {total}")

print(f"{'module':<18}  {'instances':>9}  {'cells':>7}  {'area um2':>9}  {'share':>6}")
for name, (instances, count, size) in sorted(units.items(), key=lambda item: -item[1][2]):
    print(f"{name:<18}  {instances:>9}  {count:>7,}  {size:>9,.1f}  {100 * size / area:>5.1f}%")
print(f"{'total':<18}  {'':>9}  {cells:>7,}  {area:>9,.1f}")
print(f"SRAM macros: {memories[1]} cells, {memories[2]:,.1f} um2, not counted above")
