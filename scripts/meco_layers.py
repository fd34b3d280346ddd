import collections
import sys

from def_wiring import DefError, Design, def_vias, elements, read_lef

HELD = ("TopVia1", "TopMetal1")
USAGE = """usage:
  meco_layers.py def TECH_LEF BASE_DEF DEF
  meco_layers.py gds LAYER_MAP BASE_GDS GDS"""


def fail(text):
    print(f"FAIL meco-layers: {text}")
    sys.exit(1)


# element words with each '*' of a point replaced by the previous point's value
def normal(words):
    out = []
    previous = [None, None]
    at = 0
    while at < len(words):
        if words[at] == "(" and ")" in words[at:]:
            close = words.index(")", at)
            values = words[at + 1:close]
            if out[-1:] != ["RECT"]:
                for index in range(min(2, len(values))):
                    if values[index] == "*":
                        values[index] = previous[index]
                    previous[index] = values[index]
            out += ["("] + values + [")"]
            at = close + 1
        else:
            out.append(words[at])
            at += 1
    return tuple(out)


# Every wiring element on a held layer or with a via through one, net by net, and the pins,
# blockages and via definitions on them.
def held_shapes(design, held_vias):
    shapes = collections.Counter()
    counts = collections.Counter()
    for section, entries in (("SPECIALNETS", design.special), ("NETS", design.nets)):
        for name, entry in entries.items():
            for element in elements(entry):
                vias = [word for word in element if word in held_vias]
                on_layer = [word for word in element[1:3] if word in HELD]
                if vias or on_layer:
                    shapes[(section, name, normal(element))] += 1
                    counts["vias"] += len(vias)
                    counts["elements"] += 1
    for section in ("PINS", "BLOCKAGES", "VIAS"):
        if section not in design.spans:
            continue
        text = " ".join(line.strip() for line in design.section(section))
        for part in text.split(";"):
            words = part.split()
            if any(word in HELD or word in held_vias for word in words):
                shapes[(section, "", tuple(words))] += 1
                counts[section] += 1
    return shapes, counts


def compare_def(lef_path, base_path, path):
    base = Design(base_path)
    other = Design(path)
    _, via_layers = read_lef([lef_path])
    via_layers.update(def_vias(base))
    via_layers.update(def_vias(other))
    held_vias = {name for name, layers in via_layers.items() if set(layers) & set(HELD)}
    if not held_vias:
        fail(f"no via through {' or '.join(HELD)} in {lef_path}")

    base_shapes, base_counts = held_shapes(base, held_vias)
    shapes, _ = held_shapes(other, held_vias)
    if not base_shapes:
        fail(f"{base_path} has no shape on {' or '.join(HELD)}")
    missing = base_shapes - shapes
    added = shapes - base_shapes
    if missing or added:
        for label, items in (("only in base", missing), ("only in new", added)):
            for item in sorted(items)[:5]:
                section, name, words = item
                print(f"  {label}: {section} {name} {' '.join(words)}")
        fail(f"{sum(missing.values())} held wiring elements of {base_path} are missing from {path} and "
             f"{sum(added.values())} are new")
    print(f"meco-layers def: {base_counts['elements']} wiring elements with "
          f"{base_counts['vias']} vias through {' or '.join(HELD)}, {base_counts['PINS']} pins, "
          f"{base_counts['BLOCKAGES']} blockages and {base_counts['VIAS']} via definitions on them are the "
          f"same in {path}")


# merged shapes of every datatype of the held layers over the flattened top cell
def compare_gds(map_path, base_path, path):
    import klayout.db as db

    numbers = set()
    with open(map_path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 4 and words[0] in HELD:
                numbers.add(int(words[2]))
    if len(numbers) != len(HELD):
        fail(f"{map_path} does not give both {' and '.join(HELD)}")

    layouts = []
    for file in (base_path, path):
        layout = db.Layout()
        try:
            layout.read(file)
        except RuntimeError as error:
            fail(f"cannot read {file}: {error}")
        if len(layout.top_cells()) != 1:
            fail(f"{file} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()
                   if info.layer in numbers})
    if not keys:
        fail(f"{base_path} has no layer {' or '.join(str(number) for number in sorted(numbers))}")
    total = 0
    for layer, datatype in keys:
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            region = db.Region()
            if index is not None:
                region = db.Region(layout.top_cell().begin_shapes_rec(index))
            regions.append(region.merged())
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            box = difference.bbox().to_dtype(layouts[1].dbu)
            fail(f"layer {layer}/{datatype} differs in {difference.count()} places, within "
                 f"({box.left:.2f} {box.bottom:.2f}) ({box.right:.2f} {box.top:.2f}) um")
        total += regions[0].count()
    print(f"meco-layers gds: {total} merged shapes on {len(keys)} GDS layers of {' and '.join(HELD)} "
          f"are the same in {path}")


def main():
    commands = {"def": compare_def, "gds": compare_gds}
    if len(sys.argv) != 5 or sys.argv[1] not in commands:
        fail(USAGE)
    try:
        commands[sys.argv[1]](*sys.argv[2:])
    except (DefError, OSError) as error:
        fail(str(error))


main()
