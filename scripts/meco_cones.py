"""Registers of the change against the cones of the patched synthesis.

usage: meco_cones.py CONES DELTA.v PREFIX

CONES is the cone list of eco_cones.py for the patched synthesis against gsp_125's. Its new named
cells must be exactly the registers and clock gate of the change in DELTA.v, with PREFIX before
their names, and every register with a changed input must take an output of the change.
"""

import re
import sys


def main():
    cones_path, delta_path, prefix = sys.argv[1:4]
    new = set()
    changed = set()
    cone_cells = 0
    for line in open(cones_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "cell":
            cone_cells += 1
            name = words[1].strip("{}")
            if not name.startswith("eco__"):
                new.add(name)
        elif words[0] == "input":
            changed.add(words[1].strip("{}"))
    delta = open(delta_path).read()
    named = set()
    cells = 0
    for master, name in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(", delta, re.M):
        cells += 1
        name = name.lstrip("\\")
        if master in ("sg13g2_dfrbpq_1", "sg13g2_slgcp_1"):
            named.add(f"{prefix}.{name}")
    outputs = set(re.findall(r"\.\w+\(rdata_patched\[(\d+)\]\)", delta))
    # a port written straight through is a buffer between the two ports, which binds to no spare
    kept = set(re.findall(r"sg13g2_buf_\d\s+\S+\s*\(\s*\.X\(rdata_patched\[(\d+)\]\),\s*\.A\(rdata_next\[\1\]\)", delta))
    cells_kept = len(kept)
    status = 0
    if named != new:
        print("FAIL meco-cones: the change's registers differ from the patched synthesis's new cells")
        for name in sorted(new - named)[:10]:
            print(f"    only in the synthesis: {name}")
        for name in sorted(named - new)[:10]:
            print(f"    only in the change: {name}")
        status = 1
    for register in sorted(changed):
        match = re.search(r"\[(\d+)\]", register)
        if match and match.group(1) in kept:
            print(f"meco-cones: {register} keeps its input net, which the change passes through")
            continue
        if not match or match.group(1) not in outputs:
            print(f"FAIL meco-cones: {register} changes, but no output of the change drives it")
            status = 1
    if status == 0:
        print(f"meco-cones PASS: {len(new)} new registers and clock gates, {len(changed)} registers with a changed input")
    print(f"meco-cones: the cones of the patched synthesis hold {cone_cells} cells, the change on spare masters {cells - cells_kept}")
    sys.exit(status)


if __name__ == "__main__":
    main()
