# GDS merge

import os
import re
import subprocess
import sys

import klayout.db as db

# Variables come from klayout -rd
settings_path = settings  # noqa: F821
def_path = def_file  # noqa: F821
gds_path = gds_file  # noqa: F821


def read_settings(path, names):
    script = "source {%s}\n" % path + "".join('puts "[join [set %s] \\x1f]\\x1e"\n' % name for name in names)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = [record.strip("\n") for record in text.split("\x1e")[:len(names)]]
    return dict(zip(names, (value.split("\x1f") for value in values)))


values = read_settings(settings_path, ["design", "lef_files", "gds_files", "gds_allow_empty", "layer_tech"])
design = values["design"][0]
print("gds: %s from %s" % (design, def_path))

# Read the DEF with the platform's layer map
# The LEF paths are given whole, because the technology's own are relative to the DEF's folder and would drop the vias.
technology = db.Technology()
technology.load(values["layer_tech"][0])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in values["lef_files"]]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(design)
if top is None:
    sys.exit("gds: the DEF has no cell %s" % design)

# Find the cells that the kit draws
drawn = set()
for path in values["gds_files"]:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

# Replace the abstracts of drawn cells by their layout
# Cells without a drawing, such as the SRAMs, keep the pins and outline from their LEF.
cleared = 0
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in drawn:
        cell.clear()
        cleared += 1
for path in values["gds_files"]:
    layout.read(path)
print("gds: %d cells replaced by their layout" % cleared)

# Check that every placed cell has a layout
allowed = re.compile("|".join(values["gds_allow_empty"]))
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
missing = [name for name in empty if not allowed.fullmatch(name)]
if missing:
    sys.exit("gds: no layout for %s" % ", ".join(sorted(missing)[:10]))
abstracts = sorted({instance.cell.name for instance in top.each_inst() if instance.cell.name not in drawn
                    and not instance.cell.name.startswith("VIA") and not re.match(r".*_VIA\d*$", instance.cell.name)})
print("gds: abstracts kept for %s" % ", ".join(abstracts))

# Count the wiring so that lost vias show
vias = sum(1 for instance in top.each_inst() if "VIA" in instance.cell.name.upper())
print("gds: %d instances, %d of them vias" % (top.child_instances(), vias))
if vias == 0:
    sys.exit("gds: the DEF's vias were not read")

# Keep only the top cell and what it places
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design)
output_top.copy_tree(top)
output.write(gds_path)
print("gds: wrote %s" % gds_path)
