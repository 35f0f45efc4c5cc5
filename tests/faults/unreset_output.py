"""Deliberate test bug: the register behind one output (mac_res_last) holds its value through reset."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

from scan_chains import INVERTER, REPEATER, SIMPLE_NAME, Netlist  # noqa: E402

INVERTER_CELL = "INVx1_ASAP7_75t_L"
MUX_CELL = "AO22x1_ASAP7_75t_L"
CONE_DEPTH = 8


def token(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name.lstrip(chr(92))} "


def rewire(text, instance, pin, net):
    found = re.search(r"(?<=\s)" + re.escape(token(instance).rstrip()) + r"\s*\(", text)
    end = text.index(";", found.end())
    statement = re.sub(r"\." + pin + r"\s*\(\s*[^()]*?\s*\)", f".{pin}({token(net)})", text[found.end():end], count=1)
    return text[:found.end()] + statement + text[end:]


def driving_flop(netlist, net):
    """The register behind a net, through buffers and inverters."""
    for _ in range(16):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        cell, pins = netlist.cells[driver[0]]
        if "CLK" in pins and "D" in pins:
            return driver[0]
        if not REPEATER.match(cell):
            return None
        net = pins["A"]
    return None


def reset_nets(netlist):
    """Every net of the reset trees, with its value while the reset is asserted."""
    asserted = {}
    for name, (cell, pins) in netlist.cells.items():
        if "RESETN" not in pins or "QN" not in pins:
            continue
        # the synchronizer holds 0 in reset, so its QN is high
        pending = [(pins["QN"], 1)]
        while pending:
            net, value = pending.pop()
            if net in asserted:
                continue
            asserted[net] = value
            for load, pin in netlist.loads.get(net, []):
                load_cell, load_pins = netlist.cells[load]
                if pin == "A" and REPEATER.match(load_cell) and "Y" in load_pins:
                    pending.append((load_pins["Y"], value ^ (1 if INVERTER.match(load_cell) else 0)))
    return asserted


def reset_in_cone(netlist, flop, asserted):
    """The nearest reset net in the logic cone of a register's D input."""
    frontier = [netlist.cells[flop][1]["D"]]
    seen = set(frontier)
    for _ in range(CONE_DEPTH):
        following = []
        for net in frontier:
            if net in asserted:
                return net
            driver = netlist.drivers.get(net)
            if driver is None:
                continue
            cell, pins = netlist.cells[driver[0]]
            if any("clk" in pin.lower() for pin in pins):
                continue
            for pin, source in pins.items():
                if pin != driver[1] and source not in seen:
                    seen.add(source)
                    following.append(source)
        frontier = following
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--output", default="mac_res_last")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    flop = driving_flop(netlist, args.output)
    if flop is None:
        print(f"no register drives {args.output}")
        return 1
    asserted = reset_nets(netlist)
    reset = reset_in_cone(netlist, flop, asserted)
    if reset is None:
        print(f"no reset found in the input cone of {flop}")
        return 1
    pins = netlist.cells[flop][1]

    # D takes the register's own value while the reset is asserted and the old D otherwise
    if asserted[reset]:
        active, inactive = reset, "fault_release"
        cells = [f" {INVERTER_CELL} fault_release_inverter ( .A({token(reset)}), .Y(fault_release) );"]
    else:
        active, inactive = "fault_assert", reset
        cells = [f" {INVERTER_CELL} fault_assert_inverter ( .A({token(reset)}), .Y(fault_assert) );"]
    cells.append(f" {INVERTER_CELL} fault_hold_inverter ( .A({token(pins['QN'])}), .Y(fault_hold) );")
    cells.append(f" {MUX_CELL} fault_hold_mux ( .A1({token(active)}), .A2(fault_hold), .B1({token(inactive)}), "
                 f".B2({token(pins['D'])}), .Y(fault_next) );")
    wires = ["fault_hold", "fault_next", "fault_release" if asserted[reset] else "fault_assert"]

    with open(args.netlist) as handle:
        text = handle.read()
    text = rewire(text, flop, "D", "fault_next")
    first_wire = re.search(r"\n\s*wire\s", text).start()
    text = text[:first_wire] + "".join(f"\n wire {wire};" for wire in wires) + text[first_wire:]
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(cells) + "\n" + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{args.output}: register {flop} holds through reset ({reset}) in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
