import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict

import klayout.db as kdb
import klayout.lay as klay
import odb

WIDTH = 1600
HEIGHT = 1100
OVERSAMPLING = 3

# picture margins in pixels
LEFT = 120
TOP = 46
BELOW = 214
EAST = 120

# Font 2 of KLayout draws a character about 0.9 of the text size wide.
CHARACTER = 0.9

# the derivative's names carry its wrapper's instance, u_core
UNIT_PATTERNS = [
    (re.compile(r"spare_g\d+_"), "spare"),
    (re.compile(r"(?:u_core\.)?u_ingress\."), "ingress"),
    (re.compile(r"(?:u_core\.)?gen_lane\[(\d+)\]\."), "lane"),
    (re.compile(r"(?:u_core\.)?(u_xbar|gen_bank\[\d+\])\."), "banks"),
    (re.compile(r"(?:u_core\.)?u_merge\."), "merge"),
    (re.compile(r"(?:u_core\.)?u_report_fifo\."), "fifo"),
]
CLOCK_CELLS = re.compile(r"(clkbuf|clkload|clock_|delaybuf)")
ANONYMOUS_CELLS = re.compile(r"_\d+_(_\d+)?$")

UNIT_STYLES = {
    "ingress": (0xd62728, "ingress distributor"),
    "banks": (0xff7f0e, "bank logic and crossbar"),
    "merge": (0xe377c2, "merge"),
    "fifo": (0x8c564b, "report FIFO"),
    "spare": (0x000000, "spare and tie cells"),
    "clock": (0x404040, "clock tree"),
    "rest": (0xc4c4c4, "repair and port buffers, other"),
}
LANE_COLORS = [0x1f77b4, 0x2ca02c, 0x9467bd, 0x17becf, 0xbcbd22, 0x7f7f00, 0x393b79]
LEVEL_COLORS = [0x1f77b4, 0x2ca02c, 0xff7f0e, 0x9467bd, 0x17becf, 0x8c564b]
TRUNK_COLOR = 0xd00000

# Fanout above which a net says nothing about where a cell belongs (ties, resets, enables).
WIDE_NET = 24
SCAN_PINS = {"SCD", "SCE"}


def fail(message):
    print(f"pictures: FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    for pattern, unit in UNIT_PATTERNS:
        match = pattern.match(name)
        if match:
            return f"lane{match.group(1)}" if unit == "lane" else unit
    return None


# units of the cells

def classify(block):
    """Unit of every placed cell: named cells by prefix, the rest through their signal nets."""
    units = {}
    open_cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        name = plain(inst.getName())
        unit = unit_of(name)
        if unit:
            units[inst] = unit
        elif CLOCK_CELLS.match(name):
            units[inst] = "clock"
        elif master.isBlock():
            fail(f"macro {name} has no unit")
        else:
            open_cells.append(inst)
    named = len(units)

    # signal neighbours
    pins = defaultdict(list)
    nets = {}
    for inst in open_cells + [inst for inst, unit in units.items() if unit != "clock"]:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            if iterm.getMTerm().getName() in SCAN_PINS:
                continue
            key = net.getId()
            if key not in nets:
                nets[key] = (len(net.getITerms()), unit_of(plain(net.getName())))
            pins[inst].append((key, iterm.isOutputSignal()))
    members = defaultdict(list)
    for inst, entries in pins.items():
        for key, _ in entries:
            members[key].append(inst)

    # Unnamed cells take their unit in waves out from the named ones, by votes of the cells on
    # their nets and of the nets' names. A net keeps the name it has in its driver's module far
    # more often than in a load's, so the name of a driven net counts most.
    waves = 0
    while open_cells:
        found = {}
        for inst in open_cells:
            votes = Counter()
            for key, output in pins[inst]:
                fanout, net_unit = nets[key]
                if fanout > WIDE_NET:
                    continue
                if net_unit:
                    votes[net_unit] += 2.0 if output else 0.5
                for other in members[key]:
                    unit = units.get(other)
                    if other is not inst and unit and unit != "clock":
                        votes[unit] += 1.0 / (fanout - 1)
            if votes:
                found[inst] = votes.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
        open_cells = [inst for inst in open_cells if inst not in found]
        waves += 1
    for inst in open_cells:
        units[inst] = "rest"
    print(f"pictures: {named} cells named by unit or clock tree, {len(units) - named - len(open_cells)} "
          f"placed by their nets in {waves} waves, {len(open_cells)} left without a unit")
    return units


def shown_unit(inst, unit):
    """Colour group of a cell. Buffers added by repair and port buffers are shown apart from the logic."""
    name = plain(inst.getName())
    if unit == "clock" or ANONYMOUS_CELLS.match(name) or unit_of(name):
        return unit
    return "rest"


# drawing

class Canvas:
    """A KLayout layout with one layer per style, drawn in the order the layers are made."""

    def __init__(self, block):
        self.dbu = block.getDbUnitsPerMicron()
        self.die = block.getDieArea()
        self.layout = kdb.Layout()
        self.layout.dbu = 1.0 / self.dbu
        self.top = self.layout.create_cell("picture")
        self.styles = []

        # The die fills the picture between the margins, with the legend below it.
        die_width = self.die.xMax() - self.die.xMin()
        die_height = self.die.yMax() - self.die.yMin()
        self.scale = max(die_width / (WIDTH - LEFT - EAST), die_height / (HEIGHT - TOP - BELOW))
        x0 = self.die.xMin() - LEFT * self.scale
        y1 = self.die.yMax() + TOP * self.scale
        self.world = kdb.DBox(x0 / self.dbu, (y1 - HEIGHT * self.scale) / self.dbu,
                              (x0 + WIDTH * self.scale) / self.dbu, y1 / self.dbu)

    def px(self, pixels):
        return int(round(pixels * self.scale))

    def layer(self, fill, frame=None, width=1, pattern=0):
        index = len(self.styles) + 1
        self.styles.append((index, fill, fill if frame is None else frame, width, pattern))
        return self.top.shapes(self.layout.layer(index, 0))

    def box(self, shapes, x0, y0, x1, y1):
        shapes.insert(kdb.Box(int(x0), int(y0), int(x1), int(y1)))

    def text(self, shapes, string, x, y, size, halign=0, valign=0):
        text = kdb.Text(string, kdb.Trans(int(x), int(y)), self.px(size), -1)
        text.halign = halign
        text.valign = valign
        shapes.insert(text)

    def text_width(self, string, size):
        return len(string) * CHARACTER * self.px(size)

    def save(self, path):
        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("drawing-workers", "1")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, width, pattern in self.styles:
            node = klay.LayerPropertiesNode()
            node.source = f"{index}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.width = width
            node.dither_pattern = pattern
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.save_image_with_options(path, WIDTH, HEIGHT, 0, OVERSAMPLING, 0, self.world, False)
        print(f"pictures: wrote {path}")


def outlines(canvas, block, die_color, core_color):
    die = canvas.die
    core = block.getCoreArea()
    canvas.box(canvas.layer(0xffffff, die_color), die.xMin(), die.yMin(), die.xMax(), die.yMax())
    canvas.box(canvas.layer(0xffffff, core_color, 1, 1), core.xMin(), core.yMin(), core.xMax(), core.yMax())


def macros_of(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        fail("no macros in the database")
    return sorted(macros, key=lambda inst: plain(inst.getName()))


def macro_outlines(canvas, block, fill, frame, width):
    shapes = canvas.layer(fill, frame, width)
    for inst in macros_of(block):
        box = inst.getBBox()
        canvas.box(shapes, box.xMin(), box.yMin(), box.xMax(), box.yMax())


def macro_names(canvas, block, color, size):
    """Instance names inside the macros where they fit, and else beside them."""
    placed = []
    for inst in macros_of(block):
        box = inst.getBBox()
        name = plain(inst.getName())
        lines = [name]
        if canvas.text_width(name, size) > 0.92 * (box.xMax() - box.xMin()):
            parts = name.split(".")
            half = (len(parts) + 1) // 2
            lines = [".".join(parts[:half]) + ".", ".".join(parts[half:])]
        inside = all(canvas.text_width(line, size) < 0.92 * (box.xMax() - box.xMin()) for line in lines)
        placed.append((inst, lines, inside))

    # Names beside a macro go on the side away from the die's centre line, over a white patch.
    patches = canvas.layer(0xffffff)
    labels = canvas.layer(color)
    middle = (canvas.die.yMin() + canvas.die.yMax()) / 2
    line_height = canvas.px(size * 1.3)
    for inst, lines, inside in placed:
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        if inside:
            y = (box.yMin() + box.yMax()) / 2 + (len(lines) - 1) * line_height / 2
        elif (box.yMin() + box.yMax()) / 2 > middle:
            y = box.yMax() + canvas.px(4) + (len(lines) - 0.5) * line_height
        else:
            y = box.yMin() - canvas.px(4) - line_height / 2
        if not inside:
            width = max(canvas.text_width(line, size) for line in lines) + canvas.px(6)
            top = y + line_height / 2
            canvas.box(patches, x - width / 2, top - len(lines) * line_height, x + width / 2, top)
        for line in lines:
            canvas.text(labels, line, x, y, size, 1, 1)
            y -= line_height


def legend(canvas, entries, columns, size=14):
    """Swatches in columns under the die: a box, or a line of the given width in pixels."""
    die = canvas.die
    labels = canvas.layer(0x000000)
    swatches = {}
    rows = (len(entries) + columns - 1) // columns
    lefts = [die.xMin()]
    for column in range(columns - 1):
        texts = [text for _, _, _, text in entries[column * rows:(column + 1) * rows]]
        lefts.append(lefts[-1] + canvas.px(80) + max(canvas.text_width(text, size) for text in texts))
    top = die.yMin() - canvas.px(84)
    # six rows fit in the margin at a closer pitch
    pitch = 26 if rows <= 5 else 22
    for index, (fill, frame, line, text) in enumerate(entries):
        column, row = divmod(index, rows)
        x = lefts[column]
        y = top - canvas.px(row * pitch)
        key = (fill, frame, line)
        if key not in swatches:
            swatches[key] = canvas.layer(fill, fill if line else frame, 1 if line else 2)
        if line:
            canvas.box(swatches[key], x, y - canvas.px(line / 2), x + canvas.px(30), y + canvas.px(line / 2))
        else:
            canvas.box(swatches[key], x, y - canvas.px(7), x + canvas.px(30), y + canvas.px(7))
        canvas.text(labels, text, x + canvas.px(40), y, size, 0, 1)


def title(canvas, string):
    canvas.text(canvas.layer(0x000000), string, canvas.die.xMin(), canvas.die.yMax() + canvas.px(26), 18, 0, 1)
    right = canvas.world.right / canvas.layout.dbu - canvas.px(12)
    canvas.text(canvas.layer(0x909090), "written by make pictures", right, canvas.die.yMax() + canvas.px(26), 11, 2, 1)


# ports

def port_side(canvas, box):
    die = canvas.die
    if box.xMin() <= die.xMin():
        return "west", (box.yMin() + box.yMax()) // 2
    if box.xMax() >= die.xMax():
        return "east", (box.yMin() + box.yMax()) // 2
    if box.yMin() <= die.yMin():
        return "south", (box.xMin() + box.xMax()) // 2
    return "north", (box.xMin() + box.xMax()) // 2


def port_groups(names):
    """Names of one cluster of ports, with buses as ranges and stream interfaces by prefix."""
    groups = {}
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        base = match.group(1) if match else name
        for interface in ("s_axis", "m_axis"):
            if base.startswith(interface + "_"):
                base = interface + "_*"
        indices = groups.setdefault(base, [])
        if match and not base.endswith("*"):
            indices.append(int(match.group(2)))
    return [f"{base}[{max(indices)}:{min(indices)}]" if indices else base for base, indices in groups.items()]


def draw_ports(canvas, block):
    """Ports as ticks outside the die edge, each cluster of signal ports named once."""
    die = canvas.die
    ticks = canvas.layer(0x000000)
    supply_ticks = canvas.layer(0xc00000)
    labels = canvas.layer(0x000000)
    length = canvas.px(12)
    half = canvas.px(1)
    sides = defaultdict(list)
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            side, along = port_side(canvas, box)
            if side == "west":
                mark = (die.xMin() - length, along - half, die.xMin(), along + half)
            elif side == "east":
                mark = (die.xMax(), along - half, die.xMax() + length, along + half)
            elif side == "south":
                mark = (min(box.xMin(), along - half), die.yMin() - length, max(box.xMax(), along + half), die.yMin())
            else:
                mark = (min(box.xMin(), along - half), die.yMax(), max(box.xMax(), along + half), die.yMax() + length)
            canvas.box(supply_ticks if supply else ticks, *mark)
            if not supply:
                sides[side].append((along, plain(bterm.getName())))

    size = 13
    gap = length + canvas.px(4)
    line_height = canvas.px(size * 1.25)
    for side, entries in sides.items():
        entries.sort()
        clusters = [[entries[0]]]
        for entry in entries[1:]:
            if entry[0] - clusters[-1][-1][0] > canvas.px(40):
                clusters.append([])
            clusters[-1].append(entry)
        for cluster in clusters:
            groups = port_groups([name for _, name in cluster])
            along = (cluster[0][0] + cluster[-1][0]) // 2
            if side == "west":
                for row, group in enumerate(groups):
                    y = along + ((len(groups) - 1) / 2 - row) * line_height
                    canvas.text(labels, group, die.xMin() - gap, y, size, 2, 1)
            elif side == "east":
                for row, group in enumerate(groups):
                    y = along + ((len(groups) - 1) / 2 - row) * line_height
                    canvas.text(labels, group, die.xMax() + gap, y, size, 0, 1)
            elif side == "south":
                for row, group in enumerate(groups):
                    canvas.text(labels, group, along, die.yMin() - gap - row * line_height, size, 1, 0)
            else:
                canvas.text(labels, ", ".join(groups), along, die.yMax() + gap, size, 1, 2)


# layout picture

def layout_picture(block, units, path, stage="final layout"):
    canvas = Canvas(block)
    die = canvas.die
    lanes = sorted({unit for unit in units.values() if unit.startswith("lane")}, key=lambda unit: int(unit[4:]))
    if not lanes:
        fail("no lane cells in the database")
    styles = dict(UNIT_STYLES)
    for index, lane in enumerate(lanes):
        styles[lane] = (LANE_COLORS[index % len(LANE_COLORS)], f"lane {lane[4:]}")
    order = ["ingress"] + lanes + ["banks", "merge", "fifo", "spare", "clock", "rest"]

    outlines(canvas, block, 0x808080, 0xb0b0b0)

    # cells, with the grey groups under the units
    layers = {unit: canvas.layer(styles[unit][0]) for unit in ["rest", "clock"] + order[:-2]}
    counts = Counter()
    for inst, unit in units.items():
        if inst.getMaster().isBlock():
            continue
        unit = shown_unit(inst, unit)
        box = inst.getBBox()
        canvas.box(layers[unit], box.xMin(), box.yMin(), box.xMax(), box.yMax())
        counts[unit] += 1
    for unit in order:
        if not counts[unit]:
            fail(f"no cells of {styles[unit][1]}")

    macro_outlines(canvas, block, 0xf0f0f0, 0x000000, 2)
    macro_names(canvas, block, 0x000000, 12)
    draw_ports(canvas, block)

    width = (die.xMax() - die.xMin()) / canvas.dbu
    height = (die.yMax() - die.yMin()) / canvas.dbu
    title(canvas, f"{block.getName()} {stage}, standard cells by unit, die {width:.2f} x {height:.2f} um")
    entries = [(styles[unit][0], styles[unit][0], 0, f"{styles[unit][1]} ({counts[unit]})") for unit in order]
    entries.append((0xf0f0f0, 0x000000, 0, f"SRAM macro ({len(macros_of(block))})"))
    entries.append((0x000000, 0x000000, 0, "signal port"))
    entries.append((0xc00000, 0xc00000, 0, "supply port, VDD and VSS on TopMetal1"))
    entries.append((0xffffff, 0xffffff, 0, "fill cells and power grid not shown"))
    legend(canvas, entries, 3)
    canvas.save(path)
    return counts


# clock tree picture

def wire_segments(net):
    """Centre lines of a routed net, as pairs of points."""
    segments = []
    wire = net.getWire()
    if wire is None:
        return segments
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
            if previous is not None and point != previous:
                segments.append((previous, point))
            previous = point
    return segments


def draw_wires(canvas, shapes, nets, pixels):
    width = canvas.px(pixels)
    drawn = kdb.Region()
    for net in nets:
        for start, end in wire_segments(net):
            path = kdb.Path([kdb.Point(*start), kdb.Point(*end)], width, width // 2, width // 2)
            shapes.insert(path)
            drawn.insert(path)
    return drawn


def clock_outputs(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"]


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def clock_picture(block, path, depth):
    canvas = Canvas(block)
    die = canvas.die

    # trunk from the port to its first branch
    port = block.findBTerm("core_clk")
    if port is None or port.getNet() is None:
        fail("no core_clk port")
    trunk = [port.getNet()]
    trunk_buffers = []
    while True:
        loads = [iterm for iterm in trunk[-1].getITerms() if iterm.isInputSignal()]
        outputs = clock_outputs(loads[0].getInst()) if len(loads) == 1 else []
        if not outputs:
            break
        trunk_buffers.append(loads[0].getInst())
        trunk.append(outputs[0])
    if not trunk_buffers:
        fail("core_clk drives no trunk buffer")
    if not all(net.getWire() is not None for net in trunk):
        fail("a trunk net has no routed wire")

    # levels below the branch, each with the cells that drive it
    levels = []
    frontier = [trunk[-1]]
    seen = {net.getId() for net in trunk}
    while frontier:
        drivers = []
        below = []
        for net in frontier:
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                outputs = [out for out in clock_outputs(iterm.getInst()) if out.getId() not in seen]
                if outputs:
                    drivers.append(iterm.getInst())
                for out in outputs:
                    seen.add(out.getId())
                    below.append(out)
        if not below:
            break
        levels.append((drivers, below))
        frontier = below
    depth = min(depth, len(levels))

    outlines(canvas, block, 0xb0b0b0, 0xd0d0d0)
    macro_outlines(canvas, block, 0xf4f4f4, 0xa8a8a8, 1)

    # wires, with the upper levels over the trunk and the deeper ones
    draw_wires(canvas, canvas.layer(0xdcdcdc), [net for _, nets in levels[depth:] for net in nets], 1)
    macro_names(canvas, block, 0x909090, 11)
    drawn = draw_wires(canvas, canvas.layer(TRUNK_COLOR), trunk, 7)
    widths = [4.5, 4.0, 3.5, 3.0, 2.5, 2.0]
    rule = trunk[0].getNonDefaultRule()
    entries = [(TRUNK_COLOR, TRUNK_COLOR, 7, f"trunk: {trunk[0].getName()} to {trunk[-1].getName()}"
                + (f", rule {rule.getName()}" if rule else ""))]
    for level in reversed(range(depth)):
        color = LEVEL_COLORS[level % len(LEVEL_COLORS)]
        drawn += draw_wires(canvas, canvas.layer(color), levels[level][1], widths[level % len(widths)])
    for level in range(depth):
        drivers, nets = levels[level]
        masters = Counter(inst.getMaster().getName() for inst in drivers)
        described = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
        entries.append((LEVEL_COLORS[level % len(LEVEL_COLORS)], 0, widths[level % len(widths)],
                        f"level {level + 1}: {len(nets)} nets, driven by {described}"))
    if depth < len(levels):
        rest = sum(len(nets) for _, nets in levels[depth:])
        entries.append((0xdcdcdc, 0, 1, f"levels {depth + 1} to {len(levels)}: {rest} nets down to the sinks"))

    # Driver marks go over every wire, so that a later level does not hide them.
    for level in range(depth):
        shapes = canvas.layer(LEVEL_COLORS[level % len(LEVEL_COLORS)], 0x000000, 1)
        for inst in levels[level][0]:
            x, y = center(inst)
            canvas.box(shapes, x - canvas.px(5), y - canvas.px(5), x + canvas.px(5), y + canvas.px(5))
    entries.append((0xffffff, 0x000000, 0, "clock buffer, in the colour of the level it drives"))

    # A trunk buffer's name goes to the corner of its mark where it hides least of the drawn tree.
    marks = canvas.layer(0xffd000, 0x000000, 2)
    patches = canvas.layer(0xffffff)
    labels = canvas.layer(0x000000)
    inside = kdb.Region(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    for inst in trunk_buffers:
        x, y = center(inst)
        canvas.box(marks, x - canvas.px(8), y - canvas.px(8), x + canvas.px(8), y + canvas.px(8))
        name = plain(inst.getName())
        width = canvas.text_width(name, 13) + canvas.px(6)
        height = canvas.px(20)
        candidates = []
        for left in (x + canvas.px(11), x - canvas.px(11) - width):
            for bottom in (y + canvas.px(8), y - canvas.px(8) - height):
                patch = kdb.Box(int(left), int(bottom), int(left + width), int(bottom + height))
                hidden = (drawn & kdb.Region(patch)).area() + 4 * (kdb.Region(patch) - inside).area()
                candidates.append((hidden, patch))
        patch = min(candidates, key=lambda candidate: candidate[0])[1]
        patches.insert(patch)
        canvas.text(labels, name, patch.left + canvas.px(3), patch.bottom + canvas.px(10), 13, 0, 1)
    masters = sorted({inst.getMaster().getName() for inst in trunk_buffers})
    entries.append((0xffd000, 0x000000, 0, f"trunk buffer ({', '.join(masters)})"))

    # clock ports
    ports = canvas.layer(TRUNK_COLOR, 0x000000, 2)
    for name in ("core_clk", "fabric_clk"):
        bterm = block.findBTerm(name)
        if bterm is None:
            fail(f"no {name} port")
        for bpin in bterm.getBPins():
            side, along = port_side(canvas, bpin.getBBox())
            size = canvas.px(9)
            if side in ("west", "east"):
                edge = die.xMin() if side == "west" else die.xMax()
                canvas.box(ports, edge - size, along - size, edge + size, along + size)
                offset = canvas.px(14) if side == "east" else -canvas.px(14)
                canvas.text(labels, name, edge + offset, along, 14, 0 if side == "east" else 2, 1)
            else:
                edge = die.yMin() if side == "south" else die.yMax()
                canvas.box(ports, along - size, edge - size, along + size, edge + size)
                offset = -canvas.px(14) if side == "south" else canvas.px(14)
                canvas.text(labels, name, along, edge + offset, 14, 1, 0 if side == "south" else 2)
    entries.append((TRUNK_COLOR, 0x000000, 0, "clock port (fabric_clk tree not drawn)"))

    title(canvas, f"{block.getName()} core_clk tree, trunk and the first {depth} levels below its branch")
    legend(canvas, entries, 2)
    canvas.save(path)
    return trunk, levels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=f"build/{os.environ.get('BLOCK', 'ogee_dfa')}/final.odb")
    parser.add_argument("--out", default=f"build/{os.environ.get('BLOCK', 'ogee_dfa')}")
    parser.add_argument("--levels", type=int, default=4)
    # layout picture only, of an earlier stage, with its name in the title
    parser.add_argument("--stage")
    args = parser.parse_args()

    start = time.time()
    if not os.path.isfile(args.odb):
        fail(f"no database {args.odb}")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    if database.getChip() is None:
        fail(f"cannot read {args.odb}")
    block = database.getChip().getBlock()

    units = classify(block)
    if args.stage:
        layout_picture(block, units, f"{args.out}/layout.png", args.stage)
        print(f"pictures: {args.stage} drawn in {time.time() - start:.0f} s")
        return
    counts = layout_picture(block, units, f"{args.out}/layout.png")
    print("pictures: cells shown " + ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items())))
    trunk, levels = clock_picture(block, f"{args.out}/clock_tree.png", args.levels)
    print(f"pictures: trunk {' '.join(net.getName() for net in trunk)}, {len(levels)} levels below its branch")
    print(f"pictures: done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
