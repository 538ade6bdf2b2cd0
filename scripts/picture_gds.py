import pya
view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# The M8 and M9 supply mesh covers the whole die, so it and its vias are left out of the picture.
hidden = {71, 72, 80, 81, 90}
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    if layer.source_layer in hidden:
        layer.visible = False
        view.set_layer_properties(iterator, layer)
    iterator.next()

view.zoom_fit()
view.save_image(png, int(width), int(height))
