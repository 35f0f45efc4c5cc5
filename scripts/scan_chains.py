#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write their lengths and inversion parities."""

import argparse
import os
import re
import sys

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", re.S)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][\w$]*$")
KEYWORDS = {"module", "endmodule", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def net_name(text):
    if text.startswith("\\") and SIMPLE_NAME.match(text[1:]):
        return text[1:]
    return text


class Netlist:
    """The cells of one flat module, as instance -> (cell, {pin: net}), with loads and drivers by net."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.loads = {}
        self.drivers = {}
        for statement in text.split(";"):
            self.read_statement(statement)

    def read_statement(self, statement):
        head = statement.lstrip()
        if not head:
            return
        word = head.split(None, 1)[0]
        if word.startswith("FILLER") or word.startswith("TAPCELL"):
            return
        declaration = DECLARATION.match(head)
        if declaration:
            direction, high, low, names = declaration.groups()
            ports = self.inputs if direction == "input" else self.outputs
            for name in names.replace(",", " ").split():
                name = net_name(name)
                if high is None:
                    ports.add(name)
                else:
                    step = 1 if int(low) >= int(high) else -1
                    ports.update(f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step))
            return
        if word in KEYWORDS:
            return
        found = INSTANCE.match(head)
        if not found:
            return
        cell, name, body = found.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(body) if net}
        name = net_name(name)
        self.cells[name] = (cell, pins)
        for pin, net in pins.items():
            if self.is_output(cell, pin):
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def is_output(cell, pin):
        return pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN") or (cell.startswith("fake") and "out" in pin)

    def is_scan_flop(self, name):
        pins = self.cells[name][1]
        return "SI" in pins and "CLK" in pins

    def scan_output(self, name):
        pins = self.cells[name][1]
        if "QN" in pins:
            return pins["QN"], True
        return pins.get("Q"), False

    def successors(self, net, depth=0):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found = []
        if net in self.outputs and net.startswith("scan_out["):
            found.append(("port", net, 0, 0))
        if depth > 32:
            return found
        for name, pin in self.loads.get(net, []):
            cell, pins = self.cells[name]
            if pin == "SI" and self.is_scan_flop(name):
                found.append(("flop", name, 0, 0))
            elif pin == "A" and REPEATER.match(cell) and "Y" in pins:
                inverts = 1 if INVERTER.match(cell) else 0
                for kind, end, inversions, repeaters in self.successors(pins["Y"], depth + 1):
                    found.append((kind, end, inversions + inverts, repeaters + 1))
        return found

    def clock_root(self, net, cache):
        """The input port behind a clock net, through buffers, inverters and clock gates."""
        path = []
        root = ""
        while net is not None and len(path) < 64:
            if net in cache:
                root = cache[net]
                break
            path.append(net)
            if net in self.inputs:
                root = net
                break
            driver = self.drivers.get(net)
            if driver is None:
                break
            cell, pins = self.cells[driver[0]]
            if CLOCK_GATE.match(cell):
                net = pins.get("CLK")
            elif REPEATER.match(cell):
                net = pins.get("A")
            else:
                break
        for step in path:
            cache[step] = root
        return root


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverters = 0
        self.repeaters = 0
        self.domains = set()
        self.end = ""
        self.error = ""

    @property
    def parity(self):
        return self.inverters % 2


def trace(netlist, index, clock_cache):
    chain = Chain(index)
    net = f"scan_in[{index}]"
    target = f"scan_out[{index}]"
    if net not in netlist.inputs:
        chain.error = f"port {net} is missing"
        return chain
    seen = set()
    while True:
        found = netlist.successors(net)
        if len(found) == 0:
            chain.error = f"ends after {len(chain.flops)} flops without reaching {target}"
            return chain
        if len(found) > 1:
            ends = ", ".join(end for _, end, _, _ in found[:4])
            chain.error = f"branches into {len(found)} loads after {len(chain.flops)} flops ({ends})"
            return chain
        kind, end, inversions, repeaters = found[0]
        chain.inverters += inversions
        chain.repeaters += repeaters
        if kind == "port":
            chain.end = end
            if end != target:
                chain.error = f"reaches {end} instead of {target} after {len(chain.flops)} flops"
            return chain
        if end in seen:
            chain.error = f"loops back to {end} after {len(chain.flops)} flops"
            return chain
        seen.add(end)
        chain.flops.append(end)
        net, inverts = netlist.scan_output(end)
        chain.inverters += inverts
        chain.domains.add(netlist.clock_root(netlist.cells[end][1].get("CLK"), clock_cache) or "unknown")
        if net is None:
            chain.error = f"flop {end} has no output"
            return chain


def chain_count(netlist):
    count = 0
    while f"scan_in[{count}]" in netlist.inputs:
        count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out", help="folder for chains.hex")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    count = chain_count(netlist)
    if count == 0:
        print(f"FAIL {args.netlist} has no scan_in port")
        return 1

    clock_cache = {}
    chains = [trace(netlist, index, clock_cache) for index in range(count)]
    for chain in chains:
        if not chain.error and len(chain.domains) > 1:
            chain.error = f"mixes clocks {', '.join(sorted(chain.domains))}"

    # one line a chain, and a FAIL line after each broken one
    failed = 0
    for chain in chains:
        domain = "/".join(sorted(chain.domains)) or "none"
        print(f"chain {chain.index:2d}  {domain:<10s} {len(chain.flops):5d} flops  {chain.repeaters:3d} repeaters  "
              f"{chain.inverters:5d} inversions  parity {chain.parity}  ends at {chain.end or 'none'}")
        if chain.error:
            print(f"FAIL chain {chain.index}: {chain.error}")
            failed += 1

    # the testbench reads two words a chain: length and parity
    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, "chains.hex")
    if failed:
        if os.path.exists(path):
            os.remove(path)
        print(f"FAIL {failed} of {count} chains are broken")
        return 1
    with open(path, "w") as handle:
        handle.write("// length and inversion parity of each chain, from scan_in[0] up\n")
        for chain in chains:
            domain = "/".join(sorted(chain.domains))
            handle.write(f"{len(chain.flops):05x} {chain.parity:x}  // chain {chain.index}, {domain}, "
                         f"{len(chain.flops)} flops, {chain.repeaters} repeaters\n")
    print(f"{count} of {count} chains reach their own scan output; lengths in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
