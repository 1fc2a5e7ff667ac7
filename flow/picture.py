# usage: klayout -zz -r flow/picture.py -rd gds=GDS -rd lyp=LYP -rd png=PNG
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
view.save_image(png, 960, 810)
