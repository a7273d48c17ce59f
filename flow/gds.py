import os
import re
import sys

import klayout.db as db

build = os.environ["BUILD_DIR"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
def_path = os.path.join(build, "final.def")
top_name = "dsb"

# the fakeregfile has a LEF but no layout in the platform
allow_empty = re.compile(r"fakeregfile_64x64$")

# The .lyt names its technology LEF relative to the DEF's folder. Where that LEF is not found, the vias that
# it defines are dropped with a warning only, so it is given here with an absolute path. Without the cells'
# LEFs the reader knows no cell's size and places every flipped row (FS) one row height too low.
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_64x64.lef",
    )
]

layout = db.Layout()
layout.read(def_path, options)
if not layout.has_cell(top_name):
    sys.exit(f"gds: no cell {top_name} in {def_path}")

# cells from the DEF are outlines; the kit's layouts replace them, while the DEF's own vias stay
top_index = layout.cell(top_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# only the block's own tree, without the rest of the kit's libraries
final = db.Layout()
final.dbu = layout.dbu
top = final.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout, allowed")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1

# every via of the technology LEF that the DEF uses must be a cell of the layout
with open(tech_lef) as lef:
    lef_vias = re.findall(r"^VIA (\S+)", lef.read(), re.M)
used = set()
via_pattern = re.compile(r"\b(" + "|".join(map(re.escape, lef_vias)) + r")\b")
with open(def_path) as def_file:
    for line in def_file:
        used.update(via_pattern.findall(line))
for name in sorted(used):
    if not final.has_cell(f"VIA_{name}"):
        print(f"gds: ERROR via {name} of the DEF is missing")
        errors += 1

# cut shapes of V1 to V8 outside the kit's cells: the routing's and the grid's vias
kit_cell = re.compile(r".*_ASAP7_75t_(R|L|SL)$")
vias = {}
for index, number in enumerate((21, 25, 35, 45, 55, 65, 75, 85), start=1):
    count = 0
    layer = final.find_layer(number, 0)
    if layer is not None:
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            if not kit_cell.match(shapes.cell().name):
                count += 1
            shapes.next()
    vias[f"V{index}"] = count

lines = [
    f"top cell {top.name}",
    f"cell definitions {final.cells()}",
    f"instances in the top cell {top.child_instances()}",
    "technology vias used by the DEF " + (" ".join(sorted(used)) or "none"),
    "cuts " + ", ".join(f"{name} {count}" for name, count in vias.items()),
    f"errors {errors}",
]
with open(os.path.join(build, "reports", "gds.txt"), "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(f"gds: {line}" for line in lines))

if errors or sum(vias.values()) == 0:
    sys.exit("gds: the layout is incomplete, so no GDS is written")

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
final.write(os.path.join(build, "final.gds"), save)
