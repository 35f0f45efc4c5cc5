#!/usr/bin/env python3
import argparse
import re
import sys

VIA_NAME = re.compile(r"^(?:VIA|via)(\d)_?(\d)")


def read_nets(path):
    nets = {}
    special = []
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("SPECIALNETS "):
                section = "special"
                continue
            if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                section = None
                continue
            if section == "special":
                special.append(line)
            elif section == "nets":
                text = line.strip()
                if text.startswith("- "):
                    name = text.split()[1]
                    nets[name] = []
                elif name is not None:
                    nets[name].append(text)
    return nets, special


# routing statements of one net, each as (layer, text)
def statements(lines):
    found = []
    for text in lines:
        words = text.split()
        while words and words[0] in ("+", "ROUTED", "NEW", "FIXED", "COVER"):
            words = words[1:]
        if not words or not re.match(r"^M\d$", words[0]):
            continue
        found.append((words[0], " ".join(words)))
    return found


def layers_of(statement):
    layer, text = statement
    touched = {layer}
    last = text.split()[-1]
    match = VIA_NAME.match(last)
    if match:
        low, high = int(match.group(1)), int(match.group(2))
        touched |= {f"M{low}", f"V{low}", f"M{high}"}
    return touched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()

    start, start_special = read_nets(args.start)
    final, final_special = read_nets(args.final)
    changed = {}
    nets_changed = 0
    for name in sorted(set(start) | set(final)):
        before = set(statements(start.get(name, [])))
        after = set(statements(final.get(name, [])))
        difference = before ^ after
        if not difference:
            continue
        nets_changed += 1
        for statement in difference:
            for layer in layers_of(statement):
                changed.setdefault(layer, set()).add(name)

    order = [f"{kind}{index}" for index in range(1, 10) for kind in ("M", "V")]
    print(f"wiring of {args.final} against {args.start}")
    print(f"nets with changed wiring: {nets_changed}")
    for layer in order:
        count = len(changed.get(layer, ()))
        print(f"{layer:4s} {'changed' if count else 'same':8s} {count:6d} nets")
    print(f"supply wiring: {'same' if start_special == final_special else 'changed'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
