"""Layout picture from a DEF, run by klayout -zz."""

import pya

# Inputs from -rd: def, lefs (space-separated), out, width
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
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
