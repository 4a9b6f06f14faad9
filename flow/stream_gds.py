import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the layouts of its cells and macros.")
parser.add_argument("technology", help="KLayout technology file (.lyt) with its LEF/DEF layer map")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells and macros")
parser.add_argument("--allow-empty", default="", help="names of cells that may have no layout")
arguments = parser.parse_args()

technology = db.Technology()
technology.load(arguments.technology)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = arguments.lef
config.read_lef_with_def = False
config.map_file = os.path.join(os.path.dirname(os.path.abspath(arguments.technology)), config.map_file)
# every cell takes its drawn layout from the GDS files, not its LEF abstract
config.macro_resolution_mode = 2
config.macro_layout_files = arguments.cells

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# a cell of the DEF with nothing drawn means a missing GDS
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        empty.append(cell.name)
if empty:
    sys.exit(f"stream_gds: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

layout.write(arguments.gds_file)
print(f"stream_gds: {top.name} with {len(list(top.each_inst()))} instances and {len(list(top.called_cells()))} cells, {arguments.gds_file}")
