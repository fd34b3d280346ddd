import sys

from def_wiring import DefError, Design, def_vias, nondefault_widths, read_lef, read_list, regular_shapes

USAGE = """usage:
  meco_splice.py hold BASE_DEF PATCHED_DEF NETS TECH_LEF OUTPUT_DEF
  meco_splice.py splice PATCHED_DEF HELD_DEF ROUTED_DEF NETS OUTPUT_DEF
  meco_splice.py others BEFORE_DEF AFTER_DEF NETS"""


def fail(text):
    print(f"FAIL meco-splice: {text}")
    sys.exit(1)


def check_names(design, names):
    missing = [name for name in names if name not in design.nets]
    if missing:
        fail(f"{design.path} has no regular net {' '.join(missing[:5])}")


# the entry's connection lines, without wiring or the closing ';'
def bare(entry):
    lines = list(entry.split()[0])
    last = lines[-1].rstrip("\n")
    if last.endswith(";"):
        last = last[:-1].rstrip()
    lines[-1] = last
    return lines


def connections(entry):
    words = " ".join(bare(entry)).split()
    return sorted(" ".join(words[at:at + 4]) for at, word in enumerate(words) if word == "(")


def covered(strip, boxes):
    return any(box[0] <= strip[0] and box[1] <= strip[1] and strip[2] <= box[2] and strip[3] <= box[3]
               for box in boxes)


# The reader refuses a special rectangle that is odd in both sides, which a wire patch can be. It
# grows by one unit where another shape of the net already covers the added strip, or else outwards,
# which only widens an obstacle.
def even_side(box, others, grown):
    x1, y1, x2, y2 = box
    if (x2 - x1) % 2 == 0 or (y2 - y1) % 2 == 0:
        return box
    for larger, strip in (((x1, y1, x2 + 1, y2), (x2, y1, x2 + 1, y2)),
                          ((x1 - 1, y1, x2, y2), (x1 - 1, y1, x1, y2)),
                          ((x1, y1, x2, y2 + 1), (x1, y2, x2, y2 + 1)),
                          ((x1, y1 - 1, x2, y2), (x1, y1 - 1, x2, y1))):
        if covered(strip, others):
            return larger
    grown.append(box)
    return (x1, y1, x2 + 1, y2)


# A held net keeps its connections and takes its shapes as special rectangles and vias. The vias
# are ROUTED, not FIXED, because FIXED wires stall the router.
def special_entry(entry, widths, via_layers, rules, grown):
    words = " ".join(line.strip() for line in bare(entry)).split()
    if "NONDEFAULTRULE" in words:
        at = words.index("NONDEFAULTRULE")
        del words[at - 1:at + 2]
    shapes = regular_shapes(entry, widths, via_layers, rules)
    rects = [(shape[1], shape[2]) for shape in shapes if shape[0] == "rect"]
    vias = [shape for shape in shapes if shape[0] == "via"]
    lines = [f"    {' '.join(words)}\n"]
    for layer, box in rects:
        others = [other for name, other in rects if name == layer and other != box]
        x1, y1, x2, y2 = even_side(box, others, grown)
        lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )\n")
    for index, (_, layer, name, (x, y)) in enumerate(vias):
        lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {layer} 0 ( {x} {y} ) {name}\n")
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return lines


def hold(base_path, patched_path, names_path, lef_path, output_path):
    base = Design(base_path)
    design = Design(patched_path)
    names = read_list(names_path)
    check_names(design, names)
    widths, via_layers = read_lef([lef_path])
    via_layers.update(def_vias(design))
    rules = nondefault_widths(design)

    # same cells and ports as the base
    for section in ("COMPONENTS", "PINS"):
        if base.section(section) != design.section(section):
            fail(f"the {section} of {patched_path} differ from {base_path}'s")

    # A net that lost a pin must be rerouted too, because its old wire would stay on that pin.
    changed = set(names)
    unlisted = [name for name, entry in design.nets.items() if name not in changed
                and (name not in base.nets or connections(base.nets[name]) != connections(entry))]
    if unlisted:
        fail(f"{len(unlisted)} nets have other pins than in {base_path} but are not in {names_path}: "
             f"{' '.join(unlisted[:10])}")

    special_start, special_end, special_count = design.spans["SPECIALNETS"]
    nets_start, nets_end, _ = design.spans["NETS"]
    if special_end > nets_start:
        fail(f"{patched_path}: SPECIALNETS does not come before NETS")
    held = [entry for name, entry in design.nets.items() if name not in changed]
    grown = []
    with open(output_path, "w") as out:
        out.writelines(design.lines[:special_start])
        out.write(f"SPECIALNETS {special_count + len(held)} ;\n")
        out.writelines(design.lines[special_start + 1:special_end])
        for entry in held:
            out.writelines(special_entry(entry, widths, via_layers, rules, grown))
        out.writelines(design.lines[special_end:nets_start])
        out.write(f"NETS {len(names)} ;\n")
        for name in names:
            lines = bare(design.nets[name])
            out.writelines(lines[:-1])
            out.write(lines[-1] + " ;\n")
        out.writelines(design.lines[nets_end:])
    print(f"meco-splice hold: {len(held)} nets held as special wiring, {len(names)} nets left to route, "
          f"{len(grown)} wire patches grown outwards by 1 nm")


def splice(patched_path, held_path, routed_path, names_path, output_path):
    patched = Design(patched_path)
    held = Design(held_path)
    routed = Design(routed_path)
    names = read_list(names_path)
    changed = set(names)
    check_names(patched, names)
    check_names(routed, names)

    # the session's DEF before and after routing, which one writer wrote
    if held.section("COMPONENTS") != routed.section("COMPONENTS"):
        fail(f"the router changed the cells of {held_path}")
    touched = []
    for before, after in ((held.special, routed.special), (held.nets, routed.nets)):
        for name in sorted(set(before) | set(after)):
            if name not in changed and (name not in before or name not in after
                                        or before[name].lines != after[name].lines):
                touched.append(name)
    if touched:
        fail(f"the router touched {len(touched)} nets outside {names_path}: {' '.join(touched[:10])}")
    for name in names:
        if connections(routed.nets[name]) != connections(patched.nets[name]):
            fail(f"net {name} has other pins in {routed_path} than in {patched_path}")
    # a tie whose loads all moved to the change keeps its own pin alone, with no wire
    unrouted = [name for name in names if not routed.nets[name].split()[1] and len(connections(routed.nets[name])) > 1]
    if unrouted:
        fail(f"{len(unrouted)} nets have no wiring in {routed_path}: {' '.join(unrouted[:10])}")

    with open(output_path, "w") as out:
        index = 0
        for entry in sorted((patched.nets[name] for name in names), key=lambda entry: entry.first):
            lines = bare(entry)
            out.writelines(patched.lines[index:entry.first])
            wiring = routed.nets[entry.name].split()[1]
            out.writelines(lines[:-1])
            out.write(lines[-1] + ("\n" if wiring else " ;\n"))
            out.writelines(wiring)
            index = entry.first + len(entry.lines)
        out.writelines(patched.lines[index:])
    print(f"meco-splice splice: {len(names)} nets spliced, no other net touched by the router")
    others(patched_path, output_path, names_path)


def others(before_path, after_path, names_path):
    before = Design(before_path)
    after = Design(after_path)
    names = set(read_list(names_path))

    def rest(design):
        inside = set()
        for entries in (design.special, design.nets):
            for entry in entries.values():
                inside.update(range(entry.first, entry.first + len(entry.lines)))
        return [line for index, line in enumerate(design.lines) if index not in inside]

    moved = []
    for old, new in ((before.special, after.special), (before.nets, after.nets)):
        for name in sorted(set(old) | set(new)):
            if name not in names and (name not in old or name not in new or old[name].lines != new[name].lines):
                moved.append(name)
    old_rest = rest(before)
    new_rest = rest(after)
    if moved or old_rest != new_rest:
        lines = sum(1 for a, b in zip(old_rest, new_rest) if a != b) + abs(len(old_rest) - len(new_rest))
        fail(f"{after_path} differs from {before_path} in {len(moved)} nets outside {names_path} "
             f"({' '.join(moved[:5])}{' ...' if len(moved) > 5 else ''}) and in {lines} other lines")
    kept = len(before.special) + len(before.nets) - len(names & set(before.nets))
    print(f"meco-splice others: {kept} other nets and {len(old_rest)} lines outside the nets are byte-identical")


def main():
    commands = {"hold": (hold, 5), "splice": (splice, 5), "others": (others, 3)}
    if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) != commands[sys.argv[1]][1] + 2:
        fail(USAGE)
    try:
        commands[sys.argv[1]][0](*sys.argv[2:])
    except (DefError, OSError) as error:
        fail(str(error))
    except KeyError as error:
        fail(f"no definition of {error}")


main()
