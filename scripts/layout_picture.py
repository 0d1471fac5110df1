# Picture of the routed block for the README: openroad -python -no_init -exit scripts/layout_picture.py DB PNG
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb

database_file, png_file = sys.argv[1:3]
width_px, height_px = 1500, 1000

clock_colors = {
    "smp_clk": 0xd62728,
    "pclk": 0x2ca02c,
    "vclk": 0xff7f0e,
    "dac_clk": 0x8c3fbf,
}
cell_color = 0xb4b4b4
macro_color = 0x3f6fa8
outline_color = 0x404040

database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
scale = 1.0 / block.getDbUnitsPerMicron()

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("atsugi_pc")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(kdb.LayerInfo(len(layers) + 1, 0, name))
    return layers[name]


def box_um(rect):
    return kdb.DBox(rect.xMin() * scale, rect.yMin() * scale, rect.xMax() * scale, rect.yMax() * scale)


def add_text(name, text, x, y, height, centered=True):
    glyphs = kdb.TextGenerator.default_generator().text(text, layout.dbu, height / 0.8)
    bounds = glyphs.bbox()
    anchor_x = bounds.center().x if centered else bounds.left
    glyphs.move(round(x / layout.dbu) - anchor_x, round(y / layout.dbu) - bounds.center().y)
    top.shapes(layer(name)).insert(glyphs)


die = box_um(block.getDieArea())
top.shapes(layer("die")).insert(die)

# Standard cells
# Fill, decap and tap cells cover every row, so they are left out and the grey shows where logic sits.
filler_prefixes = ("sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap", "sky130_fd_sc_hd__tap")
cells = kdb.Region()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(filler_prefixes):
        continue
    cells.insert(box_um(inst.getBBox()).to_itype(layout.dbu))
cells.merge()
top.shapes(layer("cells")).insert(cells)

# Macros with their instance names
macro_label_size = 0.022 * die.height()
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    outline = box_um(inst.getBBox())
    top.shapes(layer("macros")).insert(outline)
    add_text("labels", inst.getName().split(".")[0], outline.center().x, outline.center().y, macro_label_size)

# Clock trunks
# A clock tree is followed from its port through every cell whose output is a net marked CLOCK, which
# takes in the stop gate. Nets that drive only flip-flops or macro pins are the leaves and are left out.
def tree_nets(port_net):
    depth = {port_net.getName(): 0}
    found = []
    pending = [port_net]
    for net in pending:
        children = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal() or iterm.getInst().getMaster().isBlock():
                continue
            for output in iterm.getInst().getITerms():
                child = output.getNet()
                if output.isOutputSignal() and child and child.getSigType() == "CLOCK":
                    children.append(child)
        if children:
            found.append((net, depth[net.getName()]))
        for child in children:
            if child.getName() not in depth:
                depth[child.getName()] = depth[net.getName()] + 1
                pending.append(child)
    return found


# The trunk, the stop gate, the root buffers and the first split are drawn wide and the deeper
# branches narrow, since smp_clk alone has some 500 branch nets.
trunk_width = 0.006 * die.height()
trunk_depth = 4
for clock in clock_colors:
    port = block.findBTerm(clock)
    if port is None or port.getNet() is None:
        sys.exit(f"layout_picture: no clock port {clock}")
    segments = kdb.Region()
    for net, depth in tree_nets(port.getNet()):
        wire = net.getWire()
        if wire is None:
            continue
        width = trunk_width if depth <= trunk_depth else 0.3 * trunk_width
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                if piece.shape.isVia():
                    continue
                wire_box = box_um(piece.shape)
                grown = wire_box.enlarged(max(0.0, (width - wire_box.width()) / 2),
                                          max(0.0, (width - wire_box.height()) / 2))
                segments.insert(grown.to_itype(layout.dbu))
    segments.merge()
    top.shapes(layer(clock)).insert(segments)

# Legend below the die
legend_y = die.bottom - 0.045 * die.height()
legend_step = die.width() / len(clock_colors)
for position, clock in enumerate(clock_colors):
    x = die.left + (position + 0.2) * legend_step
    top.shapes(layer(clock)).insert(kdb.DBox(x, legend_y - trunk_width, x + 0.12 * legend_step, legend_y + trunk_width))
    add_text("legend", clock, x + 0.16 * legend_step, legend_y, macro_label_size, centered=False)

# Drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()

styles = [
    ("die", 0xf4f4f4, outline_color, 1),
    ("cells", cell_color, cell_color, 0),
    ("macros", macro_color, 0x1f3f6a, 1),
] + [(clock, color, color, 0) for clock, color in clock_colors.items()] + [
    ("labels", 0xffffff, 0xffffff, 0),
    ("legend", 0x000000, 0x000000, 0),
]
for name, fill, frame, line in styles:
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layers[name])
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.frame_color = frame
    node.width = line
    node.dither_pattern = 0
    node.fill_color = fill
    node.name = name
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_box(kdb.DBox(die.left, legend_y - 0.04 * die.height(), die.right, die.top).enlarged(0.01 * die.width()))
view.save_image_with_options(png_file, width_px, height_px, 0, 2, 0, kdb.DBox(), False)
print(f"layout_picture: {png_file} from {database_file}")
