#!/usr/bin/env python3
"""Fail on a router violation or a negative slack in the final layout's reports."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports")
    arguments = parser.parse_args()
    failed = 0

    drc = os.path.join(arguments.reports, "final_drc.rpt")
    if not os.path.exists(drc):
        print(f"FAIL drc: {drc} is missing")
        failed += 1
    else:
        count = len(re.findall(r"^violation type:", open(drc).read(), re.M))
        print(f"{'PASS' if count == 0 else 'FAIL'} drc: {count} router violations")
        failed += count != 0

    slack = os.path.join(arguments.reports, "final_slack.rpt")
    rows = []
    if os.path.exists(slack):
        for line in open(slack):
            words = line.split()
            if len(words) == 5 and words[1] in ("setup", "hold"):
                rows.append((words[0], words[1], float(words[2]), float(words[3])))
    if len(rows) != 4:
        print(f"FAIL slack: {slack} has {len(rows)} of the 4 corner and check rows")
        failed += 1
    for corner, check, worst, total in rows:
        ok = worst >= 0.0 and total >= 0.0
        print(f"{'PASS' if ok else 'FAIL'} slack/{corner}/{check}: WNS {worst} ps, TNS {total} ps")
        failed += not ok

    print(f"{failed} route checks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
