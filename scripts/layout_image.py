"""Layout picture from a DEF, run by klayout -zz."""

import os

import pya

# Inputs from -rd: def, lefs (space-separated), out, width. The reader
# takes a relative LEF path from the DEF's folder, where the tile's
# abstract (build/dda_tile/views) is not found and the tiles come out as
# empty boxes with only a warning: every path is made absolute from the
# folder that klayout runs in, and a missing one stops the picture.
lef_files = [os.path.abspath(name) for name in lefs.split()]
missing = [name for name in lef_files if not os.path.isfile(name)]
if missing:
    raise RuntimeError(f"layout_image: missing LEF {missing[0]}")
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, "", True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
pixels = int(width)
box = view.active_cellview().cell.dbbox()
view.save_image(out, pixels, max(1, int(pixels * box.height() / box.width())))
print(f"layout_image: wrote {out}")
