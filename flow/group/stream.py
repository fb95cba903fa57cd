import os
import re
import subprocess
import sys

import klayout.db as db


def setting(name):
    script = f"source flow/settings.tcl; puts [join ${name} \\n]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return result.stdout.split()


# LEF AND DEF
# The platform's technology gives the layer map. Every LEF is named with its full
# path, since the technology's own paths count from the DEF's folder and would drop
# the vias. The tile comes in by its abstract.
technology = db.Technology()
technology.load(setting("layer_map")[0])
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = setting("tech_lef") + setting("cell_lefs") + [os.path.abspath(os.environ["LAYOUT_TILE_LEF"])]

# CELL LAYOUTS
# Kit cells come from the kit's GDS and the tile from its own, and all stay instances.
libraries = []
for path in setting("cell_gds") + [os.path.abspath(os.environ["LAYOUT_TILE_GDS"])]:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
tile = libraries[-1].top_cell().name
config.macro_resolution_mode = 2
config.macro_layouts = libraries

layout = db.Layout()
layout.read(os.environ["LAYOUT_DEF"], options)

# The tile's GDS brings its own copies of the kit cells, which the reader renames. Its
# instances go back to the kit's cell of the same name, so every kit cell appears once.
# Changing an instance in place moves the others in its cell, so each parent's
# instances of the copy are taken out as plain arrays, and put back on the kit's cell
# once the copy and its instances are deleted.
kit_cells = {cell.name for library in libraries[:-1] for cell in library.each_cell()}
merged = 0
for cell in list(layout.each_cell()):
    match = re.fullmatch(r"(.+)\$\d+", cell.name)
    if not match or match.group(1) not in kit_cells or not layout.has_cell(match.group(1)):
        continue
    original = layout.cell(match.group(1)).cell_index()
    copies = []
    for parent in {instance.parent_cell_index() for instance in cell.each_parent_inst()}:
        for instance in layout.cell(parent).each_inst():
            if instance.cell_index == cell.cell_index():
                copies.append((parent, instance.cell_inst.dup(), instance.prop_id))
    layout.delete_cell(cell.cell_index())
    for parent, array, properties in copies:
        array.cell_index = original
        layout.cell(parent).insert(array, properties)
    merged += 1

# CHECKS
top = layout.top_cell()
tile_cells = [instance.cell for instance in top.each_inst() if instance.cell.name == tile]
if len(tile_cells) != 8 or any(cell.is_empty() for cell in tile_cells):
    sys.exit(f"expected eight tiles with their layout, found {len(tile_cells)}")
drawn = libraries[-1].top_cell().child_instances()
if tile_cells[0].child_instances() != drawn:
    sys.exit(f"the tile holds {tile_cells[0].child_instances()} instances, its own GDS {drawn}")
sram_masters = set(setting("macro_masters"))
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.name not in sram_masters)
if empty:
    sys.exit(f"cells without layout: {', '.join(empty[:10])}")
renamed = sorted(cell.name for cell in layout.each_cell() if re.fullmatch(r".+\$\d+", cell.name))
vias = [cell.name for cell in layout.each_cell() if cell.name.startswith(config.via_cellname_prefix)]
if not vias:
    sys.exit("no via cells: the technology LEF was not read")
instances = sum(1 for _ in top.each_inst())
print(f"Stream: {top.name} with {instances} instances, {layout.cells()} cells, {len(vias)} vias,"
      f" {merged} copies of kit cells merged, {len(renamed)} tile cells renamed")

# WRITE
# Without time stamps, so that the same DEF always gives the same GDS, byte for byte.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(os.environ["LAYOUT_GDS"], save)
