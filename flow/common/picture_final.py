# klayout -zz -r picture_final.py -rd layout_file=DEF -rd out=PNG -rd width=W -rd height=H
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

# routing layers in their own colours, lower ones lighter, cells as outlines
colours = {
    "M2": 0x9fc5e8,
    "M3": 0xb6d7a8,
    "M4": 0xf9cb9c,
    "M5": 0xe06666,
    "M6": 0x674ea7,
}
layout = view.active_cellview().layout()
for layer in view.each_layer():
    info = layout.get_info(layer.layer_index()) if layer.layer_index() >= 0 else None
    name = info.name if info else ""
    layer.visible = False
    if info and info.layer == 200:
        layer.visible = True
        layer.frame_color = 0xb0b0b0
        layer.fill_color = 0xf0f0f0
        layer.dither_pattern = 1
        continue
    base = name.split(".")[0].split(" ")[0]
    if base in colours and "PIN" not in name:
        layer.visible = True
        layer.frame_color = colours[base]
        layer.fill_color = colours[base]
        layer.dither_pattern = 0

view.zoom_fit()
view.save_image(out, int(width), int(height))
