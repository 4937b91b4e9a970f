# Layout picture of the streamed GDS, drawn by KLayout in batch mode.
# Variables (-rd): gds_file, layer_properties, width, height, out_file, and optionally layers, a space-separated
# list of layer/datatype pairs to show. With layers given, every other layer is hidden, so that the supply
# straps on the top metals do not cover the signal routing.
import pya

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_properties)
shown = set(globals().get("layers", "").split())
if shown:
    layer_iter = view.begin_layers()
    while not layer_iter.at_end():
        node = layer_iter.current()
        source = node.source.split("@")[0]
        node.visible = source in shown
        view.set_layer_properties(layer_iter, node)
        layer_iter.next()
view.max_hier()
view.zoom_fit()
view.save_image(out_file, int(width), int(height))
print(f"layout picture: wrote {out_file}")
