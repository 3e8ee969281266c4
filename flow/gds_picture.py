# Renders the merged GDS to a small PNG with the kit's layer colours.
# klayout -zz -r flow/gds_picture.py -rd gds=GDS -rd lyp=LYP -rd png=PNG -rd size=800
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
pixels = int(size)
view.save_image(png, pixels, pixels)
