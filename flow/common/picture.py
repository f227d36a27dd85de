# klayout -zz -r picture.py -rd layout_file=DEF -rd out=PNG -rd width=W -rd height=H
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
config.read_lef_with_def = True
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")

# cells as outlines, macros and pins as fill, metals above M4 faint
layout = view.active_cellview().layout()
for layer in view.each_layer():
    info = layout.get_info(layer.layer_index()) if layer.layer_index() >= 0 else None
    name = info.name if info else ""
    layer.visible = False
    if info and info.layer == 200:
        layer.visible = True
        layer.frame_color = 0x3050a0
        layer.fill_color = 0xc8d4f0
        layer.dither_pattern = 1
    elif name.startswith(("M5", "M6", "M7")) and "PIN" not in name:
        layer.visible = True
        layer.transparent = True
        layer.dither_pattern = 2

view.zoom_fit()
view.save_image(out, int(width), int(height))
