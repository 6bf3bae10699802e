# Picture of the placed block: macros, cells, flops and signal pins.
# Reads the rectangles that flow/report.tcl lists (kind, x0, y0, x1, y1 in
# database units) and draws them with KLayout.
import os
import pya

layout = pya.Layout()
layout.dbu = float(os.environ['IMAGE_DBU'])
top = layout.create_cell('duc')
kinds = ['pin', 'flop', 'cell', 'macro', 'die']
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds)}
with open(os.environ['IMAGE_RECTS']) as rects:
    for line in rects:
        kind, x0, y0, x1, y1 = line.split()
        top.shapes(layers[kind]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

view = pya.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
colours = {'pin': 0xe69138, 'flop': 0xcc0000, 'cell': 0x6fa8dc, 'macro': 0xcccccc, 'die': 0xffffff}
for number, kind in enumerate(kinds):
    properties = pya.LayerPropertiesNode()
    properties.source_layer = number
    properties.source_datatype = 0
    properties.fill_color = colours[kind]
    properties.frame_color = 0x404040 if kind in ('macro', 'die') else colours[kind]
    properties.dither_pattern = 1 if kind == 'die' else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ['IMAGE_PNG'], 900, 680)
