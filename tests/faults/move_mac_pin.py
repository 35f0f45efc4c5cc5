"""Deliberate test bug: moves the pin mac_res_valid of the placed DEF to the west edge."""

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/sre/placed.def"
text = open(path).read()
start = text.index("- mac_res_valid + NET")
end = text.index(";", text.index("PLACED", start))
block = text[start:end]
moved = re.sub(r"PLACED \( -?\d+ (-?\d+) \)", r"PLACED ( 0 \1 )", block)
open(path, "w").write(text[:start] + moved + text[end:])
