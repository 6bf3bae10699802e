# Picture of the routed block from its GDS
# ROUTE_GDS, ROUTE_LYP and ROUTE_PNG come from make.
import os
import pya

view = pya.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'false')
view.load_layout(os.environ['ROUTE_GDS'], True)
view.load_layer_props(os.environ['ROUTE_LYP'])
view.max_hier()

# Signal layers M2 to M4 alone: M5 to M7 carry mostly the power grid, and the
# wells, implants and cell boundaries of the full set hide the wires.
colours = {20: 0x3d85c6, 30: 0xcc0000, 40: 0x38761d}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    properties.visible = properties.source_layer in colours and properties.source_datatype == 0
    if properties.visible:
        properties.fill_color = colours[properties.source_layer]
        properties.frame_color = colours[properties.source_layer]
        properties.dither_pattern = 0
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_fit()
view.save_image(os.environ['ROUTE_PNG'], 1400, 1000)
