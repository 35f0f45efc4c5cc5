#!/usr/bin/env python3
"""Compare the port slacks of the block timed by its views with those of its flat timing."""

import argparse
import sys


class SlackError(Exception):
    pass


def read_slacks(file):
    """The check, setup or hold, and {port: (direction, slack)}, the slack a float, or "none" or "clock"."""
    lines = open(file).read().splitlines()
    if not lines or len(lines[0].split()) != 2 or lines[0].split()[0] != "check":
        raise SlackError(f"{file} does not begin by naming its check")
    check = lines[0].split()[1]
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 3 or words[1] not in ("input", "output"):
            raise SlackError(f"{file}:{number}: unreadable line: {line.rstrip()}")
        name, direction, value = words
        if name in slacks:
            raise SlackError(f"{file}:{number}: {name} is listed twice")
        if value not in ("none", "clock"):
            try:
                value = float(value)
            except ValueError:
                raise SlackError(f"{file}:{number}: unreadable slack: {line.rstrip()}") from None
        slacks[name] = (direction, value)
    if not slacks:
        raise SlackError(f"{file} holds no ports")
    return check, slacks


def compare(flat, flat_no_crpr, wrapper, tolerance):
    checks = {flat[0], flat_no_crpr[0], wrapper[0]}
    if len(checks) != 1:
        raise SlackError(f"the files time different checks: {', '.join(sorted(checks))}")
    flat, flat_no_crpr, wrapper = flat[1], flat_no_crpr[1], wrapper[1]
    if not set(flat) == set(flat_no_crpr) == set(wrapper):
        missing = (set(flat) | set(wrapper)) - (set(flat) & set(flat_no_crpr) & set(wrapper))
        raise SlackError(f"the port lists differ: {', '.join(sorted(missing))}")
    rows = []
    for name in sorted(flat):
        direction, reference = flat[name]
        if wrapper[name][0] != direction:
            raise SlackError(f"{name} is an {direction} in the flat timing and an {wrapper[name][0]} in the wrapper")
        without_crpr = flat_no_crpr[name][1]
        modelled = wrapper[name][1]
        if reference == "clock" or modelled == "clock":
            kind = "clock" if reference == modelled else "miss"
            rows.append((name, direction, kind, reference, modelled, None, None))
        elif reference == "none" or modelled == "none":
            kind = "no path" if reference == modelled else "miss"
            rows.append((name, direction, kind, reference, modelled, None, None))
        else:
            difference = modelled - without_crpr
            kind = "agrees" if abs(difference) <= tolerance else "miss"
            rows.append((name, direction, kind, reference, modelled, difference, reference - without_crpr))
    return checks.pop(), rows


def number(value):
    return f"{value:10.2f}" if isinstance(value, float) else f"{value:>10}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="port slacks of the flat block")
    parser.add_argument("--flat-no-crpr", required=True, help="the same without clock reconvergence credit")
    parser.add_argument("--wrapper", required=True, help="port slacks of the wrapper around the block's views")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference that agrees, in ps")
    parser.add_argument("--title", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        flat = read_slacks(args.flat)
        check, rows = compare(flat, read_slacks(args.flat_no_crpr), read_slacks(args.wrapper), args.tolerance)
    except (SlackError, OSError) as error:
        print(f"view_compare: {error}", file=sys.stderr)
        return 1

    compared = [row for row in rows if row[5] is not None]
    misses = [row for row in rows if row[2] == "miss"]
    lines = [f"{args.title}, {check}",
             "difference: the views' slack less the flat one without clock reconvergence credit",
             "credit: that credit in the flat timing, which a timing model can't carry", ""]
    for kind in ("agrees", "miss", "no path", "clock"):
        for direction in ("input", "output"):
            count = sum(1 for row in rows if row[2] == kind and row[1] == direction)
            lines.append(f"{kind:8s} {direction:6s} {count:5d}")
    if compared:
        low = min(compared, key=lambda row: row[5])
        high = max(compared, key=lambda row: row[5])
        credit = max(compared, key=lambda row: row[6])
        lines.append(f"views less flat, least {low[5]:.2f} ps at {low[0]}, most {high[5]:.2f} ps at {high[0]}")
        lines.append(f"reconvergence credit of the flat timing, most {credit[6]:.2f} ps at {credit[0]}")
    lines.append(f"tolerance {args.tolerance:.2f} ps: {len(misses)} ports beyond it or timed on one side only")
    lines.append("")
    header = f"{'port':24s} {'dir':6s} {'flat':>10s} {'views':>10s} {'difference':>10s} {'credit':>10s}  result"
    lines.append(header)
    ordered = sorted(rows, key=lambda row: (row[2] != "miss", -abs(row[5]) if row[5] is not None else 0, row[0]))
    for name, direction, kind, reference, modelled, difference, credit in ordered:
        difference = "" if difference is None else f"{difference:10.2f}"
        credit = "" if credit is None else f"{credit:10.2f}"
        lines.append(f"{name:24s} {direction:6s} {number(reference)} {number(modelled)} {difference:>10s} "
                     f"{credit:>10s}  {kind}")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:16]))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
