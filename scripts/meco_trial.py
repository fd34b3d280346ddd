import random
import re
import sys

from def_wiring import DefError, Design, elements

USAGE = "usage: meco_trial.py ROUTED_DEF COUNT NETS_OUT PATCHED_DEF_OUT"
HELD_LAYERS = ("TopVia1", "TopMetal1")
HELD_VIAS = re.compile(r"^(TopVia1|via5_6_)")
NEAR_UM = 20
SHORT_UM = 20
LONG_UM = 100
SEED = 14


def fail(text):
    print(f"FAIL meco-trial: {text}")
    sys.exit(1)


def places(design):
    cells = {}
    for line in design.section("COMPONENTS"):
        match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            cells[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return cells


def main():
    if len(sys.argv) != 5 or not sys.argv[2].isdigit():
        fail(USAGE)
    def_path, count, names_path, patched_path = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
    try:
        design = Design(def_path)
    except (DefError, OSError) as error:
        fail(str(error))
    cells = places(design)

    # cells within NEAR_UM of a register file cell
    step = NEAR_UM * 1000
    buckets = {}
    for name, (x, y) in cells.items():
        if name.startswith("u_regs."):
            buckets.setdefault((x // step, y // step), []).append((x, y))
    if not buckets:
        fail(f"{def_path} has no register file cell")
    nearby = {name for name, (x, y) in cells.items()
              if any(abs(x - other[0]) + abs(y - other[1]) <= step
                     for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                     for other in buckets.get((x // step + dx, y // step + dy), []))}

    # Signal nets on those cells, by the span of their cells. Nets with wiring on TopVia1 or
    # TopMetal1 are passed over, since a route up to Metal5 cannot give it back.
    groups = {"short": [], "middle": [], "long": []}
    passed_over = 0
    for name, entry in design.nets.items():
        header, wiring = entry.split()
        words = " ".join(header).split()
        if "SIGNAL" not in words or "NONDEFAULTRULE" in words or "PIN" in words or not wiring:
            continue
        pins = [words[at + 1] for at, word in enumerate(words) if word == "("]
        if len(pins) < 2 or not any(pin in nearby for pin in pins):
            continue
        if any(part[1] in HELD_LAYERS or any(HELD_VIAS.match(word) for word in part) for part in elements(entry)):
            passed_over += 1
            continue
        xs = [cells[pin][0] for pin in pins]
        ys = [cells[pin][1] for pin in pins]
        span = (max(xs) - min(xs) + max(ys) - min(ys)) / 1000
        kind = "short" if span < SHORT_UM else "long" if span >= LONG_UM else "middle"
        groups[kind].append((name, span))

    # a fixed draw, a third from each group
    draw = random.Random(SEED)
    chosen = []
    for index, kind in enumerate(groups):
        share = count // 3 + (1 if index < count % 3 else 0)
        if len(groups[kind]) < share:
            fail(f"only {len(groups[kind])} {kind} nets near the register file")
        chosen += [(kind, name, span) for name, span in draw.sample(sorted(groups[kind]), share)]
    with open(names_path, "w") as out:
        for kind, name, span in chosen:
            out.write(f"{name} {kind} {span:.1f}\n")

    # the copy without the chosen nets' wiring
    picked = {name for _, name, _ in chosen}
    with open(patched_path, "w") as out:
        index = 0
        for entry in sorted((design.nets[name] for name in picked), key=lambda entry: entry.first):
            header, _ = entry.split()
            out.writelines(design.lines[index:entry.first])
            out.writelines(header[:-1])
            out.write(header[-1].rstrip("\n") + " ;\n")
            index = entry.first + len(entry.lines)
        out.writelines(design.lines[index:])
    sizes = ", ".join(f"{len(groups[kind])} {kind}" for kind in groups)
    print(f"meco-trial: {len(chosen)} nets picked from {sizes} near {len(nearby)} cells by the register "
          f"file; {passed_over} nets on TopVia1 or TopMetal1 passed over")


main()
