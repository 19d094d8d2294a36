import os

import pya

platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
macros = ("fakeregfile_128x64", "fakeram7_256x32", "fakeram_256x64")
mode = os.environ["MODE"]
if mode not in ("m5m6", "m7", "eco"):
    raise ValueError("MODE must be m5m6, m7 or eco, not '%s'" % mode)

# LEF AND DEF
# Signal wires, supply wires and via cells go to datatypes 0, 10 and 20, so
# that the supply straps can be left out of the pictures.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = (
    [platform + "/lef/asap7_tech_1x_201209.lef"]
    + [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("R", "L", "SL")]
    + [platform + "/lef/%s.lef" % macro for macro in macros]
)
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.routing_datatype = 0
lefdef.special_routing_datatype = 10
lefdef.via_geometry_datatype = 20
lefdef.blockages_datatype = 4
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()
indexes = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    indexes[(info.name, info.datatype)] = index
outline = indexes[("OUTLINE", 0)]
metals = ["M%d" % level for level in range(1, 8)]
die = top.bbox_per_layer(outline)
micron = int(round(1 / layout.dbu))


def shapes(name, datatype, window=None):
    index = indexes.get((name, datatype))
    if index is None:
        return pya.Region()
    if window is None:
        return pya.Region(top.begin_shapes_rec(index))
    return pya.Region(top.begin_shapes_rec_touching(index, window)) & pya.Region(window)


# Via cells are shared by signal and supply nets, so a via counts as signal
# when its cut or pad overlaps a signal wire on the metal above or below it.
def signal_vias(cut, wires, window=None):
    level = int(cut[1:])
    metal = wires.get("M%d" % level, pya.Region()) + wires.get("M%d" % (level + 1), pya.Region())
    return shapes(cut, 20, window).overlapping(metal)


def pads(metal, wires, window=None):
    return shapes(metal, 20, window).overlapping(wires.get(metal, pya.Region()))


def macro_boxes():
    region = pya.Region()
    for macro in macros:
        cell = layout.cell(macro)
        if cell is None:
            continue
        box = cell.bbox_per_layer(outline)
        for parent in cell.each_parent_inst():
            region.insert(box.transformed(parent.child_inst().trans))
    return region


# PICTURE LAYERS
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
styles = []
width, height = 1200, 820


def draw(region, fill, frame, pattern, line=1):
    index = picture.layer(len(styles) + 1, 0)
    canvas.shapes(index).insert(region)
    styles.append((len(styles) + 1, fill, frame, pattern, line))
    return index


def frame_of(box, line=micron // 4):
    return pya.Region(box) - pya.Region(box.enlarged(-line, -line))


def fitted(box):
    if box.width() * height < box.height() * width:
        grow = (box.height() * width // height - box.width()) // 2
        return box.enlarged(grow, 0)
    grow = (box.width() * height // width - box.height()) // 2
    return box.enlarged(0, grow)


window = None
if os.environ.get("WINDOW"):
    x0, y0, x1, y1 = (float(value) for value in os.environ["WINDOW"].split())
    window = fitted(pya.Box(int(x0 * micron), int(y0 * micron), int(x1 * micron), int(y1 * micron)))

# M5 AND M6
if mode == "m5m6":
    wires = {metal: shapes(metal, 0) for metal in ("M4", "M5", "M6", "M7")}
    draw(macro_boxes(), 0xE4E4E4, 0xC4C4C4, 0)
    draw(frame_of(die), 0x9E9E9E, 0x9E9E9E, 0)
    draw(wires["M5"] + pads("M5", wires), 0x1E63C8, 0x1E63C8, 0)
    draw(wires["M6"] + pads("M6", wires), 0xE0501B, 0xE0501B, 0)
    draw(signal_vias("V4", wires) + signal_vias("V5", wires) + signal_vias("V6", wires), 0x202020, 0x202020, 0)

# M7 AND RESERVED TRACKS
# The flow's final DEF has its routing blockages deleted, so the DEF must be
# written from the routed database.
if mode == "m7":
    blockages = shapes("M7.BLK", 4)
    if blockages.is_empty():
        raise RuntimeError("no M7 routing blockages in %s, write the DEF from the routed database" % os.environ["DEF"])
    wires = {metal: shapes(metal, 0) for metal in ("M6", "M7")}
    signal = wires["M7"] + pads("M7", wires) + signal_vias("V6", wires)

    # The reserved tracks are 0.19 um apart, closer than a pixel at full die
    # size, so the die shows their hatched envelope and an inset shows the
    # tracks around the tallest M7 wire.
    envelope = blockages.sized(micron // 4, 0).sized(-micron // 4, 0)
    draw(envelope, 0xF08C00, 0xF8C880, 5)
    draw(macro_boxes(), 0xFFFFFF, 0xA8A8A8, 1)
    draw(frame_of(die), 0x9E9E9E, 0x9E9E9E, 0)
    draw(signal, 0x1A237E, 0x1A237E, 0, 2)

    # INSET
    if window is None:
        centre = max(signal.each_merged(), key=lambda polygon: polygon.bbox().height()).bbox().center()
        source = pya.Box(centre, centre).enlarged(6 * micron // 5, 4 * micron // 5)
        inset_width = die.width() * 27 // 100
        inset = pya.Box(0, 0, inset_width, inset_width * 2 // 3).moved(die.right - inset_width - 3 * micron, die.height() // 3)
        magnification = inset.width() / source.width()
        zoom = pya.ICplxTrans(magnification, 0, False, pya.Vector(inset.p1) - pya.Vector(source.p1) * magnification)
        draw(pya.Region(inset), 0xFFFFFF, 0xFFFFFF, 0)
        draw((blockages & pya.Region(source)).transformed(zoom), 0xF08C00, 0xC06000, 10)
        draw((signal & pya.Region(source)).transformed(zoom), 0x1A237E, 0x1A237E, 0)
        draw(frame_of(inset) + frame_of(source, micron // 10), 0x424242, 0x424242, 0)

# ECO LIST
if mode == "eco":
    listed_cells = set()
    listed_nets = set()
    rerouted_nets = set()
    with open(os.environ["ECO_LIST"]) as listing:
        for line in listing:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 2 or fields[0] not in ("cell", "net", "rerouted"):
                raise ValueError("%s: expected 'cell NAME', 'net NAME' or 'rerouted NAME', got '%s'" % (os.environ["ECO_LIST"], line.strip()))
            # The DEF escapes brackets, and the reader stores the plain names.
            name = fields[1].replace("\\", "")
            {"cell": listed_cells, "net": listed_nets, "rerouted": rerouted_nets}[fields[0]].add(name)

    cell_boxes = {}
    for instance in top.each_inst():
        name = instance.property(1)
        if name in listed_cells:
            cell_boxes[name] = instance.cell.bbox_per_layer(outline).transformed(instance.trans)

    net_wires = {}
    rerouted_wires = {}
    found_nets = set()
    for metal in metals:
        index = indexes.get((metal, 0))
        region = pya.Region()
        rerouted = pya.Region()
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.property(1) in listed_nets:
                    region.insert(shape.polygon)
                    found_nets.add(shape.property(1))
                elif shape.property(1) in rerouted_nets:
                    rerouted.insert(shape.polygon)
        net_wires[metal] = region
        rerouted_wires[metal] = rerouted

    missing = sorted(listed_cells - set(cell_boxes)) + sorted(listed_nets - found_nets)
    if missing:
        raise RuntimeError("not found in %s: %s" % (os.environ["DEF"], " ".join(missing)))

    if window is None:
        extent = pya.Box()
        for box in cell_boxes.values():
            extent += box
        if extent.empty():
            for region in net_wires.values():
                extent += region.bbox()
        window = fitted(extent.enlarged(15 * micron, 15 * micron))
    clip = pya.Region(window)

    outlines = pya.Region()
    for instance in top.each_overlapping_inst(window):
        box = instance.cell.bbox_per_layer(outline)
        if not box.empty():
            outlines.insert(box.transformed(instance.trans))

    other_wires = pya.Region()
    selected = pya.Region()
    neighbours = pya.Region()
    for metal in metals:
        other_wires += shapes(metal, 0, window)
        selected += net_wires[metal] + pads(metal, net_wires, window)
        neighbours += rerouted_wires[metal]
    for level in range(1, 7):
        selected += signal_vias("V%d" % level, net_wires, window)

    draw(other_wires, 0xE6E9EF, 0xE6E9EF, 0)
    draw(outlines & clip, 0xFFFFFF, 0xBDBDBD, 1)
    draw(neighbours & clip, 0xF9A825, 0xF9A825, 0)
    draw(pya.Region(list(cell_boxes.values())), 0xD81B60, 0x880E4F, 0, 2)
    draw(selected & clip, 0x00897B, 0x00695C, 0, 2)
    labels = draw(pya.Region(), 0x880E4F, 0x880E4F, 0)
    for name, box in cell_boxes.items():
        canvas.shapes(labels).insert(pya.Text(name, box.left, box.top + micron // 4))

# VIEW
view = pya.LayoutView()
view.show_layout(picture, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#880e4f")
view.clear_layers()
for number, fill, frame, pattern, line in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % number
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

if window is None:
    window = fitted(die.enlarged(micron, micron))
view.zoom_box(window.to_dtype(layout.dbu))
view.save_image(os.environ["OUT"], width, height)
