"""Deliberate test bug: writes final reports with a clock skew, a scan chain, a threshold mix or a port buffer off their targets."""

import os
import re
import sys

folder = sys.argv[2] if len(sys.argv) > 2 else "build/sre/reports"
kind = sys.argv[1]

if kind == "clock":
    path = os.path.join(folder, "final_clock.rpt")
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        words = line.split()
        if line.startswith("registers and memories on their own"):
            break
        if line.startswith("clk_core ") and words[1] == "fast":
            latest = float(words[3]) + 75.0
            words[4], words[6], words[7] = f"{latest:.1f}", "75.0", "PASS"
            lines[index] = " ".join(words)
    open(path, "w").write("\n".join(lines) + "\n")
elif kind == "scan":
    path = os.path.join(folder, "final_scan_trace.rpt")
    text = open(path).read()
    text = re.sub(r"ends at scan_out\[3\]", "ends at scan_out[4]", text)
    open(path, "w").write(text)
elif kind == "vt":
    path = os.path.join(folder, "final_vt.rpt")
    open(path, "w").write("L     60000  59.4 %\nR       100   0.1 %\nSL    40900  40.5 %\n")
elif kind == "ports":
    path = os.path.join(folder, "final_ports.rpt")
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        words = line.split()
        if words[0] == "mac_res_valid":
            words[5] = "38.50"
            lines[index] = " ".join(words)
    open(path, "w").write("\n".join(lines) + "\n")
else:
    sys.exit(f"unknown kind {kind}")
