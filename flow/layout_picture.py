import pya

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
view.save_image(out_file, int(width), int(height))
print(f"layout picture: wrote {out_file}")
