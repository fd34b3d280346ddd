import os
import sys

import klayout.db as db

# The PDK's TM2.bR asks 5 um between TopMetal2 lines where one of them is wider than 5 um and
# they run side by side for more than 50 um.
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def fail(text):
    print(f"FAIL tm2: {text}")
    sys.exit(1)


def drawing_layers(map_file):
    layers = {}
    with open(map_file) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 4 and "NET" in words[1].split(","):
                layers[words[0]] = (int(words[2]), int(words[3]))
    return layers


def read_layout(path, map_file, lefs):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.endswith(".def"):
        config = db.LEFDEFReaderConfiguration()
        config.map_file = map_file
        config.lef_files = lefs
        options.lefdef_config = config
    layout.read(path, options)
    return layout


def main():
    layout_path, output_path = sys.argv[1:3]
    lefs = sys.argv[3:]
    map_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    for path in [layout_path, map_file, *lefs]:
        if not os.path.exists(path):
            fail(f"{path} is missing")

    layers = drawing_layers(map_file)
    for name in ("TopMetal1", "TopMetal2"):
        if name not in layers:
            fail(f"{map_file} gives no drawing layer for {name}")

    try:
        layout = read_layout(layout_path, map_file, lefs)
    except RuntimeError as error:
        fail(f"{layout_path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{layout_path} has {len(tops)} top cells")
    top = tops[0]

    regions = {}
    for name in ("TopMetal1", "TopMetal2"):
        index = layout.find_layer(*layers[name])
        region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        regions[name] = region.merged()
    # An empty TopMetal1 means that the layer numbers or the reader did not match the layout,
    # since the supply straps are drawn there.
    if regions["TopMetal1"].is_empty():
        fail(f"no TopMetal1 shapes read from {layout_path}, so its layers were not matched")

    # The wide parts are what survives shrinking by half the width limit and growing back.
    dbu = layout.dbu
    metal = regions["TopMetal2"]
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    # Shielding is off, because each wide part lies on the line that it comes from and would
    # hide every pair behind it.
    pairs = metal.separation_check(
        wide, int(round(SPACE_UM / dbu)), False, db.Metrics.Projection, None,
        int(round(RUN_UM / dbu)) + 1, None, False)
    places = sorted({pair.bbox() for pair in pairs.each()}, key=lambda box: (box.left, box.bottom))

    lines = [
        f"tm2: {layout_path}, top cell {top.name}: {metal.count()} TopMetal2 shapes "
        f"({wide.count()} wider than {WIDE_UM:g} um), {regions['TopMetal1'].count()} TopMetal1 shapes",
    ]
    for box in places[:20]:
        lines.append(
            f"  closer than {SPACE_UM:g} um within ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})"
            f" to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    if places:
        count = len(places)
        lines.append(f"FAIL tm2: TopMetal2 lines break TM2.bR in {count} place{'' if count == 1 else 's'}")
    else:
        lines.append(f"PASS tm2: no TopMetal2 lines closer than {SPACE_UM:g} um along a run over {RUN_UM:g} um")
    with open(output_path, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if places else 0)


main()
