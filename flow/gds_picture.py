# Picture of a level's merged GDS for the documents, from KLayout in batch mode
# Variables: gds, lyp, image, width (pixels)
import klayout.lay as lay

width = int(width) if "width" in globals() else 1200
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()

# Rails, straps and cell insides hide the routing at this scale
hidden_layers = {"Activ", "GatPoly", "Cont", "NWell", "pSD", "nSD", "Metal1", "Via1", "TopMetal1", "TopVia1"}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    if any(props.source.startswith(name) or props.name.startswith(name) for name in hidden_layers):
        props.visible = False
        view.set_layer_properties(layer, props)
    layer.next()

box = view.cellview(0).layout().top_cell().dbbox()
height = max(1, int(round(width * box.height() / box.width())))
view.zoom_box(box)
view.save_image(image, width, height)
print(f"wrote {image} ({width} x {height})")
