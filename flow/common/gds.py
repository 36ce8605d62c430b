import os
import pya

# INPUTS
# Run by klayout -zz -r with -rd def_file, lefs, gds (cell and block layouts),
# tech (the platform's .lyt) and out.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
# The reader takes relative paths from the DEF's folder, so all are made
# absolute.
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = [os.path.abspath(path) for path in gds.split()]
options.lefdef_config = config

# MERGE
# Cells and blocks come from their own layouts. A macro without one stays an
# empty cell, as a black box.
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# A block's layout brings its own copies of the library cells, which the
# reader renames NAME$1. They stay, so that the block is drawn exactly as in
# its own GDS.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
print("gds: top cell %s, %d cells, empty: %s" % (top.name, len(list(layout.each_cell())), " ".join(sorted(empty)) or "none"))
layout.write(out)
