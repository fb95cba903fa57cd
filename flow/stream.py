import os
import subprocess
import sys

import klayout.db as db


def setting(name):
    script = f"source flow/settings.tcl; puts [join ${name} \\n]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return result.stdout.split()


# LEF AND DEF
# The platform's technology gives the layer map: drawn shapes on datatype 0, pins on
# 251 and labels on 2. Every LEF is named with its full path, since the technology's
# own paths count from the DEF's folder and would drop the vias.
technology = db.Technology()
technology.load(setting("layer_map")[0])
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = setting("tech_lef") + setting("cell_lefs") + setting("macro_lefs")

# CELL LAYOUTS
# Cells come from the kit's GDS and stay instances. The SRAMs have no layout in the
# kit and are left as empty cells of their own.
libraries = []
for path in setting("cell_gds"):
    library = db.Layout()
    library.read(path)
    libraries.append(library)
config.macro_resolution_mode = 2
config.macro_layouts = libraries

layout = db.Layout()
layout.read(os.environ["LAYOUT_DEF"], options)

# CHECKS
top = layout.top_cell()
sram_masters = set(setting("macro_masters"))
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.name not in sram_masters)
if empty:
    sys.exit(f"cells without layout: {', '.join(empty[:10])}")
vias = [cell.name for cell in layout.each_cell() if cell.name.startswith(config.via_cellname_prefix)]
if not vias:
    sys.exit("no via cells: the technology LEF was not read")
instances = sum(1 for _ in top.each_inst())
print(f"Stream: {top.name} with {instances} instances, {layout.cells()} cells, {len(vias)} vias")

# WRITE
# Without time stamps, so that the same DEF always gives the same GDS, byte for byte.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(os.environ["LAYOUT_GDS"], save)
