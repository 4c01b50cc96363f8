# LAYOUT PICTURE
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# By default signal routing and the power mesh would hide the placement: show cells, macros, rails and pins.
# A routed stage names its layers with -rd layers="...".
try:
    shown = tuple(layers.split())
except NameError:
    shown = ("M1", "M2", "M4", "OUTLINE", "PR_bndry", "Pin")
for layer in view.each_layer():
    layer.visible = any(key in layer.name or key in layer.source for key in shown)

view.zoom_fit()
view.save_image(png, 1200, 1600)
