import re
import sys

# Broken DEFs for the metal-only ECO's checks.
#   topmetal INPUT OUTPUT       the first upright TopMetal1 segment of a regular net moved one pitch,
#                               or of a strap where no regular net has one
#   touched INPUT OUTPUT        the first Metal3 wire of a held signal net moved one track
#   blocked INPUT NETS OUTPUT   Metal2 and Metal3 plates of a held net over the first changed net's cells
#   unlisted INPUT NETS OUTPUT  a pin taken off the first net outside NETS with three pins or more
#   added INPUT OUTPUT          one sg13g2_dlygate4sd3_1 more, at the place of the first filler
#   resized INPUT OUTPUT        the first sg13g2_mux2_1 made an sg13g2_mux2_2

TOPMETAL1_PITCH = 3280
METAL3_PITCH = 420
PLATE = 3000


def fail(text):
    print(f"break_def: {text}", file=sys.stderr)
    sys.exit(1)


def section(lines, name):
    start = next((index for index, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        fail(f"no {name} section")
    return start, end


def topmetal(lines):
    start, end = section(lines, "NETS")
    pattern = re.compile(r"^(\s*NEW TopMetal1 \( )(\d+)( \d+ \) \( \* \d+ \).*)$", re.S)
    for index in range(start, end):
        match = pattern.match(lines[index])
        if match:
            moved = int(match.group(2)) + TOPMETAL1_PITCH
            lines[index] = f"{match.group(1)}{moved}{match.group(3)}"
            print(f"broken: line {index + 1} moved to x = {moved}")
            return lines
    start, end = section(lines, "SPECIALNETS")
    pattern = re.compile(r"^(\s*(?:\+ ROUTED|NEW) TopMetal1 \d+ \+ SHAPE STRIPE \( )(\d+)( \d+ \) \( )(\d+)( \d+ \).*)$",
                         re.S)
    for index in range(start, end):
        match = pattern.match(lines[index])
        if match and match.group(2) == match.group(4):
            moved = int(match.group(2)) + TOPMETAL1_PITCH
            lines[index] = f"{match.group(1)}{moved}{match.group(3)}{moved}{match.group(5)}"
            print(f"broken: strap line {index + 1} moved to x = {moved}")
            return lines
    fail("no upright TopMetal1 segment in NETS or SPECIALNETS")


def touched(lines):
    start, end = section(lines, "SPECIALNETS")
    pattern = re.compile(r"^(\s*\+ ROUTED Metal3 \d+ \( \d+ )(\d+)( \) \( \d+ )(\d+)( \).*)$", re.S)
    for index in range(start, end):
        match = pattern.match(lines[index])
        if match:
            low, high = (int(match.group(number)) + METAL3_PITCH for number in (2, 4))
            lines[index] = f"{match.group(1)}{low}{match.group(3)}{high}{match.group(5)}"
            print(f"broken: line {index + 1} moved to y = {low}")
            return lines
    fail("no Metal3 wire of a held net in SPECIALNETS")


def blocked(lines, nets_path):
    with open(nets_path) as stream:
        net = stream.readline().split()[0]
    start, end = section(lines, "NETS")
    text = next((line for line in lines[start:end] if line.split()[:2] == ["-", net]), None)
    if text is None:
        fail(f"no net {net} in NETS")
    cells = set(re.findall(r"\( (\S+) \S+ \)", text)) - {"PIN"}
    places = []
    start, end = section(lines, "COMPONENTS")
    for line in lines[start:end]:
        match = re.match(r"\s*- (\S+) \S+ .*\( (\d+) (\d+) \)", line)
        if match and match.group(1) in cells:
            places.append((int(match.group(2)), int(match.group(3))))
    if not places:
        fail(f"net {net} has no placed cell")
    plates = [f"      + RECT {layer} ( {x - PLATE} {y - PLATE} ) ( {x + PLATE} {y + PLATE} )\n"
              for x, y in places for layer in ("Metal2", "Metal3")]
    start, end = section(lines, "SPECIALNETS")
    holder = next((index for index in range(start + 1, end)
                   if lines[index].lstrip().startswith("- ") and "USE SIGNAL" in lines[index]), None)
    if holder is None:
        fail("no held signal net in SPECIALNETS")
    print(f"broken: {len(places)} cells of {net} under plates of {lines[holder].split()[1]}")
    return lines[:holder + 1] + plates + lines[holder + 1:]


def unlisted(lines, nets_path):
    with open(nets_path) as stream:
        names = {line.split()[0] for line in stream if line.strip()}
    start, end = section(lines, "NETS")
    for index in range(start + 1, end):
        words = lines[index].split()
        if words[:1] != ["-"] or words[1] in names:
            continue
        pins = re.findall(r"\( (?!PIN )\S+ \S+ \)", lines[index])
        if len(pins) >= 3:
            lines[index] = lines[index].replace(f" {pins[-1]}", "", 1)
            print(f"broken: {pins[-1]} taken off {words[1]}")
            return lines
    fail("no net outside the list with three pins on its first line")


def added(lines):
    start, end = section(lines, "COMPONENTS")
    for index in range(start, end):
        match = re.match(r"^(\s*- )\S+ sg13g2_fill_\d+( \+ .*)$", lines[index], re.S)
        if match:
            lines.insert(index, f"{match.group(1)}broken_delay sg13g2_dlygate4sd3_1{match.group(2)}")
            count = int(lines[start].split()[1]) + 1
            lines[start] = f"COMPONENTS {count} ;\n"
            print(f"broken: broken_delay added at line {index + 1}")
            return lines
    fail("no filler in COMPONENTS")


def resized(lines):
    start, end = section(lines, "COMPONENTS")
    for index in range(start, end):
        if " sg13g2_mux2_1 " in lines[index]:
            lines[index] = lines[index].replace(" sg13g2_mux2_1 ", " sg13g2_mux2_2 ")
            print(f"broken: line {index + 1} resized to sg13g2_mux2_2")
            return lines
    fail("no sg13g2_mux2_1 in COMPONENTS")


def main():
    kinds = {"topmetal": 3, "touched": 3, "blocked": 4, "unlisted": 4, "added": 3, "resized": 3}
    if len(sys.argv) < 2 or kinds.get(sys.argv[1]) != len(sys.argv) - 1:
        fail("usage: break_def.py topmetal|touched|added|resized INPUT OUTPUT, or blocked|unlisted INPUT NETS OUTPUT")
    with open(sys.argv[2]) as stream:
        lines = stream.readlines()
    if sys.argv[1] == "blocked":
        lines = blocked(lines, sys.argv[3])
    elif sys.argv[1] == "unlisted":
        lines = unlisted(lines, sys.argv[3])
    else:
        lines = {"topmetal": topmetal, "touched": touched, "added": added, "resized": resized}[sys.argv[1]](lines)
    with open(sys.argv[-1], "w") as stream:
        stream.writelines(lines)


main()
