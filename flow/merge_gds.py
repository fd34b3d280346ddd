import klayout.db as db

# Faults are raised as RuntimeError, because klayout -r ends with status 0 on a SystemExit that
# carries a message.

technology = db.Technology()
technology.load(layer_technology)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.map_file = layer_map
config.read_lef_with_def = False

# cell and macro layouts
# The DEF names every cell that these libraries hold, so each instance takes the drawn cell in
# place of its LEF view.
layouts = []
drawn = set()
for path in gds_files.split():
    library = db.Layout()
    library.read(path)
    layouts.append(library)
    drawn.update(cell.name for cell in library.each_cell())
config.macro_layouts = layouts

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top.name != top_name:
    raise RuntimeError(f"top cell is {top.name}, expected {top_name}")

missing = set()
for index in top.each_child_cell():
    name = layout.cell(index).name
    if name.startswith("VIA_") or name in drawn:
        continue
    missing.add(name)
if missing:
    raise RuntimeError(f"cells without a drawn layout: {' '.join(sorted(missing))}")

# pin shapes
# Pins stand on the pin purpose (datatype 2). Any part of a pin that the drawn metal (datatype 0)
# does not cover is copied onto it, since the rule decks and the extraction read only drawn metal.
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 2:
        continue
    pin = db.Region(top.shapes(layout.layer(info)))
    metal_layer = layout.layer(info.layer, 0)
    metal = db.Region(top.shapes(metal_layer))
    bare = pin - metal
    if not bare.is_empty():
        top.shapes(metal_layer).insert(bare)
        copied += bare.count()
print(f"pin shapes copied to drawn metal: {copied}")

layout.write(gds_file)
print(f"wrote {gds_file}: {len(list(top.each_inst()))} instances")
