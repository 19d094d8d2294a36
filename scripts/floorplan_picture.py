import collections
import os
import re
import sys

# UNITS
# In the flat netlist the registers keep their unit's instance name as a
# prefix, one level deep or two for a generate block. The logic cells that ABC
# made are only numbered, so they take the unit of the cells they connect to.
UNITS = [
    ("pipe0", r"u_pipe0\.", "Filter pipe 0", 0x4E79A7),
    ("pipe1", r"u_pipe1\.", "Filter pipe 1", 0xA0CBE8),
    ("lane0", r"gen_lane\[0\]\.", "Lane 0", 0xF28E2B),
    ("lane1", r"gen_lane\[1\]\.", "Lane 1", 0xE15759),
    ("lane2", r"gen_lane\[2\]\.", "Lane 2", 0xFF9DA7),
    ("lane3", r"gen_lane\[3\]\.", "Lane 3", 0xFFBE7D),
    ("broadcast", r"u_broadcast\.", "Broadcast", 0xEDC948),
    ("window", r"u_window_loader\.", "Window loader", 0x59A14F),
    ("source", r"u_source_loader\.", "Source loader", 0xB07AA1),
    ("mask", r"u_mask_loader\.", "Mask loader", 0xD4A6C8),
    ("wrappers", r"(gen_bank\[\d+\]|gen_mask\[\d+\]|u_source_ram)\.", "SRAM wrappers", 0x79706E),
    ("command", r"u_cmd\.", "Command", 0x9C755F),
    ("result", r"u_result\.", "Result", 0x499894),
    ("ring", r"(u_ring_node|u_config_sync|u_ring_reset_sync)\.", "Ring and crossing", 0x86BCB6),
    ("stall", r"(u_stall|u_reset_sync)\.", "Stall and reset", 0xB6992D),
]
UNASSIGNED = ("other", "No unit", 0xC8C8C8)

# Nets above this many pins (clock, resets, scan enable, stall copies) would
# tie every unit together, so the unit search does not cross them.
FANOUT_LIMIT = 24

# PIN GROUPS
PIN_GROUPS = [
    ("ref_", r"ref_", 0x1F4E79),
    ("src_", r"src_", 0x7B3294),
    ("mask_", r"mask_", 0xC2185B),
    ("cmd_", r"cmd_", 0x6D4C41),
    ("res_", r"res_", 0x00695C),
    ("ring_", r"ring_", 0x2E7D32),
    ("scan_", r"scan_", 0x455A64),
    ("rst_n", r"rst_n$", 0xEF6C00),
    ("clk", r"clk$", 0xD50000),
]

MACRO_NAMES = [
    (r"gen_bank\[(\d+)\]\.u_ref(\d+)\.", "ref{1} bank{0}"),
    (r"gen_mask\[(\d+)\]\.u_mask_ram\.", "mask{0}"),
    (r"u_source_ram\.", "source"),
]


def unit_of(name):
    for key, pattern, _, _ in UNITS:
        if re.match(pattern, name):
            return key
    return None


def clean(name):
    return name.replace("\\", "")


def is_standard_cell(master):
    return master.isCore() and master.getType() not in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")


# UNIT ASSIGNMENT
# Returns the unit of each instance by id, named or reached through the nets
# (macros too), and the number named.
def assign_units(block, cells):
    units = {}
    for inst in cells:
        unit = unit_of(clean(inst.getName()))
        if unit:
            units[inst.getId()] = unit
    named = len(units)
    neighbours = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        iterms = net.getITerms()
        if len(iterms) > FANOUT_LIMIT:
            continue
        members = {iterm.getInst().getId() for iterm in iterms}
        if len(members) > 1:
            neighbours.append(members)

    # Each round gives an unassigned cell the most common unit among its
    # assigned neighbours, so a cell takes the unit nearest to it in the netlist.
    while True:
        votes = collections.defaultdict(collections.Counter)
        for members in neighbours:
            found = [units[member] for member in members if member in units]
            if not found:
                continue
            for member in members:
                if member not in units:
                    votes[member].update(found)
        if not votes:
            break
        for member, counter in votes.items():
            units[member] = min(counter.items(), key=lambda item: (-item[1], item[0]))[0]
    return units, named


# DUMP
# Runs under openroad -python, which has odb but no KLayout.
def dump(odb_path, text_path):
    import odb

    if not os.path.isfile(odb_path):
        raise SystemExit("no database %s" % odb_path)
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    scale = 1.0 / block.getDbUnitsPerMicron()

    def box_text(box):
        return "%.3f %.3f %.3f %.3f" % tuple(scale * value for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    lines = ["database %s" % os.path.basename(odb_path)]
    lines.append("die %s" % box_text(block.getDieArea()))

    # Macros and their pin edge
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            centres = []
            for iterm in inst.getITerms():
                if iterm.getSigType() == "SIGNAL":
                    pin_box = iterm.getBBox()
                    centres.append((pin_box.xMin() + pin_box.xMax()) / 2)
            if not centres:
                raise SystemExit("macro %s has no signal pins" % inst.getName())
            middle = sum(centres) / len(centres)
            side = "west" if middle < (box.xMin() + box.xMax()) / 2 else "east"
            lines.append("macro %s %s %s %s" % (clean(inst.getName()), master.getName(), box_text(box), side))
        elif is_standard_cell(master):
            cells.append(inst)
    unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
    if unplaced:
        raise SystemExit("%d cells are not placed, %s the first" % (len(unplaced), unplaced[0]))

    # Unit of every cell
    units, named = assign_units(block, cells)
    reached = len(units) - named
    for inst in cells:
        lines.append("cell %s %s" % (units.get(inst.getId(), UNASSIGNED[0]), box_text(inst.getBBox())))
    lines.append("cells %d named %d reached %d" % (len(cells), named, reached))

    # Macro clock gates and the pins they drive
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.getSigType() != "CLOCK" or net is None:
                continue
            for driver in net.getITerms():
                gate = driver.getInst()
                if driver.isOutputSignal() and gate.getMaster().getName().startswith("ICG"):
                    gate_box = gate.getBBox()
                    pin_box = iterm.getBBox()
                    lines.append("gate %s %.3f %.3f %.3f %.3f" % (
                        clean(gate.getName()), scale * (gate_box.xMin() + gate_box.xMax()) / 2,
                        scale * (gate_box.yMin() + gate_box.yMax()) / 2,
                        scale * (pin_box.xMin() + pin_box.xMax()) / 2, scale * (pin_box.yMin() + pin_box.yMax()) / 2))

    # Ports
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                lines.append("pin %s %s" % (clean(bterm.getName()), box_text(box)))

    with open(text_path, "w") as output:
        output.write("\n".join(lines) + "\n")


# READ BACK
def read(text_path):
    design = {"macros": [], "cells": [], "pins": [], "gates": []}
    with open(text_path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            kind = fields[0] if fields else ""
            try:
                if kind == "database" and len(fields) == 2:
                    design["database"] = fields[1]
                elif kind == "die" and len(fields) == 5:
                    design["die"] = [float(value) for value in fields[1:]]
                elif kind == "macro" and len(fields) == 8:
                    design["macros"].append((fields[1], fields[2], [float(value) for value in fields[3:7]], fields[7]))
                elif kind == "cell" and len(fields) == 6:
                    design["cells"].append((fields[1], [float(value) for value in fields[2:]]))
                elif kind == "cells" and len(fields) == 6:
                    design["counts"] = (int(fields[1]), int(fields[3]), int(fields[5]))
                elif kind == "gate" and len(fields) == 6:
                    design["gates"].append((fields[1], [float(value) for value in fields[2:]]))
                elif kind == "pin" and len(fields) == 6:
                    design["pins"].append((fields[1], [float(value) for value in fields[2:]]))
                else:
                    raise ValueError
            except ValueError:
                raise SystemExit("%s:%d: cannot read %r" % (text_path, number, line.rstrip()))
    for key in ("database", "die", "counts"):
        if key not in design:
            raise SystemExit("%s has no %s line" % (text_path, key))
    for key in ("macros", "cells", "pins"):
        if not design[key]:
            raise SystemExit("%s lists no %s" % (text_path, key))
    return design


# PALETTE PNG
# The viewer writes 24-bit colour, three times the size of an indexed image.
# The 256 most common colours keep their value, and the few edge pixels of
# antialiasing beyond them take the nearest one.
def write_png(pixels, png_path, notes):
    import struct
    import zlib

    width, height = pixels.width(), pixels.height()
    rows = [[pixels.pixel(x, y) & 0xFFFFFF for x in range(width)] for y in range(height)]
    counts = collections.Counter(colour for row in rows for colour in row)
    palette = [colour for colour, _ in counts.most_common(256)]
    channels = [((colour >> 16) & 255, (colour >> 8) & 255, colour & 255) for colour in palette]
    index = {colour: number for number, colour in enumerate(palette)}
    for colour in counts:
        if colour not in index:
            red, green, blue = (colour >> 16) & 255, (colour >> 8) & 255, colour & 255
            index[colour] = min(range(len(channels)), key=lambda number: (channels[number][0] - red) ** 2
                                + (channels[number][1] - green) ** 2 + (channels[number][2] - blue) ** 2)
    data = b"".join(b"\x00" + bytes(index[colour] for colour in row) for row in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(png_path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        output.write(chunk(b"PLTE", b"".join(bytes(rgb) for rgb in channels)))
        for keyword, value in notes:
            output.write(chunk(b"tEXt", keyword.encode("latin-1") + b"\x00" + value.encode("latin-1")))
        output.write(chunk(b"IDAT", zlib.compress(data, 9)))
        output.write(chunk(b"IEND", b""))


# DRAW
# Runs under the KLayout Python module. Text uses the viewer's bitmap font,
# which keeps its pixel size at any scale and is never rotated, so the sizes
# below are in pixels where they concern text.
def draw(text_path, png_path):
    import klayout.db as kdb
    import klayout.lay as klay

    design = read(text_path)
    die_lx, die_ly, die_ux, die_uy = design["die"]
    width_px = 900
    character_px = 8
    line_px = 15
    margin_px = 58
    scale = (width_px - 2 * margin_px) / (die_ux - die_lx)
    character = character_px / scale
    line = line_px / scale
    pin_depth = 6 / scale

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    styles = []

    def layer(colour, frame=None, width=0):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, colour, colour if frame is None else frame, width))
        return top.shapes(index)

    # The stroke font has capitals only, so it serves just the macro names,
    # which run up the tall macros.
    def upright_text(shapes, label, x, y, height):
        generator = kdb.TextGenerator.default_generator()
        region = generator.text(label.upper(), layout.dbu, height / generator.dheight())
        region = region.transformed(kdb.ICplxTrans(1.0, 90.0, False, 0, 0))
        centre = region.bbox().center()
        shapes.insert(region.moved(int(round(x / layout.dbu)) - centre.x, int(round(y / layout.dbu)) - centre.y))

    def text(shapes, label, x, y, align="left"):
        item = kdb.DText(label, kdb.DTrans(kdb.DVector(x, y)))
        item.halign = {"left": kdb.HAlign.HAlignLeft, "centre": kdb.HAlign.HAlignCenter, "right": kdb.HAlign.HAlignRight}[align]
        item.valign = kdb.VAlign.VAlignCenter
        shapes.insert(item)

    # Standard cells by unit
    keys = {key for key, _ in design["cells"]}
    legend = [(key, label, colour) for key, _, label, colour in UNITS if key in keys]
    if UNASSIGNED[0] in keys:
        legend.append(UNASSIGNED)
    known = {key for key, _, _ in legend}
    for key, _ in design["cells"]:
        if key not in known:
            raise SystemExit("unknown unit %s in %s" % (key, text_path))
    unit_shapes = {key: layer(colour) for key, _, colour in legend}
    for key, (lx, ly, ux, uy) in design["cells"]:
        unit_shapes[key].insert(kdb.DBox(lx, ly, ux, uy))

    # Die outline
    outline = layer(0x202020)
    edge = 1 / scale
    outline.insert(kdb.DBox(die_lx - edge, die_ly - edge, die_ux + edge, die_ly))
    outline.insert(kdb.DBox(die_lx - edge, die_uy, die_ux + edge, die_uy + edge))
    outline.insert(kdb.DBox(die_lx - edge, die_ly, die_lx, die_uy))
    outline.insert(kdb.DBox(die_ux, die_ly, die_ux + edge, die_uy))

    # Macros with pin edge and name
    macro_fill = layer(0xF4F4F4, 0x202020, 2)
    pin_edge = layer(0x202020)
    dark_text = layer(0x202020)
    bar = 4 / scale
    for name, master, (lx, ly, ux, uy), side in design["macros"]:
        macro_fill.insert(kdb.DBox(lx, ly, ux, uy))
        edge_x = lx if side == "west" else ux - bar
        pin_edge.insert(kdb.DBox(edge_x, ly, edge_x + bar, uy))
        label = master
        for pattern, form in MACRO_NAMES:
            match = re.match(pattern, name)
            if match:
                label = form.format(*match.groups())
                break
        middle = (lx + ux) / 2 + (bar / 2 if side == "west" else -bar / 2)
        upright_text(dark_text, label, middle, (ly + uy) / 2, 10 / scale)

    # Macro clock gates, each joined to its pin
    gate_marks = layer(0x000000)
    mark = 3.5 / scale
    for name, (gate_x, gate_y, pin_x, pin_y) in design["gates"]:
        gate_marks.insert(kdb.DBox(gate_x - mark, gate_y - mark, gate_x + mark, gate_y + mark))
        gate_marks.insert(kdb.DPath([kdb.DPoint(gate_x, gate_y), kdb.DPoint(pin_x, pin_y)], 1.2 / scale))

    # Ports by interface group
    groups = collections.OrderedDict()
    for name, (lx, ly, ux, uy) in design["pins"]:
        for group, pattern, colour in PIN_GROUPS:
            if re.match(pattern, name):
                break
        else:
            raise SystemExit("port %s belongs to no interface group" % name)
        distances = {"west": lx - die_lx, "east": die_ux - ux, "south": ly - die_ly, "north": die_uy - uy}
        side = min(distances, key=distances.get)
        centre = (ly + uy) / 2 if side in ("west", "east") else (lx + ux) / 2
        groups.setdefault((side, group, colour), []).append(centre)

    # Labels sit at the middle of each group and are pushed apart along the
    # edge where groups share it.
    half = 1 / scale
    placed = collections.defaultdict(list)
    for (side, group, colour), centres in groups.items():
        shapes = layer(colour)
        for centre in centres:
            if side == "west":
                shapes.insert(kdb.DBox(die_lx - pin_depth, centre - half, die_lx, centre + half))
            elif side == "east":
                shapes.insert(kdb.DBox(die_ux, centre - half, die_ux + pin_depth, centre + half))
            elif side == "south":
                shapes.insert(kdb.DBox(centre - half, die_ly - pin_depth, centre + half, die_ly))
            else:
                shapes.insert(kdb.DBox(centre - half, die_uy, centre + half, die_uy + pin_depth))
        centres.sort()
        placed[side].append([centres[len(centres) // 2], group, shapes])
    for side, labels in placed.items():
        labels.sort()
        for index in range(1, len(labels)):
            if side in ("west", "east"):
                spacing = line
            else:
                spacing = (len(labels[index][1]) + len(labels[index - 1][1])) / 2 * character + 2 * character
            labels[index][0] = max(labels[index][0], labels[index - 1][0] + spacing)
        for position, group, shapes in labels:
            gap = pin_depth + 3 / scale
            if side == "west":
                text(shapes, group, die_lx - gap, position, align="right")
            elif side == "east":
                text(shapes, group, die_ux + gap, position)
            elif side == "south":
                text(shapes, group, position, die_ly - gap - line / 2, align="centre")
            else:
                text(shapes, group, position, die_uy + gap + line / 2, align="centre")

    # Legend
    # Four columns under the die, then the database and the cell counts.
    total, named, reached = design["counts"]
    entries = [(unit_shapes[key], label, False) for key, label, _ in legend]
    entries.append((macro_fill, "Macro, pin edge", True))
    if design["gates"]:
        entries.append((gate_marks, "Macro clock gate", False))
    columns = 4
    rows = (len(entries) + columns - 1) // columns
    column_width = (die_ux - die_lx) / columns
    swatch = 10 / scale
    top_y = die_ly - pin_depth - 2.2 * line
    for index, (shapes, label, is_macro) in enumerate(entries):
        x = die_lx + (index // rows) * column_width
        y = top_y - (index % rows) * line * 1.15
        shapes.insert(kdb.DBox(x, y - swatch / 2, x + swatch * 1.4, y + swatch / 2))
        if is_macro:
            pin_edge.insert(kdb.DBox(x, y - swatch / 2, x + bar, y + swatch / 2))
        text(dark_text, label, x + swatch * 2, y)
    bottom_y = top_y - rows * line * 1.15 - 0.3 * line
    note = "%s, %s standard cells, %s by instance name, %s by connection" % (
        design["database"], "{:,}".format(total), "{:,}".format(named), "{:,}".format(reached))
    text(dark_text, note, die_lx, bottom_y)

    # Render
    canvas = kdb.DBox(die_lx - margin_px / scale, bottom_y - line, die_ux + margin_px / scale, die_uy + pin_depth + 2.2 * line)
    height_px = int(round(canvas.height() * scale))
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.show_layout(layout, False)
    view.max_hier()
    for index, fill, frame, width in styles:
        properties = klay.LayerPropertiesNode()
        properties.source = "%d/0@1" % layout.get_info(index).layer
        properties.fill_color = fill
        properties.frame_color = frame
        properties.width = width
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    pixels = view.get_pixels_with_options(width_px, height_px, 0, 3, 0, canvas)
    write_png(pixels, png_path, [("Software", "scripts/floorplan_picture.py, make floorplan-picture"), ("Source", design["database"])])
    ports = len({name for name, _ in design["pins"]})
    print("%s: %d cells, %d macros, %d ports in %d groups" % (png_path, total, len(design["macros"]), ports, len(groups)))


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("dump", "draw"):
        raise SystemExit("usage: floorplan_picture.py dump ODB TEXT | draw TEXT PNG")
    if sys.argv[1] == "dump":
        dump(sys.argv[2], sys.argv[3])
    else:
        draw(sys.argv[2], sys.argv[3])
