"""Layout picture from a DEF, run by klayout -zz."""

import fnmatch
import os
import re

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

# Optional -rd layers: comma-separated entries "SOURCE FILL [FRAME] [WIDTH]"
# (a klayout layer source such as "OUTLINE #1..", colours as #rrggbb, the
# frame's width in pixels), drawn in order with the last on top and every
# other layer hidden. Special nets then go onto layers of their own
# (M6.SPECIAL, datatype 7), because on the routing layer the power straps
# cannot be drawn apart from the signal wires.
layer_styles = globals().get("layers", "")
if layer_styles:
    options.lefdef_config.special_routing_suffix = ".SPECIAL"
    options.lefdef_config.special_routing_datatype = 7

view = pya.LayoutView()
view.load_layout(def_file, options, "", True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Set drawn layers
# The reader numbers its layers itself, and a source given by name alone
# matches no numbered layer, so each name is looked up in the layout.
if layer_styles:
    color = re.compile(r"#[0-9a-fA-F]{6}$")
    layout = view.active_cellview().layout()
    numbers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        numbers[info.name] = f"{info.layer}/{info.datatype}"
    view.clear_layers()
    for entry in layer_styles.split(","):
        words = entry.split()
        colors = [int(word[1:], 16) for word in words if color.match(word)]
        widths = [int(word) for word in words if word.isdigit()]
        source = [word for word in words if not color.match(word) and not word.isdigit()]
        if not source or not colors or len(colors) > 2 or len(widths) > 1:
            raise RuntimeError(f"layout_image: bad layer entry '{entry.strip()}'")
        if source[0] not in numbers:
            raise RuntimeError(f"layout_image: no layer {source[0]} in {def_file}")
        node = pya.LayerPropertiesNode()
        node.source = " ".join([source[0], numbers[source[0]]] + source[1:])
        node.fill_color = colors[0]
        node.frame_color = colors[-1]
        node.dither_pattern = 0
        node.width = widths[0] if widths else 1
        view.insert_layer(view.end_layers(), node)

# Hide cells by name
# A hidden cell is still drawn as a box unless instance frames are off.
hidden = globals().get("hide_cells", "").split()
if hidden:
    view.set_config("inst-visible", "false")
    layout = view.active_cellview().layout()
    for pattern in hidden:
        cells = [cell for cell in layout.each_cell() if fnmatch.fnmatchcase(cell.name, pattern)]
        if not cells:
            raise RuntimeError(f"layout_image: no cell {pattern} in {def_file}")
        for cell in cells:
            view.hide_cell(cell.cell_index(), 0)

view.zoom_fit()
pixels = int(width)
box = view.active_cellview().cell.dbbox()
view.save_image(out, pixels, max(1, int(pixels * box.height() / box.width())))
print(f"layout_image: wrote {out}")
