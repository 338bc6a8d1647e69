"""Cells by unit from a hierarchical Yosys statistics report."""

import collections
import re
import sys

report = open(sys.argv[1]).read()
cells = collections.Counter()
area = collections.Counter()
flops = collections.Counter()
pattern = r"=== (\S+) ===\n(.*?)Chip area for module [^:]*: ([\d.]+)"
for match in re.finditer(pattern, report, re.S):
    name, body, module_area = match.groups()
    count = re.search(r"^\s+(\d+)\s+\S+\s+cells$", body, re.M)
    path = name.split("$", 1)[1].split(".") if "$" in name else ["yildun_occ"]
    unit = path[1] if len(path) > 1 else path[0]
    cells[unit] += int(count.group(1)) if count else 0
    area[unit] += float(module_area)
    flops[unit] += sum(int(n) for n in re.findall(r"^\s+(\d+)\s+\S+\s+(?:DFF|SDF)\w+$", body, re.M))

print(f"{'Unit':24} {'Cells':>8} {'Area um2':>10} {'Flops':>7}")
for unit, count in cells.most_common():
    print(f"{unit:24} {count:8d} {area[unit]:10.1f} {flops[unit]:7d}")
print(f"{'Total':24} {sum(cells.values()):8d} {sum(area.values()):10.1f} {sum(flops.values()):7d}")
