# Layout pictures by unit and of the clock tree

import collections
import colorsys
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from drawing import Drawing, center

# Instances that each unit's names begin with
UNIT_PREFIXES = [
    ("loader", "u_loader."),
    ("sequencer", "u_sequencer."),
    ("gather", "u_gather."),
    ("lanes", "gen_lane["),
    ("depth select", "u_depth."),
    ("output", "u_output."),
    ("ring", "u_ring."),
]
PORT_UNITS = {"view_": "loader", "out_": "output", "ring_": "ring"}
UNIT_COLORS = {
    "loader": 0x1f5fd0, "sequencer": 0xe01010, "gather": 0xff9000, "lanes": 0x20a020,
    "depth select": 0x9030c0, "output": 0x8c4a20, "ring": 0xf050c0, "clock tree": 0x000000,
}
# Cells that belong to no unit, by kind
NO_UNIT_COLORS = {
    "tap cells": 0xd8d8d8, "antenna diodes": 0x9cb4c8, "tie cells": 0x505050, "decap cells": 0xc8c0a8,
    "scan-enable buffers": 0x00b8b8, "reset synchronizers": 0xffd000, "repair buffers without a unit": 0x808000, "other": 0xf0a0a0,
    "spare cells": 0x00e0ff,
}
LANE_COLORS = [0xb8f0a0, 0x98e080, 0x78d060, 0x58c048, 0x40b038, 0x30a030, 0x208828, 0x107018, 0x085810, 0x004008]
PORT_COLORS = [("view_", 0x1f5fd0), ("out_", 0x8c4a20), ("ring_", 0xf050c0), ("scan_", 0x707070), ("", 0x000000)]

# Cells that the clock tree stage adds, by name
CLOCK_TREE_NAMES = re.compile(r"^(clk_tree_|ring_clk_tree_|clock_leaf_|ring_clock_leaf_|sram_clock_leaf_|clk_balance_|ring_clk_balance_)|_root_buffer$")
# Kinds of clock cell, by instance or cell name, first match
DRIVER_KINDS = [
    ("root buffer", "root", r"_root_buffer$"),
    ("repeaters", "repeaters", r"_repeat_\d+$"),
    ("tree buffers", "tree", r"^(ring_)?clk_tree_"),
    ("delay cells", "delay", r"_balance_|__clkdlybuf4s\d+_\d+$"),
    ("leaf buffers", "leaf", r"clock_leaf_"),
    ("clock gates", "gates", r"__s?dlclkp_\d+$"),
]
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
# Cells that pass a clock on from that input pin
CLOCK_PASS = re.compile(r"__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+|s?dlclkp)_\d+$")
PHYSICAL = re.compile(r"__(tapvpwrvgnd|conb|diode|decap)_\d+$")
PHYSICAL_KINDS = {"tapvpwrvgnd": "tap cells", "conb": "tie cells", "diode": "antenna diodes", "decap": "decap cells"}
RESET_SYNC = re.compile(r"^u_\w*reset_sync\.")
# Buffers that OpenROAD's repair commands add, by name
REPAIR_BUFFER = re.compile(r"^(wire|load_slew|max_length|fanout|split|rebuffer|hold)\d+$")
FILL = re.compile(r"__fill_\d+$")
# Spare cells of flow/spares.tcl, by island
SPARE = re.compile(r"^spare_(\d+)_")
# Nets with more loads than this (resets, scan enable) give no unit to their drivers
UNIT_FANOUT_LIMIT = 64


# Read the layout data of flow/picture.tcl
class Design:
    def __init__(self, path):
        self.die = None
        self.keepouts = []
        self.pins = []
        self.cells = {}
        self.macros = {}
        self.macro_pins = {}
        self.nets = {}
        with open(path) as handle:
            for line in handle:
                words = line.replace("\\", "").split()
                kind = words[0]
                if kind == "die":
                    self.die = [float(value) for value in words[1:5]]
                elif kind == "blockage":
                    self.keepouts.append([float(value) for value in words[1:5]])
                elif kind == "pin":
                    self.pins.append((words[1], [float(value) for value in words[2:6]]))
                elif kind == "cell":
                    if not FILL.search(words[2]):
                        self.cells[words[1]] = (words[2], [float(value) for value in words[3:7]])
                elif kind == "macro":
                    self.macros[words[1]] = (words[2], [float(value) for value in words[3:7]])
                elif kind == "macro_pin":
                    self.macro_pins[(words[1], words[2])] = (float(words[3]), float(words[4]))
                elif kind == "net":
                    drivers = []
                    loads = []
                    for term in words[3:]:
                        direction, instance, pin = term.split(":", 2)
                        (drivers if direction == "o" else loads).append((instance, pin))
                    self.nets[words[1]] = (drivers, loads)
                else:
                    raise ValueError("unparsed line in %s: %s" % (path, line.strip()))

    # Place of a terminal: a port's pin, a macro's pin or a cell's centre
    def place(self, instance, pin):
        if instance == "port":
            return center(next(box for name, box in self.pins if name == pin))
        if (instance, pin) in self.macro_pins:
            return self.macro_pins[(instance, pin)]
        return center(self.cells[instance][1])


# Floorplan underlay: die, keep-out, macros with their names
def draw_floorplan(drawing, design, macro_color, keepout_color, label_size):
    die = drawing.style(0x000000, pattern=1)
    drawing.box(die, design.die)
    keepout = drawing.style(keepout_color, pattern=5, frame=keepout_color)
    for box in design.keepouts:
        drawing.box(keepout, box)
    drawing.add_legend(keepout, "keep-out and placement blockages")
    macros = drawing.style(macro_color, pattern=1, width=2)
    names = drawing.style(macro_color, width=0)
    for name, (master, box) in sorted(design.macros.items()):
        drawing.box(macros, box)
        drawing.text(names, name.split(".")[0], box[0] + label_size / 2, box[3] - 1.5 * label_size, label_size)
    drawing.add_legend(macros, "SRAM macros")


# Unit of every standard cell
# Flat synthesis names only the registers and clock gates after their module. A cell without a unit
# in its name takes the unit that most of the cells it drives have, or failing that, most of the
# cells that drive it, repeated until no cell changes. Physical cells, the scan enable tree and the
# reset synchronizers take a kind of their own instead.
def cell_units(design):
    units = {}
    free = set()
    for name, (master, box) in design.cells.items():
        physical = PHYSICAL.search(master)
        if SPARE.search(name):
            units[name] = "spare cells"
        elif CLOCK_TREE_NAMES.search(name) or CLOCK_GATE.search(master):
            units[name] = "clock tree"
        elif physical:
            units[name] = PHYSICAL_KINDS[physical.group(1)]
        elif name.startswith("scan_enable_"):
            units[name] = "scan-enable buffers"
        elif RESET_SYNC.search(name):
            units[name] = "reset synchronizers"
        else:
            unit = next((unit for unit, prefix in UNIT_PREFIXES if name.startswith(prefix)), None)
            if unit == "lanes":
                units[name] = "lane " + re.match(r"gen_lane\[(\d+)\]", name).group(1)
            elif unit:
                units[name] = unit
            elif "." in name:
                units[name] = "other"
            else:
                free.add(name)
    named = collections.Counter(group(unit) for unit in units.values())

    # Ports stand for the unit that they serve
    for name, box in design.pins:
        unit = next((unit for prefix, unit in PORT_UNITS.items() if name.startswith(prefix)), None)
        if unit:
            units["port:" + name] = unit

    # Cells on each side of every cell
    fanout = collections.defaultdict(list)
    fanin = collections.defaultdict(list)
    for drivers, loads in design.nets.values():
        if len(loads) > UNIT_FANOUT_LIMIT:
            continue
        for driver, driver_pin in drivers:
            driver = "port:" + driver_pin if driver == "port" else driver
            for load, load_pin in loads:
                load = "port:" + load_pin if load == "port" else load
                fanout[driver].append(load)
                fanin[load].append(driver)

    # Spread units to free cells, from the cells they drive before the cells that drive them
    inferred = {}
    def spread(neighbours):
        changed = True
        while changed:
            changed = False
            votes = {}
            for name in free:
                count = collections.Counter(units[other] for other in neighbours[name]
                                            if units.get(other) not in (None, "clock tree", *NO_UNIT_COLORS))
                if count:
                    votes[name] = count.most_common(1)[0][0]
            for name, unit in votes.items():
                units[name] = unit
                inferred[name] = unit
                free.discard(name)
                changed = True

    before = -1
    while len(free) != before:
        before = len(free)
        spread(fanout)
        spread(fanin)
    # Repair buffers on nets that fan out too far keep no unit
    for name in free:
        units[name] = "repair buffers without a unit" if REPAIR_BUFFER.search(name) else "other"

    # Report each unit's cells and their mean place
    counts = collections.Counter(group(unit) for unit in inferred.values())
    places = collections.defaultdict(list)
    for name, (master, box) in design.cells.items():
        places[group(units[name])].append(center(box))
    for unit in UNIT_COLORS:
        x, y = mean_place(places[unit])
        print("[picture] %-12s %6d cells by name, %6d by connection, centred at (%.0f %.0f) um" % (unit, named[unit], counts[unit], x, y))
    print("[picture] %d cells left without a unit" % len(free))
    kinds = collections.Counter(units[name] for name in design.cells if units[name] in NO_UNIT_COLORS)
    for kind in NO_UNIT_COLORS:
        print("[picture] %-29s %6d cells" % (kind, kinds[kind]))
    return {name: unit for name, unit in units.items() if not name.startswith("port:")}


def mean_place(points):
    count = max(len(points), 1)
    return (sum(point[0] for point in points) / count, sum(point[1] for point in points) / count)


# Lanes count as one unit in the legend
def group(unit):
    return "lanes" if unit.startswith("lane ") else unit


def units_picture(design, png, title):
    drawing = Drawing()
    units = cell_units(design)
    counts = collections.Counter(group(unit) for unit in units.values())

    # Cells by unit, lanes in shades from lane 0 to lane 9
    layers = {unit: drawing.style(color) for unit, color in NO_UNIT_COLORS.items()}
    layers.update({unit: drawing.style(color) for unit, color in UNIT_COLORS.items() if unit not in ("lanes", "clock tree")})
    lane_layers = [drawing.style(color) for color in LANE_COLORS]
    for lane, shapes in enumerate(lane_layers):
        layers["lane %d" % lane] = shapes
    layers["clock tree"] = drawing.style(UNIT_COLORS["clock tree"])
    for name, (master, box) in design.cells.items():
        drawing.box(layers[units[name]], box)
    for unit in UNIT_COLORS:
        if unit == "lanes":
            drawing.add_legend(None, "lanes 0 to 9, light to dark (%d cells)" % counts[unit], swatch=lane_layers)
        else:
            drawing.add_legend(layers[unit], "%s (%d cells)" % (unit, counts[unit]))
    for kind in NO_UNIT_COLORS:
        if counts[kind]:
            drawing.add_legend(layers[kind], "%s (%d)" % (kind, counts[kind]))

    draw_floorplan(drawing, design, 0x404040, 0xe04040, 36.0)

    # Number each lane at the mean place of its cells
    places = collections.defaultdict(list)
    for name, (master, box) in design.cells.items():
        if units[name].startswith("lane "):
            places[units[name]].append(center(box))
    lane_labels = drawing.style(0xffffff, frame=0x000000)
    lane_numbers = drawing.style(0x000000, width=0)
    for unit, points in places.items():
        x, y = mean_place(points)
        drawing.box(lane_labels, [x - 30.0, y - 35.0, x + 30.0, y + 35.0])
        drawing.text(lane_numbers, unit.split()[1], x - 18.0, y - 25.0, 50.0)

    # Frame each island of spare cells, drawn larger than it is
    islands = collections.defaultdict(list)
    for name, (master, box) in design.cells.items():
        found = SPARE.search(name)
        if found:
            islands[found.group(1)].append(box)
    frames = drawing.style(0x00e0ff, pattern=1, width=2, frame=0x000000)
    for boxes in islands.values():
        drawing.box(frames, [min(box[0] for box in boxes) - 15.0, min(box[1] for box in boxes) - 15.0,
                             max(box[2] for box in boxes) + 15.0, max(box[3] for box in boxes) + 15.0])
    if islands:
        drawing.add_legend(frames, "spare cell islands (%d)" % len(islands))

    # Pins by interface, drawn larger than they are
    for prefix, color in PORT_COLORS:
        shapes = drawing.style(color)
        for name, box in design.pins:
            if name.startswith(prefix) and not any(name.startswith(other) for other, _ in PORT_COLORS if len(other) > len(prefix)):
                drawing.box(shapes, box, least=12.0)
        drawing.add_legend(shapes, "%s pins" % prefix if prefix else "other pins")

    finish(drawing, design, png, "Cells by unit, " + title, ["Numbers mark the centre of each lane.",
                                                            "A cell without a unit in its name takes",
                                                            "the unit of the cells it drives, or else",
                                                            "of the cells that drive it."])


# Write the legend beside the die, with notes under it, and the image
def finish(drawing, design, png, title, notes):
    size = 36.0
    x = design.die[2] + 80.0
    y = drawing.draw_legend(x, design.die[3] - size, title, size)
    notes_layer = drawing.style(0x404040, width=0)
    for note in notes:
        y -= 1.2 * size
        drawing.text(notes_layer, note, x, y, 0.8 * size)
    margin = 20.0
    width = design.die[2] - design.die[0]
    drawing.save(png, [design.die[0] - margin, design.die[1] - margin, design.die[2] + 0.5 * width, design.die[3] + margin], 1600)


# Clock nets by level from the clock port
# Each net below a clock buffer or gate is one level deeper than the net that feeds it.
def clock_levels(design, port):
    loads_of = collections.defaultdict(list)
    output_nets = collections.defaultdict(list)
    for net, (drivers, loads) in design.nets.items():
        for instance, pin in drivers:
            output_nets[instance].append(net)
    port_net = next(net for net, (drivers, loads) in design.nets.items() if ("port", port) in drivers)
    levels = {port_net: 0}
    queue = [port_net]
    for net in queue:
        drivers, loads = design.nets[net]
        for instance, pin in loads:
            master = design.cells.get(instance, ("",))[0]
            if CLOCK_PASS.search(master) and pin in ("A", "CLK"):
                for child in output_nets[instance]:
                    if child not in levels:
                        levels[child] = levels[net] + 1
                        queue.append(child)
    return levels


# Kind of a clock net's driver, for the legend
def driver_kind(design, instance):
    if instance == "port":
        return "port"
    master = design.cells[instance][0]
    for kind, short, pattern in DRIVER_KINDS:
        if re.search(pattern, instance) or re.search(pattern, master):
            return kind
    return "other cells"


# Kinds in the order from the root, in full or short
def kind_list(kinds, short):
    order = [("port", "port")] + [(kind, brief) for kind, brief, pattern in DRIVER_KINDS] + [("other cells", "other")]
    return ", ".join(brief if short else kind for kind, brief in order if kind in kinds)


def tree_picture(design, png, title):
    drawing = Drawing()
    draw_floorplan(drawing, design, 0xa0a0a0, 0xc0c0c0, 30.0)

    # Faint lines to registers and SRAM pins, under the tree's lines in colours from red at the root to violet
    trees = {clock: clock_levels(design, clock) for clock in ("clk", "ring_clk")}
    depth = max(trees["clk"].values())
    leaf_styles = {"clk": drawing.style(0xb8c8e8), "ring_clk": drawing.style(0xf0c0e0)}
    level_styles = [drawing.style(0x000000, width=2)]
    for level in range(1, depth + 1):
        # Alternate dark and bright, so that neighbouring levels stand apart
        red, green, blue = colorsys.hsv_to_rgb(0.78 * (level - 1) / max(depth - 1, 1), 1.0, 0.6 if level % 2 else 0.95)
        level_styles.append(drawing.style(int(red * 255) << 16 | int(green * 255) << 8 | int(blue * 255), width=2))
    ring_style = drawing.style(0xe000c0, width=2)
    dot_styles = {"clock gates": drawing.style(0xffffff, frame=0x000000), "delay cells": drawing.style(0xff8000, frame=0x000000)}
    buffers = drawing.style(0x000000)
    lines = collections.Counter()
    kinds = collections.defaultdict(set)
    for clock, levels in trees.items():
        for net, level in levels.items():
            drivers, loads = design.nets[net]
            start = design.place(*drivers[0])
            kinds[(clock, level)].add(driver_kind(design, drivers[0][0]))
            for instance, pin in loads:
                # Antenna diodes that routing added are no loads
                if PHYSICAL.search(design.cells.get(instance, ("",))[0]):
                    continue
                passes = bool(CLOCK_PASS.search(design.cells.get(instance, ("",))[0]) and pin in ("A", "CLK"))
                if not passes:
                    shapes = leaf_styles[clock]
                elif clock == "ring_clk":
                    shapes = ring_style
                else:
                    shapes = level_styles[level]
                drawing.line(shapes, start, design.place(instance, pin))
                lines[(clock, level, passes)] += 1
                if passes:
                    dots = dot_styles.get(driver_kind(design, instance), buffers)
                    drawing.box(dots, design.cells[instance][1], least=14.0 if level else 24.0)

    # Legend, with the drivers and the number of lines of each level
    for level, shapes in enumerate(level_styles):
        if lines[("clk", level, True)]:
            count = lines[("clk", level, True)]
            drawing.add_legend(shapes, "level %d: %d %s from %s" % (level, count, "line" if count == 1 else "lines",
                                                                    kind_list(kinds[("clk", level)], True)), swatch="line")
    leaf_lines = sum(count for (clock, level, passes), count in lines.items() if clock == "clk" and not passes)
    drawing.add_legend(leaf_styles["clk"], "clk to registers and SRAMs: %d lines" % leaf_lines, swatch="line")
    drawing.add_legend(ring_style, "ring_clk tree, every level", swatch="line")
    drawing.add_legend(leaf_styles["ring_clk"], "ring_clk to registers", swatch="line")
    drawing.add_legend(buffers, "clock buffers")
    drawing.add_legend(dot_styles["delay cells"], "delay cells")
    drawing.add_legend(dot_styles["clock gates"], "clock gates")
    for clock, levels in trees.items():
        print("[picture] %s: %d nets in %d levels" % (clock, len(levels), max(levels.values()) + 1))
        for level in range(max(levels.values()) + 1):
            print("[picture] %s level %d from %s: %d lines to clock cells, %d to registers and SRAMs" % (
                clock, level, kind_list(kinds[(clock, level)], False), lines[(clock, level, True)], lines[(clock, level, False)]))
    finish(drawing, design, png, "Clock tree, " + title, ["Levels count the clock cells from the port.",
                                                         "Lines run straight from each driver",
                                                         "to each of its loads."])


design = Design(data)
if kind == "units":
    units_picture(design, png, title)
elif kind == "tree":
    tree_picture(design, png, title)
else:
    raise ValueError("unknown picture kind " + kind)
