#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# sign-off's path reports: fixed columns, times in ns with four decimals, loads in fF
COLUMNS = ((0, 6), (6, 16), (16, 26), (26, 36), (36, 46))
NUMBER = re.compile(r"-?\d+\.\d{4}")
FANOUT = re.compile(r"\d+")
PIN = re.compile(r"(?P<edge>[\^v]) (?P<pin>\S+)(?: \((?P<cell>[^)]+)\))?")
CLOCK_EDGE = re.compile(r"clock \S+ \((rise|fall) edge\)")

# a net with more load than this for each sink is taken as wire rather than pins
WIRE_LOAD_PER_SINK = 4.0
REPEATERS = re.compile(r"(BUF|HB|INV)")
CHAIN_LENGTH = 5


class ReportError(Exception):
    pass


class TimingPath:
    def __init__(self, start, start_text, end, end_text, group, kind):
        self.start = start
        self.start_text = start_text
        self.end = end
        self.end_text = end_text
        self.group = group
        self.kind = kind
        self.arrival_lines = []
        self.required_lines = []
        self.arrival = None
        self.required = None
        self.slack = None


def number(text, pattern, where):
    text = text.strip()
    if not text:
        return None
    if not pattern.fullmatch(text):
        raise ReportError(f"{where}: '{text}' is not a number in the report's format")
    return float(text)


def table_line(line, where):
    patterns = [FANOUT] + [NUMBER] * 4
    values = [number(line[first:last], pattern, where) for (first, last), pattern in zip(COLUMNS, patterns)]
    if values[4] is None:
        raise ReportError(f"{where}: no time in '{line.rstrip()}'")
    entry = dict(zip(("fanout", "cap", "slew", "delay", "time"), values))
    rest = line[46:]
    pin = PIN.fullmatch(rest[1:]) if rest.startswith(" ") else None
    marked = re.fullmatch(r" [\^v] (\w[\w ]*\w)", rest)
    if pin:
        entry.update(pin.groupdict())
    elif marked:
        entry["label"] = marked.group(1)
    elif rest.startswith("   ") and rest[3:].strip():
        entry["label"] = rest[3:].strip()
    else:
        raise ReportError(f"{where}: cannot parse '{line.rstrip()}'")
    return entry


def point(lines, index, key, where):
    match = re.fullmatch(rf"{key}: (\S+)(?: \((.*)\))?", lines[index].rstrip()) if index < len(lines) else None
    if not match:
        raise ReportError(f"{where}: expected '{key}:'")
    name, text = match.groups()
    if text is None and index + 1 < len(lines):
        following = re.fullmatch(r"\s+\((.*)\)", lines[index + 1].rstrip())
        if following:
            return name, following.group(1), index + 2
    if text is None:
        raise ReportError(f"{where}: {key.lower()} {name} has no description")
    return name, text, index + 1


def parse(report, kind):
    if not report.is_file():
        raise ReportError(f"{report}: missing")
    lines = report.read_text().splitlines()
    paths = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.strip() or line.startswith("[WARNING"):
            index += 1
            continue
        if not line.startswith("Startpoint:"):
            raise ReportError(f"{report}:{index + 1}: cannot parse '{line.rstrip()}'")
        start, start_text, index = point(lines, index, "Startpoint", f"{report}:{index + 1}")
        end, end_text, index = point(lines, index, "Endpoint", f"{report}:{index + 1}")
        fields = {}
        for key in ("Path Group", "Path Type"):
            match = re.fullmatch(rf"{key}: (.+)", lines[index].rstrip()) if index < len(lines) else None
            if not match:
                raise ReportError(f"{report}:{index + 1}: expected '{key}:'")
            fields[key] = match.group(1)
            index += 1
        if fields["Path Type"] != kind:
            raise ReportError(f"{report}:{index}: path type {fields['Path Type']}, {kind} expected")
        path = TimingPath(start, start_text, end, end_text, fields["Path Group"], kind)
        section = path.arrival_lines
        while True:
            if index >= len(lines):
                raise ReportError(f"{report}: the path to {end} ends without a slack")
            line = lines[index]
            where = f"{report}:{index + 1}"
            index += 1
            stripped = line.strip()
            if not stripped or set(stripped) == {"-"} or stripped.split()[:2] == ["Fanout", "Cap"]:
                continue
            entry = table_line(line, where)
            label = entry.get("label", "")
            if label == "data arrival time":
                if path.arrival is None:
                    path.arrival = entry["time"]
                    section = path.required_lines
                continue
            if label == "data required time":
                path.required = entry["time"]
                section = None
                continue
            if label.startswith("slack ("):
                path.slack = entry["time"]
                break
            if section is None:
                raise ReportError(f"{where}: unexpected line after the required time")
            section.append(entry)
        if path.arrival is None or path.required is None:
            raise ReportError(f"{report}: the path to {end} lacks its arrival or required time")
        for lines_of_section in (path.arrival_lines, path.required_lines):
            for before, entry in zip(lines_of_section, lines_of_section[1:]):
                if entry["delay"] is not None and abs(before["time"] + entry["delay"] - entry["time"]) > 2e-4:
                    raise ReportError(f"{report}: the path to {end} has a time that its delays do not give")
        margin = path.required - path.arrival if kind == "max" else path.arrival - path.required
        if abs(margin - path.slack) > 2e-4:
            raise ReportError(f"{report}: the path to {end} has a slack that its times do not give")
        paths.append(path)
    return paths


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def short(name):
    return re.sub(r"\$_\w+_$", "", name)


def clock_of(text):
    match = re.search(r"clocked by (\S+)", text)
    return match.group(1) if match else None


def is_port(text):
    return re.search(r"\b(input|output|inout) port\b", text) is not None


def module_group(name):
    rules = (
        (r"u_map\.g_bank\[\d+\]\.u_bank\.(w_data|last_data)", "map merge forward"),
        (r"u_map\.g_bank\[\d+\]\.u_bank\.", "map bank pipeline"),
        (r"u_map\.", "map row read"),
        (r"u_sort\.", "sorter merge"),
        (r"u_intake\.g_(acc|snap)\[", "intake accumulators"),
        (r"u_intake\.", "intake squares and sums"),
        (r"u_xbar\.", "crossbar"),
        (r"g_lane\[\d+\]\.u_proj\.", "projection divider"),
        (r"(g_eval\[\d+\]\.u_eval|u_feed)\.", "evaluation"),
        (r"(u_avg|u_hist)\.", "RSSI history and average"),
        (r"u_thresh\.", "threshold search"),
        (r"u_restab\.", "reservation table"),
        (r"u_ctrl\.", "pass control"),
        (r"(u_cfg|u_regs)\.", "register block"),
        (r"u_\w+_reset\.", "reset synchronizers"),
    )
    for pattern, group in rules:
        if re.match(pattern, name):
            return group
    return f"other ({name.split('.')[0]})"


def structure(path, end_pin):
    if end_pin.endswith("/SI") or path.start.startswith("scan_in") or path.end.startswith("scan_out"):
        return "scan shift links"
    if path.start.startswith("rst_") and is_port(path.start_text):
        return "reset release"
    start_clock = clock_of(path.start_text)
    end_clock = clock_of(path.end_text)
    if start_clock and end_clock and start_clock != end_clock:
        return "clock-domain crossings"
    if is_port(path.start_text) or is_port(path.end_text):
        return "port paths"
    if path.start.endswith(".u_macro"):
        if path.start.startswith("u_map.") and ".w_data[" in path.end:
            return "memory read to merge"
        return "memory read"
    if path.end.endswith(".u_macro"):
        return "memory write"
    return module_group(path.end)


# from the clock edge to the register's clock pin, leaving out uncertainty and reconvergence,
# which some reports put ahead of the pin
def clock_latency(lines, name):
    edge = None
    skipped = 0.0
    for entry in lines:
        label = entry.get("label", "")
        if CLOCK_EDGE.fullmatch(label):
            edge = entry["time"]
            skipped = 0.0
        elif label in ("clock uncertainty", "clock reconvergence pessimism"):
            skipped += entry["delay"]
        elif edge is not None and "pin" in entry and entry["fanout"] is None and instance(entry["pin"]) == name:
            return entry["time"] - edge - skipped
    return None


def analyse(path):
    pins = [entry for entry in path.arrival_lines if "pin" in entry]
    outputs = [position for position, entry in enumerate(pins)
               if entry["fanout"] is not None and (entry["pin"] == path.start or instance(entry["pin"]) == path.start)]
    if not outputs:
        raise ReportError(f"the path from {path.start} to {path.end} never leaves its start point")
    first = outputs[0]
    end_entry = pins[-1]
    if end_entry["pin"] != path.end and instance(end_entry["pin"]) != path.end:
        raise ReportError(f"the path from {path.start} to {path.end} does not end at its end point")
    stages = [entry for entry in pins[first + 1:-1] if entry["fanout"] is not None]
    labels = {entry["label"]: entry["delay"] for entry in path.arrival_lines + path.required_lines if "label" in entry}

    items = []
    if "input external delay" in labels and is_port(path.start_text):
        items.append(f"input delay {labels['input external delay'] * 1000:.0f}")
    elif path.start.endswith(".u_macro"):
        items.append(f"memory clock-to-output {pins[first]['delay'] * 1000:.0f}")
    else:
        items.append(f"clock-to-output {pins[first]['delay'] * 1000:.0f}")

    if stages:
        repeaters = sum(1 for entry in stages if REPEATERS.match(entry["cell"] or ""))
        text = f"{len(stages)} {'level' if len(stages) == 1 else 'levels'}"
        if repeaters:
            text += f" ({repeaters} {'buffer or inverter' if repeaters == 1 else 'buffers or inverters'})"
        items.append(text)
        kinds = Counter(re.sub(r"x[0-9p]+f?$", "", (entry["cell"] or "").split("_")[0]) for entry in stages)
        chain = [f"{count} {kind}" for kind, count in kinds.most_common(2)
                 if count >= CHAIN_LENGTH and not REPEATERS.match(kind)]
        if chain:
            items.append("chain of " + " and ".join(chain))
        slowest = max(stages, key=lambda entry: entry["delay"])
        items.append(f"slowest stage {slowest['delay'] * 1000:.0f} ({(slowest['cell'] or '').split('_')[0]})")
    else:
        items.append("no logic")

    loaded = [entry for entry in pins[first:-1] if entry["fanout"] and entry["cap"] / entry["fanout"] > WIRE_LOAD_PER_SINK]
    if loaded:
        largest = max(entry["cap"] for entry in loaded)
        items.append(f"{len(loaded)} wire-loaded {'net' if len(loaded) == 1 else 'nets'} (up to {largest:.0f} fF)")
    if end_entry["delay"] >= 0.010:
        items.append(f"last wire {end_entry['delay'] * 1000:.0f}")
    if "output external delay" in labels:
        items.append(f"output delay {abs(labels['output external delay']) * 1000:.0f}")

    # skew net of the reconvergence pessimism that the timer gives back
    launch = clock_latency(path.arrival_lines, path.start)
    capture = clock_latency(path.required_lines, path.end)
    if launch is not None and capture is not None:
        skew = (capture - launch + labels.get("clock reconvergence pessimism", 0.0)) * 1000
        against = skew < 0 if path.kind == "max" else skew > 0
        if abs(skew) >= 10:
            side = "capture" if skew > 0 else "launch"
            items.append(f"{side} clock {abs(skew):.0f} later" + (" (against)" if against else ""))
    if path.kind == "min" and "library hold time" in labels:
        items.append(f"hold time {labels['library hold time'] * 1000:.0f}")

    return {
        "group": structure(path, end_entry["pin"]),
        "arrival": path.arrival * 1000,
        "slack": path.slack * 1000,
        "contributors": ", ".join(items),
    }


def select(paths, count, source):
    if len(paths) < count:
        raise ReportError(f"{source}: {len(paths)} paths, {count} asked")
    ranked = sorted(paths, key=lambda path: path.slack)[:count]

    # the report keeps as many paths of each path group, so a group that fills that number
    # may have unreported paths worse than a later rank of another group
    sizes = Counter(path.group for path in paths)
    limit = max(sizes.values())
    bounds = {group: max(path.slack for path in paths if path.group == group)
              for group, size in sizes.items() if size == limit}
    certain = 0
    for path in ranked:
        if any(path.slack > bound for group, bound in bounds.items() if group != path.group):
            break
        certain += 1
    return ranked, limit, bounds, certain


def completeness(ranked, limit, bounds, certain):
    if certain >= len(ranked):
        return []
    first = ranked[certain]
    open_groups = sorted(group for group, bound in bounds.items() if bound < first.slack and group != first.group)
    lowest = min(bounds[group] for group in open_groups) * 1000
    return [
        f"The report holds at most {limit} paths of each path group. From rank {certain + 1} on, paths of "
        f"{', '.join(open_groups)} with slack between {lowest:+.1f} ps and the slack shown may be missing, "
        f"so only ranks 1 to {certain} are the mode's worst for certain.",
        "",
    ]


def rows_by_group(ranked):
    analysed = [(rank, path, analyse(path)) for rank, path in enumerate(ranked, 1)]
    worst = {}
    for _, _, facts in analysed:
        worst.setdefault(facts["group"], facts["slack"])
    analysed.sort(key=lambda item: (worst[item[2]["group"]], item[0]))
    return [
        [str(rank), f"{facts['slack']:+.1f}", f"``{short(path.start)}``", f"``{short(path.end)}``",
         facts["group"], f"{facts['arrival']:.1f}", facts["contributors"]]
        for rank, path, facts in analysed
    ]


def table(title, first_column, rows):
    header = [first_column, "slack (ps)", "start point", "end point", "group", "arrival (ps)", "largest contributors (ps)"]
    out = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    out.append("")
    return out


def main():
    parser = argparse.ArgumentParser(description="worst setup and hold paths of a sign-off run, in reStructuredText")
    parser.add_argument("folder", type=Path, help="sign-off output folder, the one holding timing/")
    parser.add_argument("--run", required=True, help="run name, for the titles and the source line")
    parser.add_argument("--commit", required=True, help="commit that the run built")
    parser.add_argument("--setup", type=int, default=10, help="setup paths of func at SS")
    parser.add_argument("--hold", type=int, default=10, help="hold paths of func at FF")
    parser.add_argument("-o", "--output", type=Path, help="file to write, else standard output")
    arguments = parser.parse_args()

    timing = arguments.folder / "timing"
    run = f"{arguments.run}, "
    out = [f".. generated by scripts/path_excerpt.py from the path reports of sign-off run {arguments.run} "
           f"(commit {arguments.commit})", ""]
    try:
        for check, corner, kind, count in (("setup", "SS", "max", arguments.setup), ("hold", "FF", "min", arguments.hold)):
            source = timing / "func" / corner / f"{check}.rpt"
            ranked, limit, bounds, certain = select(parse(source, kind), count, source)
            out += table(f"{run}func, {check} at {corner}, the {count} worst paths", "rank", rows_by_group(ranked))
            out += completeness(ranked, limit, bounds, certain)
        shift = []
        for check, corner, kind in (("setup", "SS", "max"), ("hold", "FF", "min")):
            source = timing / "shift" / corner / f"{check}.rpt"
            ranked, _, _, _ = select(parse(source, kind), 1, source)
            shift.append([f"{check} at {corner}"] + rows_by_group(ranked)[0][1:])
        out += table(f"{run}shift, the worst setup and hold path", "check", shift)
    except ReportError as error:
        print(f"path_excerpt: {error}", file=sys.stderr)
        return 1

    out += [
        "Registers are named without the suffix of their cell kind (such as ``$_DFF_P_``). Levels count the "
        f"cells between start and end point, and a wire-loaded net has more than {WIRE_LOAD_PER_SINK:.0f} fF of "
        "load for each sink. A later clock, net of the reconvergence pessimism, is marked (against) where it "
        "takes from the slack.",
        "",
    ]
    text = "\n".join(out)
    if arguments.output:
        arguments.output.write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
