# README picture of the block from the rectangles of flow/release_image.tcl
import os
import pya

units = [
    ('u_fft', 'FFT engine', 0xe15759),
    ('u_sched', 'scheduler', 0x4e79a7),
    ('u_loader', 'loader', 0xb07aa1),
    ('u_window', 'window', 0xf28e2b),
    ('u_accum0', 'accumulator 0', 0x59a14f),
    ('u_accum1', 'accumulator 1', 0x9bd48c),
    ('u_drain', 'drain', 0xedc948),
    ('u_regs', 'AHB registers', 0x76b7b2),
    ('u_ctrl', 'control', 0x9c755f),
]
others = [
    ('repair', 'repair buffers, no unit', 0xbab0ac),
    ('clock_cell', 'clock gates, leaves, switches', 0x6b6b6b),
]
unit_colours = {key: colour for key, _, colour in units + others}

# Prefixes outside the units: the clock switches and reset synchronizers
# join the clock cells, and the tie cells of the memory wrappers and the
# few cells that no unit reached go neutral
def group_of(name):
    if name in unit_colours:
        return name
    if name.startswith(('u_core_', 'u_smp_', 'u_ahb_')):
        return 'clock_cell'
    return 'repair'

layout = pya.Layout()
rects = open(os.environ['RELEASE_IMAGE_RECTS']).read().split('\n')
layout.dbu = 1.0 / float(rects[0].split()[1])
um = int(round(1.0 / layout.dbu))
top = layout.create_cell('duc')

# Clock roots: the trunk and tree buffers and their wires in one colour
roots = [('core', 'core clock trunk and tree', 0x000000), ('smp', 'sample clock trunk and tree', 0xc000c0),
         ('ahb', 'AHB clock trunk', 0x0aa0e6)]

# Drawing order: the last layer in the view's list is drawn on top
kinds = ['die', 'core'] + [key for key, _, _ in units + others][::-1] + ['macro', 'macro_frame']
for prefix in ('wire', 'tap', 'trunk'):
    kinds += [prefix + '_' + root for root, _, _ in roots[::-1]]
kinds.append('text')
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds)}
regions = {kind: pya.Region() for kind in kinds}
macros = []
die = None
for line in rects[1:]:
    fields = line.split()
    if not fields:
        continue
    kind, name = fields[0], fields[1]
    x0, y0, x1, y1 = (int(value) for value in fields[2:6])
    box = pya.Box(x0, y0, x1, y1)
    centre = pya.Box(box.center(), box.center())
    if kind == 'die':
        die = box
        regions['die'].insert(box)
    elif kind == 'core':
        regions['core'].insert(box)
    elif kind == 'macro':
        macros.append((name, box))
        regions['macro'].insert(box)
    elif kind == 'wire':
        regions['wire_' + name].insert(pya.Path([pya.Point(x0, y0), pya.Point(x1, y1)], int(1.4 * um), int(0.7 * um), int(0.7 * um)).polygon())
    elif name.startswith('trunk_'):
        regions[name].insert(centre.enlarged(int(3.2 * um)))
    elif name.startswith('tap_'):
        regions[name].insert(centre.enlarged(int(2.0 * um)))
    else:
        regions[group_of(name)].insert(box)

# KLayout ends with status 0 on SystemExit, so a missing part raises
missing = [part for part, found in (('die', die), ('macros', macros), ('core clock trunk wires', not regions['wire_core'].is_empty()),
                                    ('sample clock trunk wires', not regions['wire_smp'].is_empty())) if not found]
if missing:
    raise RuntimeError('no %s in %s' % (', '.join(missing), os.environ['RELEASE_IMAGE_RECTS']))

# Text as polygons, so that it reads the same at any size. The font's
# capitals are 0.7 um high at magnification 1.
font = pya.TextGenerator.default_generator()

def text_shape(text, height):
    return font.text(text, layout.dbu, height / 0.7)

def label(text, x, y, height, rotate=False):
    shape = text_shape(text, height)
    if rotate:
        shape.transform(pya.Trans(pya.Trans.R90))
    box = shape.bbox()
    shape.move(int(x - box.center().x), int(y - box.center().y))
    regions['text'].insert(shape)

# Macros, labelled by instance
for name, box in macros:
    regions['macro_frame'].insert(pya.Region(box) - pya.Region(box.enlarged(int(-0.8 * um))))
    label(name.replace('u_', ''), box.center().x, box.center().y, 7.0, rotate=True)

# Die size and a scale bar below the die
width_um = die.width() * layout.dbu
height_um = die.height() * layout.dbu
title = text_shape('duc on ASAP7, die %.1f x %.1f um' % (width_um, height_um), 6.5)
title.move(die.left, die.bottom - 16 * um)
regions['text'].insert(title)
bar_y = die.bottom - 16 * um + title.bbox().height() // 2
bar_x = die.right - 50 * um
regions['text'].insert(pya.Box(bar_x, bar_y - int(0.8 * um), die.right, bar_y + int(0.8 * um)))
for x in (bar_x, die.right):
    regions['text'].insert(pya.Box(x - int(0.8 * um), bar_y - 3 * um, x + int(0.8 * um), bar_y + 3 * um))
label('50 um', bar_x - 20 * um, bar_y, 6.5)

# Legend right of the die
swatch = 9 * um
step = 15 * um
legend_x = die.right + 14 * um
legend_y = die.top - swatch

def legend_entry(text):
    global legend_y
    shape = text_shape(text, 6.5)
    shape.move(legend_x + swatch + 5 * um, legend_y + (swatch - shape.bbox().height()) // 2)
    regions['text'].insert(shape)
    legend_y -= step

for key, text, _ in units + others:
    regions[key].insert(pya.Box(legend_x, legend_y, legend_x + swatch, legend_y + swatch))
    legend_entry(text)
box = pya.Box(legend_x, legend_y, legend_x + swatch, legend_y + swatch)
regions['macro'].insert(box)
regions['macro_frame'].insert(pya.Region(box) - pya.Region(box.enlarged(int(-0.8 * um))))
legend_entry('SRAM macro')
for root, text, _ in roots:
    middle = legend_y + swatch // 2
    regions['wire_' + root].insert(pya.Box(legend_x - 2 * um, middle - int(0.7 * um), legend_x + swatch + 2 * um, middle + int(0.7 * um)))
    regions['trunk_' + root].insert(pya.Box(legend_x, legend_y, legend_x + swatch, legend_y + swatch).enlarged(int(-1.3 * um)))
    legend_entry(text)
regions['tap_core'].insert(pya.Box(legend_x, legend_y, legend_x + swatch, legend_y + swatch).enlarged(int(-2.5 * um)))
legend_entry('clock tap buffer')

# View and image
for kind in kinds:
    top.shapes(layers[kind]).insert(regions[kind].merged())

view = pya.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
colours = dict(unit_colours, text=0x000000, macro=0xd4d4d4, macro_frame=0x404040, core=0xf2f2f2, die=0xffffff)
frames = dict(die=0x404040)
for root, _, colour in roots:
    colours.update({'wire_' + root: colour, 'trunk_' + root: colour, 'tap_' + root: 0xffffff})
    frames.update({'trunk_' + root: 0xffffff, 'tap_' + root: colour})
for number, kind in enumerate(kinds):
    properties = pya.LayerPropertiesNode()
    properties.source_layer = number
    properties.source_datatype = 0
    properties.fill_color = colours[kind]
    properties.frame_color = frames.get(kind, colours[kind])
    properties.dither_pattern = 0
    properties.width = 2 if kind.startswith(('tap_', 'trunk_')) else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

frame = (die + regions['text'].bbox() + regions['wire_core'].bbox()).enlarged(6 * um)
view.save_image_with_options(os.environ['RELEASE_IMAGE_PNG'], 1200, round(1200 * frame.height() / frame.width()),
                             0, 3, 0, frame.to_dtype(layout.dbu), False)
