# ============================================================================
# gds.py  Final DEF merged with the kit's cell layouts
# ============================================================================
#
# klayout -zz -rd def_file=DEF -rd out=GDS -rd design=TOP -r flow/gds.py

import os
import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
)]
cell_gds = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("R", "L", "SL")]

# ---------------------------------------------------------------- DEF

# The LEF paths are given in full, since the technology file would look
# for them beside the DEF.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# ---------------------------------------------------------------- cells

# Standard cells take the kit's layouts. The SRAMs have none and stay
# empty boxes, as the sign-off treats them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

missing = [cell.name for cell in merged.each_cell()
           if cell.is_empty() and not cell.name.startswith("fakeram_")]
if missing:
    raise SystemExit("cells without layout: " + " ".join(sorted(missing)))
merged.write(out)
