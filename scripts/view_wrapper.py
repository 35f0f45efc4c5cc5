#!/usr/bin/env python3
"""Write a top that holds the block by its timing views, and the top's constraints from the block's own."""

import argparse
import re
import sys

PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;")
REFERENCE = re.compile(r"\s*-reference_pin \[get_pins \{([^}]+)\}\]")
PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay) (\S+) (.*)$")
RESET_BOUND = re.compile(r"^set_max_delay \S+ -ignore_clock_latency -(?:rise|fall)_to \[get_pins \$sre_instance/(\w+)\]$")
INSTANCE = "block"


class ConstraintError(Exception):
    pass


def read_ports(netlist, module):
    """Ports of the module, in order, as (direction, name, msb, lsb); msb is None for a scalar."""
    ports = []
    inside = False
    for line in open(netlist):
        if re.match(rf"^\s*module\s+{re.escape(module)}\b", line):
            inside = True
            continue
        if not inside:
            continue
        match = PORT_DECLARATION.match(line)
        if match:
            direction, msb, lsb, name = match.groups()
            ports.append((direction, name, None if msb is None else int(msb), None if lsb is None else int(lsb)))
        elif re.match(r"^\s*(wire|endmodule)\b", line) or re.match(r"^\s*\w+\s+\S+\s*\(", line):
            break
    if not ports:
        raise ConstraintError(f"no ports of module {module} in {netlist}")
    return ports


def read_references(file):
    arrivals = {}
    for line in open(file):
        words = line.split()
        if len(words) != 3:
            raise ConstraintError(f"{file}: unreadable line: {line.rstrip()}")
        arrivals[words[2]] = (float(words[0]), float(words[1]))
    return arrivals


def joined_commands(file):
    command = ""
    for line in open(file):
        line = line.rstrip("\n")
        if line.endswith("\\"):
            command += line[:-1]
            continue
        command += line
        if command.strip():
            yield command.strip()
        command = ""
    if command.strip():
        yield command.strip()


def port_delay(command, arrivals):
    """A port delay whose reference register is replaced by that register's clock arrival."""
    match = PORT_DELAY.match(command)
    if not match:
        raise ConstraintError(f"unreadable port delay: {command}")
    kind, value, rest = match.groups()
    reference = REFERENCE.search(rest)
    if not reference:
        return [command]
    if "-clock_fall" in rest.split():
        raise ConstraintError(f"a reference register on a falling clock is not handled: {command}")
    name = reference.group(1)
    if name not in arrivals:
        raise ConstraintError(f"no arrival for reference register {name}")
    early, late = arrivals[name]
    rest = REFERENCE.sub("", rest)
    words = rest.split()
    sides = [side for side in ("-min", "-max") if side in words]
    if not sides:
        sides = ["-min", "-max"]
        if "-add_delay" not in words:
            rest = f"-add_delay {rest}"
    result = []
    for side in sides:
        # an input launches at the register's late arrival for setup and its early one for hold;
        # an output is captured at the early arrival for setup and the late one for hold
        if kind == "set_input_delay":
            shift = late if side == "-max" else early
        else:
            shift = -early if side == "-max" else -late
        text = rest if side in words else f"{side} {rest}"
        result.append(f"{kind} {float(value) + shift:.6f} {text}")
    return result


def read_reset_bounds(file):
    """The reset view's bounds at the model's pins, as lines to apply unchanged, and the ports they bound."""
    lines = []
    ports = set()
    for command in joined_commands(file):
        if command.startswith("#"):
            continue
        match = RESET_BOUND.match(command)
        if not match:
            raise ConstraintError(f"{file}: unreadable reset bound: {command}")
        ports.add(match.group(1))
        lines.append(command)
    if not lines:
        raise ConstraintError(f"{file} holds no reset bound")
    return lines, ports


def is_reset_bound(command, resets):
    """Whether a written command is the block's own bound on reset wires, which the reset view replaces."""
    if not command.startswith("set_max_delay") or "-ignore_clock_latency" not in command.split():
        return False
    if re.search(r"\s-(to|through)\b", command) or "-from" not in command.split():
        return False
    ports = set(re.findall(r"\[get_ports \{([^}]+)\}\]", command))
    if not ports or not ports & resets:
        return False
    if not ports <= resets or re.search(r"\[get_(clocks|pins|cells|nets)\b", command):
        raise ConstraintError(f"a bound on reset and other objects, which the reset view can't replace: {command}")
    return True


def wrapper_constraints(sdc, arrivals, reset_lines, resets):
    """The block's written constraints, for the same ports on the wrapper, with the reset view's bounds in
    place of the block's own."""
    lines = []
    replaced = set()
    for command in joined_commands(sdc):
        name = command.split()[0]
        if command.startswith("#") or name == "current_design":
            continue
        if is_reset_bound(command, resets):
            replaced |= set(re.findall(r"\[get_ports \{([^}]+)\}\]", command))
            continue
        if name in ("set_input_delay", "set_output_delay"):
            lines.extend(port_delay(command, arrivals))
            continue
        if name == "set_timing_derate" and "[get_" in command:
            # derates on cells inside the block, which the wrapper has not
            continue
        if re.search(r"\[get_(pins|cells|nets)\b", command):
            raise ConstraintError(f"names an object inside the block, which the wrapper lacks: {command}")
        lines.append(command)
    if replaced != resets:
        raise ConstraintError(f"the block's constraints bound no reset wire of {', '.join(sorted(resets - replaced))}")
    lines.append(f"set sre_instance {INSTANCE}")
    lines.extend(reset_lines)
    return lines


def wrapper_netlist(module, wrapper, ports):
    lines = [f"module {wrapper} ({', '.join(port[1] for port in ports)});"]
    for direction, name, msb, lsb in ports:
        width = "" if msb is None else f" [{msb}:{lsb}]"
        lines.append(f"  {direction}{width} {name};")
    connections = ", ".join(f".{port[1]}({port[1]})" for port in ports)
    lines.append(f"  {module} {INSTANCE} ({connections});")
    lines.append("endmodule")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the block's netlist, for its ports")
    parser.add_argument("--module", required=True)
    parser.add_argument("--sdc", required=True, help="the block's constraints as written by its flat session")
    parser.add_argument("--reference", required=True, help="early and late clock arrival of each reference register")
    parser.add_argument("--resets", required=True, help="the reset view: bounds at the model's reset pins")
    parser.add_argument("--verilog-out", required=True)
    parser.add_argument("--sdc-out", required=True)
    args = parser.parse_args()

    try:
        ports = read_ports(args.netlist, args.module)
        arrivals = read_references(args.reference)
        reset_lines, resets = read_reset_bounds(args.resets)
        constraints = wrapper_constraints(args.sdc, arrivals, reset_lines, resets)
        netlist = wrapper_netlist(args.module, f"{args.module}_wrapper", ports)
    except (ConstraintError, OSError, ValueError) as error:
        print(f"view_wrapper: {error}", file=sys.stderr)
        return 1

    source = (f"generated-by: scripts/view_wrapper.py from {args.netlist}, {args.sdc}, {args.reference} "
              f"and {args.resets}")
    with open(args.verilog_out, "w") as out:
        out.write(f"// {source}\n" + "\n".join(netlist) + "\n")
    with open(args.sdc_out, "w") as out:
        out.write(f"# {source}\n" + "\n".join(constraints) + "\n")
    print(f"view_wrapper: {len(ports)} ports, {len(constraints)} constraints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
