#!/usr/bin/env python3
"""Hold a placed DEF of sre and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys

ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
AREA_TOLERANCE = 0.03
CHANNEL_TOLERANCE = 0.5
MACRO_COUNTS = {"fakeram_256x64": 16, "fakeregfile_128x64": 8}
SIGNAL_LAYERS = ("M1", "M7")

PIN_SIDES = [
    ("clk_core", "west"),
    ("rst_core_n", "west"),
    ("dmd_*", "west"),
    ("mac_*", "east"),
    ("ahb_*", "north"),
    ("irq", "north"),
    ("clk_fabric", "north"),
    ("rst_fabric_n", "north"),
    ("scan_*", "south"),
    ("test_mode", "south"),
]

# flops that stay plain: the reset synchronizers, and the first stage of every synchronizer
PLAIN_FLOP_PATTERNS = ["*reset*", "*sync*"]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": [], "pins": {}, "wire_layers": set()}
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                placed = match.groups() if match else None
                design["components"].append((words[1].replace("\\", ""), words[2], placed))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1].replace("\\", ""), "layer": None, "place": None, "special": "SPECIAL" in words}
                    design["pins"][pin["name"]] = pin
                if pin and "LAYER" in words and pin["layer"] is None:
                    pin["layer"] = words[words.index("LAYER") + 1]
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if pin and match:
                    pin["place"] = (float(match.group(2)), float(match.group(3)))
            elif section == "NETS":
                for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", line):
                    design["wire_layers"].add(layer)
    return design


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failed += 1


def side_of(point, die, margin):
    x, y = point
    x0, y0, x1, y1 = die
    if abs(x - x0) <= margin:
        return "west"
    if abs(x - x1) <= margin:
        return "east"
    if abs(y - y0) <= margin:
        return "south"
    if abs(y - y1) <= margin:
        return "north"
    return "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--synth-report", help="synthesis report with the cell area, for the outline")
    parser.add_argument("--flow-dir", default="flow")
    arguments = parser.parse_args()

    report = Report()
    settings = read_settings(arguments.settings)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef"))
    sizes = read_lef_sizes([path for path in lefs if "tech" not in os.path.basename(path)])
    design = read_def(arguments.def_file)
    units = design["units"]
    die = [value / units for value in design["die"]]
    width = die[2] - die[0]
    height = die[3] - die[1]

    # outline
    aspect = width / height
    report.check("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"die {width:.2f} x {height:.2f} um, aspect {aspect:.3f} (target {ASPECT})")
    frozen = (float(settings["DIE_WIDTH"]), float(settings["DIE_HEIGHT"]))
    report.check("outline/frozen", abs(width - frozen[0]) < 0.001 and abs(height - frozen[1]) < 0.001,
                 f"die {width:.3f} x {height:.3f} um, frozen at {frozen[0]:.3f} x {frozen[1]:.3f} um")

    macros = []
    cells = []
    for name, master, placed in design["components"]:
        if placed is None:
            report.check("placed", False, f"{name} has no placement")
            continue
        x = float(placed[1]) / units
        y = float(placed[2]) / units
        size = sizes.get(master)
        if size is None:
            report.check("views", False, f"no LEF size for {master}")
            continue
        if master in MACRO_COUNTS:
            macros.append({"name": name, "master": master, "status": placed[0], "orient": placed[3],
                           "x": x, "y": y, "w": size[0], "h": size[1]})
        else:
            cells.append((name, master, x, y, size[0], size[1]))

    # utilization of the outline from synthesis
    macro_area = sum(macro["w"] * macro["h"] for macro in macros)
    if arguments.synth_report:
        text = open(arguments.synth_report).read()
        match = re.search(r"^area\s+([\d.]+)", text, re.M)
        utilization = float(settings["CORE_UTILIZATION"]) / 100.0
        if match:
            # the synthesis area counts the memories too
            wanted = float(match.group(1)) / utilization
            margin = float(settings.get("CORE_MARGIN", "0"))
            core = (width - 2 * margin) * (height - 2 * margin)
            report.check("utilization", abs(core / wanted - 1) <= AREA_TOLERANCE,
                         f"core {core:.0f} um2 against {wanted:.0f} um2 from {utilization:.0%} of cells and macros")
        else:
            report.check("utilization", False, "no area line in the synthesis report")

    # macros: count, fixed, rows, mirrored pairs
    for master, count in MACRO_COUNTS.items():
        found = [macro for macro in macros if macro["master"] == master]
        report.check(f"macros/{master}", len(found) == count, f"{len(found)} placed, {count} expected")
    report.check("macros/fixed", all(macro["status"] == "FIXED" for macro in macros), "every macro is FIXED")
    channel = float(settings["MACRO_CHANNEL"])
    rows = [("table", settings["MACRO_TABLE_PATTERN"], "south"),
            ("history", settings["MACRO_HISTORY_PATTERN"], "north"),
            ("map", settings["MACRO_MAP_PATTERN"], "middle")]
    for label, pattern, where in rows:
        row = sorted([macro for macro in macros if fnmatch.fnmatch(macro["name"], pattern)], key=lambda macro: macro["x"])
        if len(row) != 8:
            report.check(f"macros/{label}", False, f"{len(row)} macros match {pattern}, 8 expected")
            continue
        bottoms = {round(macro["y"], 3) for macro in row}
        report.check(f"macros/{label}/row", len(bottoms) == 1, f"one row at y = {sorted(bottoms)}")
        bottom = min(bottoms)
        top = bottom + row[0]["h"]
        if where == "south":
            ok = bottom - die[1] < 0.1 * height
        elif where == "north":
            ok = die[3] - top < 0.1 * height
        else:
            ok = 0.25 * height < (bottom + top) / 2 - die[1] < 0.75 * height
        report.check(f"macros/{label}/side", ok, f"row from y = {bottom:.2f} to {top:.2f} um lies {where}")
        for index in range(0, 8, 2):
            left, right = row[index], row[index + 1]
            gap = right["x"] - (left["x"] + left["w"])
            mirrored = left["orient"] in ("FN", "MY") and right["orient"] in ("N", "R0")
            report.check(f"macros/{label}/pair{index // 2}", mirrored and abs(gap - channel) <= CHANNEL_TOLERANCE,
                         f"{left['orient']} and {right['orient']}, pin channel {gap:.2f} um (target {channel})")

    # keep-outs around the macros
    halo = float(settings["MACRO_HALO"])
    intruders = []
    for name, master, x, y, w, h in cells:
        if master.startswith("TAPCELL"):
            continue
        for macro in macros:
            if (x < macro["x"] + macro["w"] + halo and x + w > macro["x"] - halo
                    and y < macro["y"] + macro["h"] + halo and y + h > macro["y"] - halo):
                intruders.append(name)
                break
    report.check("keepouts", not intruders,
                 f"{len(intruders)} cells within {halo} um of a macro" + (f", such as {intruders[0]}" if intruders else ""))

    # pins by edge
    wrong = []
    counted = 0
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        base = name.split("[")[0]
        side = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatch(base, pattern)), None)
        if side is None:
            wrong.append(f"{name} has no side")
            continue
        counted += 1
        if pin["place"] is None:
            wrong.append(f"{name} unplaced")
            continue
        point = (pin["place"][0] / units, pin["place"][1] / units)
        seen = side_of(point, die, 1.0)
        if seen != side:
            wrong.append(f"{name} on {seen}, not {side}")
    report.check("pins", counted > 0 and not wrong, f"{counted} pins; " + ("; ".join(wrong[:5]) if wrong else "all on their edges"))
    corner = design["pins"].get("clk_core")
    if corner and corner["place"]:
        y = corner["place"][1] / units - die[1]
        # the table macros fill the corner itself, so the entry sits just above their row
        report.check("pins/clock", y < 0.3 * height, f"clk_core enters {y:.1f} um above the southwest corner")

    # scan flops
    flops = [(name, master) for name, master, *rest in cells if "DFF" in master or master.startswith("SDF")]
    plain = [name for name, master in flops if not master.startswith("SDF")
             and not any(fnmatch.fnmatch(name, pattern) for pattern in PLAIN_FLOP_PATTERNS)]
    report.check("scan/flops", flops and not plain,
                 f"{len(flops)} flops, {len(plain)} outside synchronizers not scan" + (f", such as {plain[0]}" if plain else ""))

    # signal layers
    text = "\n".join(open(path).read() for path in glob.glob(os.path.join(arguments.flow_dir, "*.tcl")))
    match = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", text)
    layers = match.groups() if match else None
    within = layers is not None and int(layers[0][1:]) >= int(SIGNAL_LAYERS[0][1:]) and layers[1] == SIGNAL_LAYERS[1]
    report.check("layers/settings", within, f"signal layers {layers} in the flow, within {SIGNAL_LAYERS} up to the top")
    above = sorted(layer for layer in design["wire_layers"] if int(layer[1:]) > int(SIGNAL_LAYERS[1][1:]))
    report.check("layers/wires", not above, f"signal wires on {sorted(design['wire_layers']) or 'no layer yet'}")

    print(f"{report.failed} floorplan checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
