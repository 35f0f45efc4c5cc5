"""Deliberate test bug: ties the scan input (or the scan enable) of one flop in the middle of a chain low."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

from scan_chains import Netlist, SIMPLE_NAME, trace  # noqa: E402

TIE_CELL = "TIELOx1_ASAP7_75t_L"
TIE_NET = "fault_tie_low"


def token(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name.lstrip(chr(92))} "


def rewire(text, instance, pin, net):
    found = re.search(r"(?<=\s)" + re.escape(token(instance).rstrip()) + r"\s*\(", text)
    end = text.index(";", found.end())
    statement = re.sub(r"\." + pin + r"\s*\(\s*[^()]*?\s*\)", f".{pin}({token(net)})", text[found.end():end], count=1)
    return text[:found.end()] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--pin", choices=["SI", "SE"], default="SI")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chain = trace(netlist, args.chain, {})
    if chain.error or not chain.flops:
        print(f"chain {args.chain} is already broken: {chain.error}")
        return 1
    position = len(chain.flops) // 2
    victim = chain.flops[position]

    with open(args.netlist) as handle:
        text = handle.read()
    text = rewire(text, victim, args.pin, TIE_NET)
    first_wire = re.search(r"\n\s*wire\s", text).start()
    text = text[:first_wire] + f"\n wire {TIE_NET};" + text[first_wire:]
    end = text.rindex("endmodule")
    text = text[:end] + f" {TIE_CELL} fault_tie ( .L({TIE_NET}) );\n" + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"chain {args.chain}: {args.pin} of flop {position} of {len(chain.flops)} ({victim}) tied low in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
