import argparse
import pathlib
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

platform = pathlib.Path(args.platform)
lef_dir = platform / "lef"
gds_dir = platform / "gds"

# LAYER MAP AND LEF FILES
# The platform's technology file names its LEF relative to the folder of the
# DEF, and a DEF streamed from elsewhere would lose its vias. Every LEF is
# given here by its full path instead.
technology = db.Technology()
technology.load(str(platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [str(lef_dir / name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram7_256x256.lef",
    "fakeram7_64x256.lef",
)]
lefdef.read_lef_with_def = False

# CELL LAYOUTS
# Standard cells take their GDS from the kit. The SRAMs have none and keep
# their LEF abstract, so sign-off treats them as black boxes.
cell_layouts = []
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds",
             "asap7sc7p5t_28_R_220121a.gds"):
    layout = db.Layout()
    layout.read(str(gds_dir / name))
    cell_layouts.append(layout)
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 0
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(args.def_file, options)

# CHECKS
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no top cell {args.top} in {args.def_file}")
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("fakeram7_"):
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: cells without a layout: {' '.join(sorted(set(missing))[:20])}")

via_count = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA") or "_via" in cell.name.lower())
print(f"gds: {layout.cells()} cells, {via_count} via cells, top {top.name}")

layout.write(args.out)
