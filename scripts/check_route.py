#!/usr/bin/env python3
"""Hold the final layout's reports to the router, wiring, slack, clock, scan, threshold-mix and port targets."""

import argparse
import os
import re
import sys

SLVT_SHARE_LIMIT = 25.0
CHAINS = {"clk_core": 15, "clk_fabric": 1}
CHAIN_LENGTH_SPREAD = 0.02
INSERTION_LIMIT = 380.0
SKEW_LIMIT = 60.0
MEMORIES = 24
PORT_BUFFER_DISTANCE = 5.0
PORT_CAPACITANCE_LIMIT = 2.0


# the project's own rows of signoff/pending name an item of this check as route/ITEM; a listed item that fails is
# a known miss, and one that passes fails, since its row must go
PENDING = "signoff/pending"


def pending_items(path):
    items = {}
    if os.path.exists(path):
        for line in open(path).read().splitlines():
            words = line.split(None, 1)
            if words and words[0].startswith("route/"):
                items[words[0][len("route/"):]] = words[1] if len(words) > 1 else ""
    return items


class Report:
    def __init__(self, folder, pending):
        self.folder = folder
        self.pending = pending
        self.failed = 0
        self.missed = 0
        self.seen = set()

    def check(self, name, ok, text):
        self.seen.add(name)
        if name in self.pending and not ok:
            print(f"MISS {name}: {text} (signoff/pending: {self.pending[name]})")
            self.missed += 1
        elif name in self.pending:
            print(f"FAIL {name}: {text}, but signoff/pending lists it as a miss")
            self.failed += 1
        else:
            print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
            self.failed += not ok

    def lines(self, name, file):
        path = os.path.join(self.folder, file)
        if not os.path.exists(path):
            self.check(name, False, f"{path} is missing")
            return None
        return open(path).read().splitlines()


def check_drc(report):
    lines = report.lines("drc", "final_drc.rpt")
    if lines is not None:
        count = sum(1 for line in lines if line.startswith("violation type:"))
        report.check("drc", count == 0, f"{count} router violations")


def check_wiring(report):
    lines = report.lines("wiring", "final_wiring.rpt")
    if lines is None:
        return
    counts = {}
    for line in lines:
        for name in ("unrouted nets", "wiring faults"):
            if line.startswith(name + ":"):
                words = line.split(":", 1)[1].split()
                counts[name] = int(words[0]) if len(words) == 1 and words[0].isdigit() else None
    for name, label in (("unrouted nets", "unrouted"), ("wiring faults", "faults")):
        if counts.get(name) is None:
            report.check(f"wiring/{label}", False, f"no count of {name}")
        else:
            report.check(f"wiring/{label}", counts[name] == 0, f"{counts[name]} {name}")


def check_slack(report):
    lines = report.lines("slack", "final_slack.rpt")
    if lines is None:
        return
    rows = []
    for line in lines:
        words = line.split()
        if len(words) == 5 and words[1] in ("setup", "hold"):
            rows.append((words[0], words[1], float(words[2]), float(words[3])))
    if len(rows) != 4:
        report.check("slack", False, f"{len(rows)} of the 4 corner and check rows")
    for corner, check, worst, total in rows:
        report.check(f"slack/{corner}/{check}", worst >= 0.0 and total >= 0.0, f"WNS {worst} ps, TNS {total} ps")


# insertion delay and skew of clk_core over every sink at each corner, with all 24 memory clock pins among them
def check_clock(report):
    lines = report.lines("clock", "final_clock.rpt")
    if lines is None:
        return
    header = [index for index, line in enumerate(lines) if line.startswith("registers and memories on their own")]
    if len(header) != 1:
        report.check("clock", False, "no section of registers and memories")
        return
    every = [line.split() for line in lines[:header[0]] if line.startswith("clk_core ")]
    memories = [line.split() for line in lines[header[0]:] if line.startswith("memory clk_core ")]
    if len(every) != 2 or len(memories) != 2:
        report.check("clock", False, f"{len(every)} rows over every sink and {len(memories)} memory rows of clk_core, "
                     "2 each expected")
        return
    for words in every:
        if len(words) != 8:
            report.check("clock", False, f"unread line: {' '.join(words)}")
            continue
        corner, sinks, earliest, latest, skew = words[1], int(words[2]), float(words[3]), float(words[4]), float(words[6])
        report.check(f"clock/{corner}", sinks > MEMORIES and latest <= INSERTION_LIMIT and skew <= SKEW_LIMIT,
                     f"{sinks} sinks, {earliest} to {latest} ps, insertion {latest} ps (at most {INSERTION_LIMIT:.0f}), "
                     f"skew {skew} ps (at most {SKEW_LIMIT:.0f})")
    for words in memories:
        if len(words) != 8:
            report.check("clock", False, f"unread line: {' '.join(words)}")
            continue
        corner, sinks = words[2], int(words[3])
        report.check(f"clock/{corner}/memories", sinks == MEMORIES, f"{sinks} memory clock pins of {MEMORIES} measured")


# chain count, clock of each chain and lengths, from the stitch report and the trace of the final netlist
def check_scan(report):
    stitch = report.lines("scan", "scan_chains.rpt")
    trace = report.lines("scan", "final_scan_trace.rpt")
    if stitch is None or trace is None:
        return
    chains = {}
    for line in stitch:
        found = re.match(r"chain\s+(\d+)\s+(clk_\w+)\s+(\d+) flops", line)
        if found:
            chains[int(found.group(1))] = (found.group(2), int(found.group(3)))
    for clock, count in CHAINS.items():
        found = sum(1 for each, _ in chains.values() if each == clock)
        report.check(f"scan/{clock}", found == count, f"{found} chains, {count} expected")
    report.check("scan/count", len(chains) == sum(CHAINS.values()), f"{len(chains)} chains")
    for clock in CHAINS:
        lengths = [length for each, length in chains.values() if each == clock]
        if lengths:
            spread = (max(lengths) - min(lengths)) / max(lengths)
            report.check(f"scan/{clock}/lengths", spread <= CHAIN_LENGTH_SPREAD,
                         f"{min(lengths)} to {max(lengths)} flops")
    traced = {}
    for line in trace:
        found = re.match(r"scan_in\[(\d+)\]:\s+(\d+) flops, ends at (.*)$", line)
        if found:
            traced[int(found.group(1))] = (int(found.group(2)), found.group(3))
    for chain, (clock, length) in sorted(chains.items()):
        flops, end = traced.get(chain, (0, "no trace"))
        report.check(f"scan/chain{chain}", end == f"scan_out[{chain}]" and flops == length,
                     f"{flops} flops traced to {end}, {length} stitched on {clock}")


def check_vt(report):
    lines = report.lines("vt", "final_vt.rpt")
    if lines is None:
        return
    counts = {}
    for line in lines:
        words = line.split()
        if len(words) == 4 and words[3] == "%":
            counts[words[0]] = int(words[1])
    if set(counts) != {"L", "R", "SL"}:
        report.check("vt", False, f"flavours {sorted(counts)} in place of L, R and SL")
        return
    share = 100.0 * counts["SL"] / sum(counts.values())
    report.check("vt/slvt", share <= SLVT_SHARE_LIMIT,
                 f"{counts['SL']} of {sum(counts.values())} cells ({share:.1f}%), at most {SLVT_SHARE_LIMIT:.0f}%")


# one buffer at each port, next to its pin, and the capacitance that a top drives into each input
def check_ports(report):
    lines = report.lines("ports", "final_ports.rpt")
    if lines is None:
        return
    if not lines or not lines[0].startswith("port "):
        report.check("ports", False, "no header line")
        return
    rows = []
    for line in lines[1:]:
        words = line.split()
        if len(words) != 9 or words[1] not in ("in", "out"):
            report.check("ports", False, f"unread line: {line}")
            continue
        rows.append(words)
    unread = [words[0] for words in rows if words[1] == "in" and words[2] == "-" and words[4] == "0"]
    missing = [words[0] for words in rows if words[2] == "-" and words[0] not in unread]
    report.check("ports/buffers", not missing and len(rows) > len(unread),
                 f"{len(rows) - len(unread)} ports with a buffer, {len(unread)} inputs without a load, "
                 f"{len(missing)} without a buffer {' '.join(missing[:8])}")
    buffered = [words for words in rows if words[2] != "-"]
    if not buffered:
        return
    shared = [words[0] for words in buffered if words[4] != "1"]
    report.check("ports/nets", not shared, f"{len(shared)} port nets with more than their buffer {' '.join(shared[:8])}")
    farthest = max(buffered, key=lambda words: float(words[5]))
    report.check("ports/distance", float(farthest[5]) <= PORT_BUFFER_DISTANCE,
                 f"farthest buffer {farthest[5]} um from {farthest[0]} (at most {PORT_BUFFER_DISTANCE})")
    inputs = [words for words in buffered if words[1] == "in"]
    if inputs:
        largest = max(inputs, key=lambda words: float(words[8]))
        report.check("ports/capacitance", float(largest[8]) <= PORT_CAPACITANCE_LIMIT,
                     f"largest input {largest[8]} fF at {largest[0]}, wire {largest[6]} and pin {largest[7]} fF "
                     f"(at most {PORT_CAPACITANCE_LIMIT} fF)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports")
    parser.add_argument("--pending", default=PENDING)
    arguments = parser.parse_args()
    report = Report(arguments.reports, pending_items(arguments.pending))
    check_drc(report)
    check_wiring(report)
    check_slack(report)
    check_clock(report)
    check_scan(report)
    check_vt(report)
    check_ports(report)
    for name in sorted(set(report.pending) - report.seen):
        print(f"FAIL {name}: listed in signoff/pending, but the check has no such item")
        report.failed += 1
    print(f"{report.failed} route checks failed, {report.missed} listed misses")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
