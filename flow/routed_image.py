import array
import bisect
import collections
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
memories = os.environ["MACROS"].split()
def_file = os.environ["IMAGE_DEF"]
image_kind = os.environ["IMAGE_KIND"]
image_file = os.environ["IMAGE_FILE"]
image_width = int(os.environ.get("IMAGE_WIDTH", "1000"))

# units by the first level of their instance names in rtl/sre.sv
UNITS = [
    ("intake", ("u_intake",), 0x1F77B4),
    ("reservation table", ("u_restab",), 0x17BECF),
    ("history", ("u_hist",), 0x9467BD),
    ("projection", ("g_lane",), 0x2CA02C),
    ("crossbar", ("u_xbar",), 0x98DF8A),
    ("map", ("u_map",), 0xFF7F0E),
    ("evaluation", ("g_eval", "u_feed"), 0xD62728),
    ("RSSI average", ("u_avg",), 0xE377C2),
    ("threshold", ("u_thresh",), 0x8C564B),
    ("sorter", ("u_sort",), 0xBCBD22),
    ("sequencer", ("u_ctrl",), 0x393B79),
    ("configuration copy", ("u_cfg",), 0xAEC7E8),
    ("registers", ("u_regs",), 0xFF9896),
    ("reset synchronizers", ("u_core_reset", "u_port_reset", "u_fabric_reset"), 0xC5B0D5),
]
SPARE_COLOR = 0x000000
CLOCK_COLOR = 0x9A9A9A
UNASSIGNED_COLOR = 0xDDDDDD
MEMORY_LABELS = {"u_restab": "table", "u_hist": "history", "u_map": "map"}

# pin groups by port name, in the order of the legend
PIN_GROUPS = [
    ("demodulator", re.compile(r"dmd_"), 0x1F77B4),
    ("MAC", re.compile(r"mac_"), 0xD62728),
    ("AHB", re.compile(r"ahb_"), 0x2CA02C),
    ("clocks", re.compile(r"clk_"), 0x555555),
    ("resets", re.compile(r"rst_"), 0xFF7F0E),
    ("scan and test", re.compile(r"scan_|test_mode"), 0x9467BD),
    ("interrupt", re.compile(r"irq$"), 0xE377C2),
]
DEF_ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                    "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True)}


# klayout ends with status 0 on sys.exit with a message, so errors exit with a number
def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(path, library):
    master = None
    section = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if master is None and section is None and words[0] in ("LAYER", "SITE") and len(words) == 2:
            section = (words[0].lower(), words[1])
        elif section and section[0] == "layer" and words[0] == "DIRECTION":
            library["directions"][section[1]] = words[1]
        elif section and section[0] == "site" and words[0] == "SIZE":
            library["sites"][section[1]] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif section and section[0] in ("layer", "site") and words == ["END", section[1]]:
            section = None
        elif words[0] == "MACRO":
            master = {"class": "", "size": (0, 0), "outputs": set(), "obstructions": []}
            library["masters"][words[1]] = master
        elif master is None:
            continue
        elif section is None and words[0] == "CLASS":
            master["class"] = " ".join(words[1:]).rstrip(" ;")
        elif section is None and words[0] == "SIZE":
            master["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif section is None and words[0] == "PIN":
            section = ("pin", words[1])
        elif section is None and words[0] == "OBS":
            section = ("obs", None)
        elif section and section[0] == "pin" and words[0] == "DIRECTION" and words[1] == "OUTPUT":
            master["outputs"].add(section[1])
        elif section and section[0] == "pin" and words == ["END", section[1]]:
            section = None
        elif section and section[0] == "obs" and words[0] == "LAYER":
            layer = words[1]
        elif section and section[0] == "obs" and words[0] == "RECT":
            box = [round(float(value) * 1000) for value in words[1:5]]
            master["obstructions"].append((layer, pya.Box(*box)))
        elif section and section[0] == "obs" and words[0] == "END":
            section = None
        elif section is None and words[0] == "END" and len(words) == 2:
            master = None


def placed_box(master, x, y, orientation):
    trans = pya.Trans(*DEF_ORIENTATIONS[orientation], 0, 0)
    body = trans * pya.Box(0, 0, *master["size"])
    return pya.Trans(x - body.left, y - body.bottom) * trans


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";") or line.startswith("END "):
            yield " ".join(text)
            text = []


def read_def(path, library, connectivity, wiring):
    masters = library["masters"]
    design = {"cells": [], "index": {}, "pins": [], "rows": pya.Box(), "tracks": collections.defaultdict(list),
              "nets": [], "wires": collections.defaultdict(lambda: array.array("i")), "supply": []}
    lines = open(path)
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            design["die"] = pya.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        elif words[0] == "ROW":
            width, height = library["sites"][words[2]]
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            design["rows"] += pya.Box(x, y, x + (count - 1) * step + width, y + height)
        elif words[0] == "TRACKS":
            start, count, step = int(words[2]), int(words[4]), int(words[6])
            for layer in words[8:-1]:
                design["tracks"][(layer, words[1])].extend(range(start, start + count * step, step))
        elif words[0] == "GCELLGRID":
            design["gcell"] = int(words[6])
        elif words[0] == "COMPONENTS":
            read_components(lines, masters, design)
        elif words[0] == "PINS":
            read_pins(lines, design)
        elif words[0] == "SPECIALNETS" and wiring:
            read_special_nets(lines, design)
        elif words[0] == "NETS" and (connectivity or wiring):
            read_nets(lines, design, connectivity, wiring)
    return design


def read_components(lines, masters, design):
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for line in lines:
        if line.startswith("END COMPONENTS"):
            return
        match = pattern.search(line)
        if not match:
            fail(f"component line not understood: {line.strip()}")
        name, master_name = match.group(1), match.group(2)
        master = masters[master_name]
        if master["class"].startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP")):
            continue
        trans = placed_box(master, int(match.group(3)), int(match.group(4)), match.group(5))
        design["index"][name] = len(design["cells"])
        design["cells"].append({"name": name.replace("\\", ""), "master": master_name,
                                "trans": trans, "box": trans * pya.Box(0, 0, *master["size"])})


def read_pins(lines, design):
    pattern = re.compile(r"-\s+(\S+)\s+\+\s+NET.*?\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for statement in statements(lines):
        if statement.startswith("END PINS"):
            return
        if "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        match = pattern.search(statement)
        if not match:
            fail(f"pin not understood: {statement.strip()}")
        values = [int(value) for value in match.groups()[1:7]]
        trans = pya.Trans(*DEF_ORIENTATIONS[match.group(8)], values[4], values[5])
        design["pins"].append((match.group(1), trans * pya.Box(*values[0:4])))


def read_nets(lines, design, connectivity, wiring):
    pin_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    header = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[:2] == ["END", "NETS"]:
            return
        if words[0] == "-":
            header = []
        if header is not None:
            cut = line.find(" + ")
            header.append(line if cut < 0 else line[:cut])
            if cut >= 0 or line.rstrip().endswith(";"):
                if connectivity:
                    design["nets"].append(pin_pattern.findall(" ".join(header).split(None, 2)[-1]))
                header = None
        if not wiring:
            continue
        segments = []
        if words[0] == "NEW":
            read_wire(words, 1, segments)
        elif "ROUTED" in words:
            read_wire(words, words.index("ROUTED") + 1, segments)
        for layer, x0, y0, x1, y1 in segments:
            design["wires"][layer].extend((x0, y0, x1, y1))


def read_special_nets(lines, design):
    for line in lines:
        words = line.split()
        if words[:2] == ["END", "SPECIALNETS"]:
            return
        if words and (words[0] == "NEW" or "ROUTED" in words):
            at = 1 if words[0] == "NEW" else words.index("ROUTED") + 1
            width = int(words[at + 1])
            if width == 0:
                continue
            segments = []
            read_wire(words, at, segments)
            for layer, x0, y0, x1, y1 in segments:
                box = pya.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                box = box.enlarged(width // 2 if x0 == x1 else 0, width // 2 if y0 == y1 else 0)
                design["supply"].append((layer, box))


def read_wire(words, at, wires):
    layer = words[at]
    points = []
    position = at + 1
    while position < len(words):
        word = words[position]
        if word == "(":
            end = words.index(")", position)
            x = points[-1][0] if words[position + 1] == "*" and points else words[position + 1]
            y = points[-1][1] if words[position + 2] == "*" and points else words[position + 2]
            points.append((int(x), int(y)))
            position = end + 1
        elif word == "RECT":
            position = words.index(")", position) + 1
        elif word == "VIRTUAL":
            flush_wire(layer, points, wires)
            points = []
            position += 1
        else:
            position += 1
    flush_wire(layer, points, wires)


def flush_wire(layer, points, wires):
    for start, end in zip(points, points[1:]):
        wires.append((layer, start[0], start[1], end[0], end[1]))


# the view's own font draws the labels at a fixed pixel size, about 2.4 um a character at 1000 pixels
CHARACTER = 2400


def text(cell, layer, string, x, y, center=False):
    label = pya.Text(string, pya.Trans(round(x), round(y)))
    label.valign = pya.Text.VAlignCenter
    if center:
        label.halign = pya.Text.HAlignCenter
    cell.shapes(layer).insert(label)
    return x + len(string) * CHARACTER


def outline(box, width):
    return pya.Region(box) - pya.Region(box.enlarged(-width, -width))


def show(layout, top, styles, view_box, path):
    # fill colour, frame colour and frame width of each layer
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "true")
    index = view.show_layout(layout, False)
    view.active_cellview().cell = top
    for layer, (fill, frame, width) in styles.items():
        properties = pya.LayerPropertiesNode()
        properties.source = f"{layer}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier_levels = 1
    height = round(image_width * view_box.height() / view_box.width())
    view.save_image_with_options(path, image_width, height, 0, 2, 0, view_box, False)


def unit_of(name, prefixes):
    first = name.split(".")[0].split("[")[0]
    return prefixes.get(first)


def assign_units(design, masters):
    prefixes = {prefix: number for number, (_, names, _) in enumerate(UNITS) for prefix in names}
    unknown = set()
    used = set()
    for cell in design["cells"]:
        name = cell["name"]
        if "." in name:
            cell["unit"] = unit_of(name, prefixes)
            if cell["unit"] is None:
                unknown.add(name.split(".")[0])
            used.add(cell["unit"])
        elif name.startswith("spare"):
            cell["unit"] = "spare"
        elif name.startswith(("clkbuf", "memory_clock_buffer")):
            cell["unit"] = "clock"
        else:
            cell["unit"] = None
    if unknown:
        fail(f"instances outside the unit table: {' '.join(sorted(unknown))}")
    missing = [UNITS[number][0] for number in range(len(UNITS)) if number not in used]
    if missing:
        fail(f"units without instances: {', '.join(missing)}")

    # drivers and loads of every cell, by the pin directions of the masters
    cells = design["cells"]
    loads = [[] for _ in cells]
    drivers = [[] for _ in cells]
    for net in design["nets"]:
        sources = []
        sinks = []
        for instance, pin in net:
            number = design["index"].get(instance)
            if number is None:
                continue
            if pin in masters[cells[number]["master"]]["outputs"]:
                sources.append(number)
            else:
                sinks.append(number)
        for source in sources:
            loads[source].extend(sinks)
            for sink in sinks:
                drivers[sink].append(source)

    # an unnamed cell (synthesized logic, hold, repair and port buffers) takes the unit of most of the registers
    # and memories that it drives, through other unnamed cells, nearest first; a cell that reaches none of them
    # takes the unit of most of its drivers, in the same way
    by_loads = spread(cells, loads, drivers)
    by_drivers = spread(cells, drivers, loads)
    print(f"unnamed cells placed in a unit by their loads: {by_loads}, by their drivers: {by_drivers}")
    return [cell["name"] for cell in cells if cell["unit"] is None]


def spread(cells, sources, users):
    labelled = [number for number, cell in enumerate(cells) if isinstance(cell["unit"], int)]
    total = 0
    while labelled:
        candidates = {user for number in labelled for user in users[number] if cells[user]["unit"] is None}
        decided = {}
        for number in candidates:
            votes = collections.Counter(cells[source]["unit"] for source in sources[number]
                                        if isinstance(cells[source]["unit"], int))
            if votes:
                decided[number] = min(votes, key=lambda unit: (-votes[unit], unit))
        for number, unit in decided.items():
            cells[number]["unit"] = unit
        labelled = list(decided)
        total += len(decided)
    return total


def draw_units(design, masters):
    unassigned = assign_units(design, masters)
    print(f"{len(design['cells'])} cells, {len(unassigned)} without a unit: {' '.join(unassigned[:10])}")

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    styles = {}

    # the view draws the later layers over the earlier ones
    def layer(fill, frame=None, width=1):
        number = len(styles) + 1
        styles[number] = (fill, fill if frame is None else frame, width)
        return layout.layer(number, 0)

    unit_layers = [layer(color) for _, _, color in UNITS]
    spare_layer = layer(SPARE_COLOR)
    clock_layer = layer(CLOCK_COLOR)
    unassigned_layer = layer(UNASSIGNED_COLOR)
    memory_layers = {number: layer(blend(color, 0.35)) for number, (_, _, color) in enumerate(UNITS)}
    outline_layer = layer(0x000000)
    core_layer = layer(0x808080)
    pin_layers = [layer(color) for _, _, color in PIN_GROUPS]
    text_layer = layer(0x000000)

    die = design["die"]
    top.shapes(outline_layer).insert(outline(die, 600))
    top.shapes(core_layer).insert(outline(design["rows"], 300))

    # cells by unit, memories with their bank names
    for cell in design["cells"]:
        unit = cell["unit"]
        box = cell["box"]
        if masters[cell["master"]]["class"].startswith("BLOCK"):
            top.shapes(memory_layers[unit]).insert(box)
            top.shapes(outline_layer).insert(outline(box, 600))
            bank = re.search(r"\[(\d+)\]", cell["name"])
            kind = MEMORY_LABELS.get(cell["name"].split(".")[0])
            if not bank or not kind:
                fail(f"memory {cell['name']} has no bank name")
            label = f"{kind} {bank.group(1)}"
            if len(label) * CHARACTER > box.width():
                label = label.replace(" ", "\n")
            text(top, text_layer, label, box.center().x, box.center().y, center=True)
        elif unit == "spare":
            top.shapes(spare_layer).insert(box)
        elif unit == "clock":
            top.shapes(clock_layer).insert(box)
        elif unit is None:
            top.shapes(unassigned_layer).insert(box)
        else:
            top.shapes(unit_layers[unit]).insert(box)

    # pins as marks outside the die edge that they sit on
    for name, box in design["pins"]:
        group = next((number for number, (_, pattern, _) in enumerate(PIN_GROUPS) if pattern.match(name)), None)
        if group is None:
            fail(f"pin {name} has no interface group")
        center = box.center()
        distances = [center.x - die.left, die.right - center.x, center.y - die.bottom, die.top - center.y]
        side = distances.index(min(distances))
        if side == 0:
            marker = pya.Box(die.left - 4000, center.y - 450, die.left - 800, center.y + 450)
        elif side == 1:
            marker = pya.Box(die.right + 800, center.y - 450, die.right + 4000, center.y + 450)
        elif side == 2:
            marker = pya.Box(center.x - 450, die.bottom - 4000, center.x + 450, die.bottom - 800)
        else:
            marker = pya.Box(center.x - 450, die.top + 800, center.x + 450, die.top + 4000)
        top.shapes(pin_layers[group]).insert(marker)

    # legend under the die
    column = (die.width() + 8000) // 3
    row = 6000
    y = die.bottom - 12000
    entries = [(unit_layers[number], f"{name} ({', '.join(names)})") for number, (name, names, _) in enumerate(UNITS)]
    entries[-1] = (entries[-1][0], "reset synchronizers (u_*_reset)")
    entries.append((spare_layer, "spare islands (spare*)"))
    entries.append((clock_layer, "clock buffers (clkbuf*, memory_clock_*)"))
    if unassigned:
        entries.append((unassigned_layer, f"no unit found ({len(unassigned)} cells)"))
    for position, (entry_layer, label) in enumerate(entries):
        swatch(top, entry_layer, text_layer, die.left + (position % 3) * column, y - (position // 3) * row, label)
    y -= ((len(entries) + 2) // 3) * row + 2000
    x = text(top, text_layer, "pins:", die.left, y) + 2000
    for number, (name, _, _) in enumerate(PIN_GROUPS):
        x = swatch(top, pin_layers[number], text_layer, x, y, name) + 5000
    y -= row + 2000
    notes = [
        "Memories are outlined in black with their bank names. Fill and tap cells and the routing are left out.",
        "Unnamed cells (synthesized logic, hold and repair buffers) take the unit that holds most of the registers",
        "and memories they drive, through other unnamed cells, else that of most of the cells that drive them.",
    ]
    for note in notes:
        text(top, text_layer, note, die.left, y)
        y -= row - 1000

    view_box = pya.DBox(die.left / 1000 - 8, y / 1000 + 1, die.right / 1000 + 8, die.top / 1000 + 8)
    show(layout, top, styles, view_box, image_file)


def swatch(cell, layer, text_layer, x, y, label):
    cell.shapes(layer).insert(pya.Box(x, y - 1500, x + 4500, y + 1500))
    return text(cell, text_layer, label, x + 6500, y)


ROUTING_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")

# yellow to dark red in steps of 5% of the capacity, the last for 45% and more
HEAT_STEP = 0.05
HEAT_COLORS = [0xFFFFCC, 0xFFEDA0, 0xFED976, 0xFEB24C, 0xFD8D3C, 0xFC4E2A, 0xE31A1C, 0xBD0026, 0x800026, 0x4D0019]


class Tiles:
    def __init__(self, die, size):
        self.die = die
        self.size = size
        self.columns = -(-die.width() // size)
        self.rows = -(-die.height() // size)

    def box(self, column, row):
        return pya.Box(column * self.size, row * self.size, (column + 1) * self.size,
                       (row + 1) * self.size) & self.die

    def covering(self, box):
        for column in range(max(0, box.left // self.size), min(self.columns, -(-box.right // self.size))):
            for row in range(max(0, box.bottom // self.size), min(self.rows, -(-box.top // self.size))):
                yield column, row


def add_wire(tiles, grid, x0, y0, x1, y1):
    size = tiles.size
    if y0 == y1:
        row = min(y0 // size, tiles.rows - 1) * tiles.columns
        low, high = min(x0, x1), max(x0, x1)
        while low < high:
            column = low // size
            edge = min(high, (column + 1) * size)
            grid[row + min(column, tiles.columns - 1)] += edge - low
            low = edge
    elif x0 == x1:
        column = min(x0 // size, tiles.columns - 1)
        low, high = min(y0, y1), max(y0, y1)
        while low < high:
            row = low // size
            edge = min(high, (row + 1) * size)
            grid[min(row, tiles.rows - 1) * tiles.columns + column] += edge - low
            low = edge
    else:
        fail(f"diagonal wire ({x0} {y0}) ({x1} {y1})")


def track_capacity(tiles, tracks, horizontal):
    grid = [0] * (tiles.columns * tiles.rows)
    for column in range(tiles.columns):
        for row in range(tiles.rows):
            box = tiles.box(column, row)
            if horizontal:
                grid[row * tiles.columns + column] = count_tracks(tracks, box.bottom, box.top) * box.width()
            else:
                grid[row * tiles.columns + column] = count_tracks(tracks, box.left, box.right) * box.height()
    return grid


def count_tracks(tracks, low, high):
    return bisect.bisect_left(tracks, high) - bisect.bisect_left(tracks, low)


def block_tracks(tiles, grid, tracks, horizontal, obstruction):
    for column, row in tiles.covering(obstruction):
        overlap = tiles.box(column, row) & obstruction
        if overlap.empty():
            continue
        if horizontal:
            blocked = count_tracks(tracks, overlap.bottom, overlap.top + 1) * overlap.width()
        else:
            blocked = count_tracks(tracks, overlap.left, overlap.right + 1) * overlap.height()
        number = row * tiles.columns + column
        grid[number] = max(0, grid[number] - blocked)


def draw_routing(design, library):
    die = design["die"]
    tiles = Tiles(die, 4 * design["gcell"])
    directions = library["directions"]

    length = {layer: [0] * (tiles.columns * tiles.rows) for layer in ROUTING_LAYERS}
    for layer in ROUTING_LAYERS:
        wires = design["wires"][layer]
        for number in range(0, len(wires), 4):
            add_wire(tiles, length[layer], *wires[number:number + 4])

    # tracks in the preferred direction, less those under cell and memory obstructions and supply wires
    capacity = {}
    tracks = {}
    horizontal = {}
    for layer in ROUTING_LAYERS:
        horizontal[layer] = directions[layer] == "HORIZONTAL"
        tracks[layer] = sorted(set(design["tracks"][(layer, "Y" if horizontal[layer] else "X")]))
        if not tracks[layer]:
            fail(f"no tracks on {layer}")
        capacity[layer] = track_capacity(tiles, tracks[layer], horizontal[layer])
    for cell in design["cells"]:
        for layer, box in library["masters"][cell["master"]]["obstructions"]:
            if layer in capacity:
                block_tracks(tiles, capacity[layer], tracks[layer], horizontal[layer], cell["trans"] * box)
    for layer, box in design["supply"]:
        if layer in capacity:
            block_tracks(tiles, capacity[layer], tracks[layer], horizontal[layer], box)

    summary = []
    for layer in ROUTING_LAYERS:
        used = sum(length[layer])
        available = sum(capacity[layer])
        summary.append(f"{layer} {used / 1e6:.0f} mm, {100 * used / available:.0f}%")
        print(f"{layer}: wire {used / 1000:.0f} um, capacity {available / 1000:.0f} um")

    use = []
    for number in range(tiles.columns * tiles.rows):
        available = sum(capacity[layer][number] for layer in ROUTING_LAYERS)
        used = sum(length[layer][number] for layer in ROUTING_LAYERS)
        use.append(used / available if available else 0.0)
    ordered = sorted(use)
    print(f"tile use: median {ordered[len(ordered) // 2]:.2f},"
          f" 99th percentile {ordered[len(ordered) * 99 // 100]:.2f}, largest {ordered[-1]:.2f}")

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("routing")
    styles = {}

    def layer(fill):
        number = len(styles) + 1
        styles[number] = (fill, fill, 1)
        return layout.layer(number, 0)

    heat_layers = [layer(color) for color in HEAT_COLORS]
    outline_layer = layer(0x000000)
    core_layer = layer(0x808080)
    text_layer = layer(0x000000)

    for column in range(tiles.columns):
        for row in range(tiles.rows):
            value = use[row * tiles.columns + column]
            bin_number = min(len(HEAT_COLORS) - 1, int(value / HEAT_STEP))
            top.shapes(heat_layers[bin_number]).insert(tiles.box(column, row))
    top.shapes(outline_layer).insert(outline(die, 600))
    top.shapes(core_layer).insert(outline(design["rows"], 300))
    for cell in design["cells"]:
        if library["masters"][cell["master"]]["class"].startswith("BLOCK"):
            top.shapes(outline_layer).insert(outline(cell["box"], 400))

    # colour scale and notes under the die
    y = die.bottom - 12000
    x = text(top, text_layer, "use:", die.left, y) + 2000
    step = 18000
    for number, heat_layer in enumerate(heat_layers):
        top.shapes(heat_layer).insert(pya.Box(x + number * step, y - 1500, x + (number + 1) * step, y + 1500))
        top.shapes(outline_layer).insert(outline(pya.Box(x + number * step, y - 1500, x + (number + 1) * step,
                                                         y + 1500), 150))
    for number in range(0, len(heat_layers), 2):
        text(top, text_layer, f"{round(100 * number * HEAT_STEP)}%", x + number * step, y - 5000, center=True)
    last = round(100 * (len(heat_layers) - 1) * HEAT_STEP)
    text(top, text_layer, f"(the last colour: {last}% and more)", x + len(heat_layers) * step + 3000, y)
    y -= 14000
    notes = [
        f"Signal wire length on M2 to M7 in each {tiles.size / 1000:.2f} um tile, as a share of the track length",
        "in the tile (preferred direction, less the tracks under obstructions and supply wires).",
        "The black frames are the memories.",
        "Whole die (wire length, share of the track length): " + ", ".join(summary[:2]) + ",",
        ", ".join(summary[2:]) + ".",
    ]
    for note in notes:
        text(top, text_layer, note, die.left, y)
        y -= 5000

    view_box = pya.DBox(die.left / 1000 - 8, y / 1000 + 1, die.right / 1000 + 8, die.top / 1000 + 8)
    show(layout, top, styles, view_box, image_file)


def blend(color, weight):
    channels = [(color >> shift) & 0xFF for shift in (16, 8, 0)]
    mixed = [round(channel * weight + 255 * (1 - weight)) for channel in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


library = {"masters": {}, "directions": {}, "sites": {}}
read_lef(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"), library)
for vt in ("L", "R", "SL"):
    read_lef(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"), library)
for memory in memories:
    read_lef(os.path.join(platform, "lef", f"{memory}.lef"), library)

if image_kind == "units":
    design = read_def(def_file, library, connectivity=True, wiring=False)
    draw_units(design, library["masters"])
elif image_kind == "routing":
    design = read_def(def_file, library, connectivity=False, wiring=True)
    draw_routing(design, library)
else:
    fail(f"unknown picture {image_kind}")
print(f"wrote {image_file}")
