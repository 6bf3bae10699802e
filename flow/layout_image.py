# Picture of the placed block: macros, cells, flops coloured by unit and
# signal pins.
# Reads the rectangles that flow/report.tcl lists (kind, x0, y0, x1, y1 in
# database units) and draws them with KLayout.
import os
import pya

layout = pya.Layout()
layout.dbu = float(os.environ['IMAGE_DBU'])
top = layout.create_cell('duc')
units = {'u_fft': 0xcc0000, 'u_window': 0xe69138, 'u_accum0': 0x38761d, 'u_accum1': 0x6aa84f,
         'u_sched': 0x674ea7, 'u_loader': 0xc27ba0, 'u_regs': 0x3d85c6, 'u_drain': 0xf1c232,
         'u_ctrl': 0x45818e, 'flop': 0x000000}
kinds = ['pin'] + list(units) + ['cell', 'macro', 'die']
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
colours = dict(units, pin=0x999999, cell=0xd9e6f2, macro=0xcccccc, die=0xffffff)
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
