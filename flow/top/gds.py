# ============================================================================
# gds.py  Top DEF merged with cell and partition layouts
# ============================================================================
#
# klayout -zz -rd def=DEF -rd out=GDS -rd design=TOP -rd part_lef=LEF -rd part_gds=GDS -r flow/top/gds.py

import os
import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_names = ["asap7_tech_1x_201209.lef"] + ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
lef_files = [os.path.join(platform, "lef", name) for name in lef_names] + [part_lef]
layout_files = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("R", "L", "SL")]
layout_files.append(part_gds)

# ---------------------------------------------------------------- DEF

# LEF paths are given in full, because the technology file looks for them
# beside the DEF.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files

layout = db.Layout()
layout.read(globals()["def"], options)
top = layout.cell(design)

# ---------------------------------------------------------------- cell and partition layouts

# The abstracts from LEF are emptied and refilled from the layouts, so
# every standard cell and partition carries its real geometry.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in layout_files:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

missing = sorted(cell.name for cell in merged.each_cell()
                 if cell.is_empty() and not cell.name.startswith("fakeram_"))
if missing:
    raise SystemExit("cells without layout: " + " ".join(missing))
merged.write(out)
