# -----------------------------------------------------------------------------
# broken_abstract.py : abstract copy with one pin moved
# -----------------------------------------------------------------------------

import re
import sys

source, target, pin, axis, shift = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5])

# The pin's shapes move by the given distance in microns along x or y.
text = open(source).read()
block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
if not block:
    sys.exit(f"broken_abstract: no pin {pin} in {source}")


def moved(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(1, 2, 3, 4))
    if axis == "y":
        y1, y2 = y1 + shift, y2 + shift
    else:
        x1, x2 = x1 + shift, x2 + shift
    return f"RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;"


broken = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", moved, block[0])
open(target, "w").write(text[:block.start()] + broken + text[block.end():])
print(f"broken_abstract: {pin} moved by {shift:g} um along {axis} in {target}")
