"""The final DEF as GDS with the cells' own layouts, run in KLayout with -rd kit_file, def_file and out."""

import re
import sys

import pya


def kit_settings(path):
    """The lists and paths that the technology set-up wrote, by name."""
    settings = {}
    with open(path) as handle:
        for name, braced, plain in re.findall(r"^set (\w+) (?:\{(.*)\}|(\S+))$", handle.read(), re.M):
            settings[name] = braced.split() if braced or not plain else [plain]
    return settings


kit = kit_settings(kit_file)
lefs = kit["tech_lef"] + kit["cell_lefs"] + kit["macro_lefs"]

technology = pya.Technology()
technology.load(kit["layout_tech"][0])
options = technology.load_layout_options
# The LEF paths of the kit's .lyt count from the DEF's folder, so every LEF is named here in
# full; without them the routing's vias are lost with a warning only.
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

libraries = []
for path in kit["cell_gds"] + kit["macro_gds"]:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

# cells of the LEF macros; the rest are vias, which the DEF reader draws itself
macros = set()
for path in lefs:
    with open(path) as handle:
        macros.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))

# Changes are gathered so that the top cell's bounds are worked out once, not after every cell.
missing = []
empty = []
merged = 0
layout.start_changes()
for cell in list(layout.each_cell()):
    if cell.name not in macros:
        continue
    source = None
    for library in libraries:
        if library.has_cell(cell.name):
            source = library.cell(cell.name)
            break
    if source is None:
        if cell.name in kit["macro_cells"]:
            cell.clear()
            empty.append(cell.name)
        else:
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    merged += 1
layout.end_changes()

if missing:
    print(f"gds_merge: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
    sys.exit(1)

# without timestamps, so that the same layout gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"gds_merge: {merged} cells from {len(libraries)} libraries, top cell {top.name}, written to {out}")
if empty:
    print(f"gds_merge: macros without a layout, left empty: {', '.join(sorted(empty))}")
