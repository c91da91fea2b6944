# the routed top streamed with the kit's layer map: the kit's cells from its
# GDS and the slices from the slice's own GDS, which holds the fakeram macros
# as empty cells under their names, as the platform has no layout of them
import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macros = ["fakeram_256x64", "fakeram7_64x256", "fakeram_32x46"]

# the 1.0 GHz design has RVT and LVT cells only, and a speed grade's threshold swap
# brings SLVT cells, whose views are read only where the DEF names them
with open(def_file) as design:
    thresholds = ["R", "L", "SL"] if "_ASAP7_75t_SL " in design.read() else ["R", "L"]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] \
    + sorted(sum((glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_*.lef" % vt)) for vt in thresholds), [])) \
    + [os.path.abspath(slice_lef)]
lefdef.macro_layout_files = sorted(sum((glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_*.gds" % vt)) for vt in thresholds), [])) \
    + [os.path.abspath(slice_gds)]
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    raise RuntimeError("expected one top cell, found %d" % len(top))

# every cell but the macros must have come with a layout; klayout ends with
# exit 0 after sys.exit, so a fault is raised instead
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.name not in macros and cell.cell_index() != top[0].cell_index()]
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(empty)[:10]))
slices = layout.cell("bisf_slice")
if slices is None or slices.is_empty():
    raise RuntimeError("the slice has no layout")

layout.write(gds_file)
print("wrote %s: top %s, %d cells" % (gds_file, top[0].name, layout.cells()))
