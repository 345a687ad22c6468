# run as: klayout -zz -r flow/gds.py -rd tech=LYT -rd lefs="..." -rd cells="..." -rd def=DEF -rd top=NAME -rd out=GDS
import os
import sys

import klayout.db as db

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
# the technology names its LEF and map files relative to the DEF's folder, so they are given in full
lefdef.lef_files = lefs.split()
lefdef.map_file = os.path.join(os.path.dirname(tech), os.path.basename(lefdef.map_file))
lefdef.read_lef_with_def = False


# klayout ends a script at sys.exit with status 0, so a failure is raised as SystemExit(1)
def fail(message):
    print(f"gds: {message}", file=sys.stderr, flush=True)
    raise SystemExit(1)


layout = db.Layout()
def_path = globals()["def"]
layout.read(def_path, options)
if not layout.has_cell(top):
    fail(f"{def_path} has no cell {top}")

# abstracts from the LEF make way for the cells' own layouts
drawn = set()
for path in cells.split():
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.name in drawn and cell.name != top:
        cell.clear()
for path in cells.split():
    layout.read(path)

# every placed cell must have a layout now
empty = sorted({layout.cell(index).name for index in layout.cell(top).each_child_cell() if layout.cell(index).is_empty()})
if empty:
    fail(f"no layout for {len(empty)} cells, first {empty[0]}")

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))
result.write(out)
print(f"gds: wrote {out} with {len(list(result.each_cell()))} cells")
