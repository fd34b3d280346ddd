"""Two LEF views of one block, compared pin by pin.

usage: lef_compare.py LEF LEF

Comment lines are left out, and the PIN blocks are compared as a set, since a view's pin order
carries no meaning: a layout read from DEF lists its supply pins first. Every other line must
agree in order. Prints the first differences and exits 1 on any.
"""

import sys


def blocks(path):
    lines = [line.rstrip("\n") for line in open(path) if not line.startswith("#")]
    rest = []
    pins = {}
    at = 0
    while at < len(lines):
        words = lines[at].split()
        if len(words) == 2 and words[0] == "PIN":
            end = at
            while lines[end].split() != ["END", words[1]]:
                end += 1
                if end >= len(lines):
                    print(f"FAIL lef-compare: {path}: PIN {words[1]} has no END")
                    sys.exit(1)
            pins[words[1]] = lines[at:end + 1]
            rest.append(f"PIN {words[1]}")
            at = end + 1
        else:
            rest.append(lines[at])
            at += 1
    return pins, [line for line in rest if not line.startswith("PIN ")]


def main():
    first_pins, first_rest = blocks(sys.argv[1])
    second_pins, second_rest = blocks(sys.argv[2])
    differences = []
    for name in sorted(set(first_pins) | set(second_pins)):
        if first_pins.get(name) != second_pins.get(name):
            differences.append(f"pin {name}")
    if first_rest != second_rest:
        differences.append("lines outside the pins")
    if differences:
        print(f"FAIL lef-compare: {sys.argv[2]} differs from {sys.argv[1]}: {', '.join(differences[:10])}")
        sys.exit(1)
    print(f"lef-compare PASS: {len(first_pins)} pins and every other line equal, comments aside")


if __name__ == "__main__":
    main()
