"""The cells of a metal-only ECO's layout against its base.

usage: meco_cells.py BASE.def DEF

Every component of either DEF must stand in the other with the same master, placement status,
place and orientation, and the die, rows and pins must agree. Any difference fails.
"""

import re
import sys


def components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        print(f"FAIL meco-cells: {path} has no COMPONENTS section")
        sys.exit(1)
    cells = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            cells[words[1]] = " ".join(words[2:])
    frame = [line for line in text.splitlines() if line.startswith(("DIEAREA", "ROW "))]
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    return cells, frame, pins.group(1) if pins else ""


def main():
    base, base_frame, base_pins = components(sys.argv[1])
    layout, frame, pins = components(sys.argv[2])
    added = sorted(set(layout) - set(base))
    removed = sorted(set(base) - set(layout))
    changed = sorted(name for name in set(base) & set(layout) if base[name] != layout[name])
    status = 0
    for kind, names in (("added", added), ("removed", removed), ("moved or resized", changed)):
        if names:
            print(f"FAIL meco-cells: {len(names)} cells {kind}, such as {names[0]}")
            status = 1
    if frame != base_frame:
        print("FAIL meco-cells: the die or the rows differ")
        status = 1
    if pins != base_pins:
        print("FAIL meco-cells: the pins differ")
        status = 1
    if status == 0:
        print(f"meco-cells PASS: {len(layout)} cells, none added, removed, moved or resized; die, rows and pins equal")
    sys.exit(status)


if __name__ == "__main__":
    main()
