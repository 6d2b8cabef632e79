#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# broken_revision_b.py : revision B copies with a moved pin or cells
# -----------------------------------------------------------------------------

import os
import re
import sys

SOUTH_PIN = "apb_psel"
SITE = 480
SHARE = 0.30

source, folder = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# One south pin ten sites to the east
pattern = re.compile(rf"(^    - {re.escape(SOUTH_PIN)} \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))", re.M | re.S)
broken, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + 10 * SITE}{m.group(3)}", text, count=1)
if count != 1:
    sys.exit(f"broken_revision_b: no pin {SOUTH_PIN}")
with open(os.path.join(folder, "south_pin.def"), "w") as handle:
    handle.write(broken)

# Three cells in ten one site to the east
start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
lines = text[start:end].split("\n")
cells = [index for index, line in enumerate(lines)
         if re.match(r"\s+- \S+ sg13g2_(?!fill_|decap_)", line) and "PLACED (" in line]
shifted = 0
for index in cells[: int(SHARE * len(cells)) + 1]:
    lines[index] = re.sub(r"PLACED \( (-?\d+)", lambda m: f"PLACED ( {int(m.group(1)) + SITE}", lines[index], count=1)
    shifted += 1
with open(os.path.join(folder, "moved_share.def"), "w") as handle:
    handle.write(text[:start] + "\n".join(lines) + text[end:])
print(f"broken_revision_b: {SOUTH_PIN} moved, {shifted} of {len(cells)} cells shifted one site")
