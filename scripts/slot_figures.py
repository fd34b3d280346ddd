import ast
import collections
import csv
import io
import re
import sys
from pathlib import Path

EDGES = ("south", "north", "west", "east")
SUPPLY_USES = ("POWER", "GROUND")
GENERATOR = "scripts/slot_figures.py"


def fail(text):
    print(f"FAIL slot-figures: {text}", file=sys.stderr)
    sys.exit(1)


# chip grid and straps, as the sign-off's feed points are written
# scripts/chip_grid_sources.py calls main() when it is imported, so its definitions are run
# without that last call, and its failures are reported as this script's own.
def load_grid_reader():
    path = Path(__file__).with_name("chip_grid_sources.py")
    tree = ast.parse(path.read_text(), str(path))
    tree.body = [node for node in tree.body if not isinstance(node, ast.Expr)]
    module = {"__name__": "chip_grid_sources"}
    exec(compile(tree, str(path), "exec"), module)
    module["fail"] = fail
    return module


def um(value):
    text = f"{value:.3f}"
    return text[:-1] if text.endswith("0") else text


# DEF reading
def read_layout(def_path):
    try:
        text = open(def_path).read()
    except OSError as error:
        fail(f"cannot read {def_path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{def_path} lacks its units, die area or pins")
    scale = int(units.group(1))
    die_box = tuple(int(value) for value in die.groups())

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
    if len(rows) != text.count("\nROW "):
        fail(f"{def_path} holds a row that is not a single horizontal run of sites")
    row_ys = sorted({int(y) for _, y, _, _ in rows})
    if len(row_ys) < 2:
        fail(f"{def_path} holds fewer than two rows, so the row height is unknown")
    row_height = min(high - low for low, high in zip(row_ys, row_ys[1:]))
    core_box = (min(int(x) for x, _, _, _ in rows), row_ys[0],
                max(int(x) + int(count) * int(step) for x, _, count, step in rows),
                row_ys[-1] + row_height)

    pins, supplies = read_pins(def_path, section.group(2), die_box)
    if len(pins) + len(supplies) != int(section.group(1)):
        fail(f"{def_path} declares {section.group(1)} pins and holds {len(pins) + len(supplies)}")
    return scale, die_box, core_box, pins, supplies


# shape offsets by pin orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
}


def read_pins(def_path, body, die_box):
    pins = []
    supplies = {}
    for entry in re.split(r"^\s*- ", body, flags=re.M)[1:]:
        name = entry.split(None, 1)[0]
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not (use and place) or not shapes or len(shapes) != entry.count("+ LAYER"):
            fail(f"cannot read pin {name} in {def_path}")
        if place.group(3) not in ORIENTATIONS:
            fail(f"pin {name} in {def_path} has the orientation {place.group(3)}")
        turn = ORIENTATIONS[place.group(3)]
        origin_x, origin_y = int(place.group(1)), int(place.group(2))

        boxes = []
        for layer, *corners in shapes:
            x0, y0, x1, y1 = (int(value) for value in corners)
            (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
            boxes.append((layer, origin_x + min(ax, bx), origin_y + min(ay, by),
                          origin_x + max(ax, bx), origin_y + max(ay, by)))
        if use.group(1) in SUPPLY_USES:
            supplies[name] = (use.group(1), boxes)
            continue
        if len(boxes) != 1:
            fail(f"signal pin {name} in {def_path} has {len(boxes)} shapes")

        layer, x0, y0, x1, y1 = boxes[0]
        touching = [edge for edge, touches in zip(EDGES, (
            y0 == die_box[1], y1 == die_box[3], x0 == die_box[0], x1 == die_box[2])) if touches]
        if len(touching) != 1:
            fail(f"pin {name} in {def_path} does not lie on exactly one die edge")
        pins.append({"port": name, "edge": touching[0], "layer": layer,
                     "x": (x0 + x1) / 2, "y": (y0 + y1) / 2})
    return pins, supplies


# figures
def edge_runs(pins, edge):
    along = "x" if edge in ("south", "north") else "y"
    row = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: (pin[along], pin["port"]))
    if not row:
        return row, None, []
    steps = [round(second[along] - first[along]) for first, second in zip(row, row[1:])]
    counts = collections.Counter(steps)
    pitch = min(counts, key=lambda step: (-counts[step], step)) if steps else None
    runs = [[row[0]]]
    for step, pin in zip(steps, row[1:]):
        if step == pitch:
            runs[-1].append(pin)
        else:
            runs.append([pin])
    return row, pitch, [(run[0][along], run[-1][along], run) for run in runs]


def pair_gaps(supplies):
    gaps = set()
    for name, (_, boxes) in supplies.items():
        others = [box for other, (_, other_boxes) in supplies.items() if other != name for box in other_boxes]
        for _, x0, _, x1, _ in boxes:
            gaps.add(min(max(other_x0 - x1, x0 - other_x1) for _, other_x0, _, other_x1, _ in others))
    return gaps


def span(values, scale):
    low, high = min(values), max(values)
    return um(low / scale) if low == high else f"{um(low / scale)} to {um(high / scale)}"


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        return ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths))).rstrip()

    return [".. table::", "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def outline_table(scale, die_box, core_box):
    die_width, die_height = die_box[2] - die_box[0], die_box[3] - die_box[1]
    figures = [
        ("die width", um(die_width / scale), "um"),
        ("die height", um(die_height / scale), "um"),
        ("die area", f"{die_width * die_height / scale ** 2:,.0f}", "um2"),
        ("core width", um((core_box[2] - core_box[0]) / scale), "um"),
        ("core height", um((core_box[3] - core_box[1]) / scale), "um"),
        ("core margin, west", um((core_box[0] - die_box[0]) / scale), "um"),
        ("core margin, east", um((die_box[2] - core_box[2]) / scale), "um"),
        ("core margin, south", um((core_box[1] - die_box[1]) / scale), "um"),
        ("core margin, north", um((die_box[3] - core_box[3]) / scale), "um"),
    ]
    return simple_table(("figure", "value", "unit"), list(figures))


def edge_tables(scale, pins):
    edges, runs = [], []
    for edge in EDGES:
        row, pitch, edge_run_list = edge_runs(pins, edge)
        if not row:
            edges.append((edge, "\\-", 0, "\\-", "\\-", "\\-"))
            continue
        layers = " / ".join(sorted({pin["layer"] for pin in row}))
        edges.append((edge, layers, len(row), um(pitch / scale) if pitch else "\\-",
                      um(edge_run_list[0][0] / scale), um(edge_run_list[-1][1] / scale)))
        for start, end, run in edge_run_list:
            runs.append((edge, len(run), um(start / scale), um(end / scale),
                         f"``{run[0]['port']}``", f"``{run[-1]['port']}``"))
    return (simple_table(("edge", "layer", "pins", "pitch (um)", "from (um)", "to (um)"), edges)
            + simple_table(("edge", "pins", "from (um)", "to (um)", "first port", "last port"), runs))


def strap_table(scale, supplies):
    gaps = pair_gaps(supplies)
    gap = span(gaps, scale) if gaps else "\\-"
    rows = []
    for name in sorted(supplies, key=lambda name: SUPPLY_USES.index(supplies[name][0])):
        use, boxes = supplies[name]
        vertical = all(y1 - y0 > x1 - x0 for _, x0, y0, x1, y1 in boxes)
        rows.append((name, use, " / ".join(sorted({box[0] for box in boxes})), len(boxes),
                     "vertical" if vertical else "mixed",
                     span([x1 - x0 for _, x0, _, x1, _ in boxes], scale),
                     span([y0 for _, _, y0, _, _ in boxes], scale),
                     span([y1 for _, _, _, _, y1 in boxes], scale), gap))
    return simple_table(("pin", "use", "layer", "straps", "direction", "width (um)", "from y (um)",
                         "to y (um)", "gap in a pair (um)"), rows)


def feed_rows(sources):
    rows = []
    for rail, points in sources.items():
        by_strap = collections.defaultdict(list)
        for x, y in points:
            by_strap[x].append(y)
        for x in sorted(by_strap):
            rows.append((rail, x, sorted(by_strap[x])))
    return rows


def feed_table(rows):
    summary = []
    for rail in dict.fromkeys(rail for rail, _, _ in rows):
        straps = [points for name, _, points in rows if name == rail]
        counts = sorted({len(points) for points in straps})
        places = {tuple(points) for points in straps}
        summary.append((rail, len(straps), sum(len(points) for points in straps),
                        str(counts[0]) if len(counts) == 1 else f"{counts[0]} to {counts[-1]}",
                        ", ".join(um(y) for y in places.pop()) if len(places) == 1 else "by strap"))
    return simple_table(("rail", "straps", "feed points", "a strap", "y of the points on every strap (um)"),
                        summary)


# output
def csv_text(header, rows):
    buffer = io.StringIO()
    writer = csv.writer(buffer, lineterminator="\n")
    writer.writerow(header)
    writer.writerows(rows)
    return buffer.getvalue()


def write(name, def_path, notes_path, output_dir):
    grid_reader = load_grid_reader()
    grid = grid_reader["read_grid"](notes_path)
    scale, die_box, core_box, pins, supplies = read_layout(def_path)
    if len(supplies) != 2:
        fail(f"{def_path} holds {len(supplies)} supply pins, not VDD and VSS")
    strap_die, straps = grid_reader["read_straps"](def_path)
    sources = grid_reader["crossings"](grid, strap_die, straps)
    feeds = feed_rows(sources)

    pin_rows = []
    for edge in EDGES:
        row, _, _ = edge_runs(pins, edge)
        pin_rows.extend((pin["port"], edge, pin["layer"], um(pin["x"] / scale), um(pin["y"] / scale))
                        for pin in row)

    lines = [f".. generated by {GENERATOR} from the final DEF of {name} (make slot-figures), do not edit", ""]
    lines += [".. slot: outline", ""] + outline_table(scale, die_box, core_box)
    lines += [".. slot: edges", ""] + edge_tables(scale, pins)
    lines += [".. slot: straps", ""] + strap_table(scale, supplies)
    lines += [".. slot: feeds", ""] + feed_table(feeds)
    lines += [".. slot: pin-list", "", ".. csv-table::", f"   :file: {name}_pins.csv",
              "   :header-rows: 1", "   :widths: auto", ""]
    lines += [".. slot: feed-list", "", ".. csv-table::", f"   :file: {name}_feeds.csv",
              "   :header-rows: 1", "   :widths: auto"]

    output = Path(output_dir)
    output.mkdir(parents=True, exist_ok=True)
    (output / f"{name}.rst").write_text("\n".join(lines) + "\n")
    (output / f"{name}_pins.csv").write_text(
        csv_text(("port", "edge", "layer", "x (um)", "y (um)"), pin_rows))
    (output / f"{name}_feeds.csv").write_text(csv_text(
        ("rail", "strap x (um)", "points", "y (um)"),
        [(rail, um(x), len(points), " ".join(um(y) for y in points)) for rail, x, points in feeds]))
    print(f"slot-figures: {name}: {len(pin_rows)} pins, "
          + ", ".join(f"{rail} {len(points)} feed points" for rail, points in sources.items())
          + f", in {output}")


# comparison
def figure_files(name):
    return [f"{name}.rst", f"{name}_pins.csv", f"{name}_feeds.csv"]


def compare(directory, name, reference_directory, reference_name):
    # A file of another configuration differs from its reference in the lines that name it,
    # the first line and the table file names, which are left out of the comparison.
    def lines(path):
        try:
            text = path.read_text().splitlines()
        except OSError:
            return None
        if name == reference_name:
            return list(enumerate(text, 1))
        return [(number, line) for number, line in enumerate(text, 1)
                if number > 1 and not line.startswith("   :file: ")]

    failures = 0
    for own_file, reference_file in zip(figure_files(name), figure_files(reference_name)):
        own_path, reference_path = Path(directory) / own_file, Path(reference_directory) / reference_file
        own, reference = lines(own_path), lines(reference_path)
        if own is None or reference is None:
            print(f"FAIL slot-figures: {own_path if own is None else reference_path} is missing")
            failures += 1
            continue
        for (number, line), (_, expected) in zip(own, reference):
            if line != expected:
                print(f"FAIL slot-figures: {reference_path} line {number} reads '{expected}', "
                      f"{own_path} '{line}'")
                failures += 1
                break
        else:
            if len(own) != len(reference):
                print(f"FAIL slot-figures: {reference_path} has {len(reference)} lines, {own_path} {len(own)}")
                failures += 1
    if failures:
        sys.exit(1)
    print(f"slot-figures PASS: {Path(directory) / name}.* equal {Path(reference_directory) / reference_name}.*")


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "write":
        write(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "compare":
        compare(*sys.argv[2:])
    else:
        fail("usage: slot_figures.py write NAME LAYOUT.def NOTES.rst DIR | "
             "compare DIR NAME REFERENCE_DIR REFERENCE_NAME")


if __name__ == "__main__":
    main()
