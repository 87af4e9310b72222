#!/usr/bin/env python3
# ============================================================================
# lef_pin_moved.py  Fault: one LEF signal pin off by a track
# ============================================================================

"""Moves the shape of the first signal pin of an abstract LEF (default the
block's hand-off LEF) by one routing track along the die edge, in place."""

import re
import sys

LEF = "build/views/singaraja_pme.lef"

# M4 and M5 pitch of the ASAP7 technology LEF, in um
TRACK = 0.048

path = sys.argv[1] if len(sys.argv) > 1 else LEF
with open(path) as file:
    text = file.read()

for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
    if re.search(r"USE (POWER|GROUND) ;", pin.group(2)):
        continue
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group(2))
    if rect:
        break
else:
    sys.exit(f"lef_pin_moved: no signal pin with a RECT in {path}")

# A pin drawn wider than tall enters from the west or east, so it moves
# north, and one drawn taller than wide moves east.
x1, y1, x2, y2 = (float(value) for value in rect.groups())
if x2 - x1 > y2 - y1:
    y1, y2 = y1 + TRACK, y2 + TRACK
else:
    x1, x2 = x1 + TRACK, x2 + TRACK
moved = f"RECT  {x1:.11g} {y1:.11g} {x2:.11g} {y2:.11g} ;"

start = pin.start(2) + rect.start()
end = pin.start(2) + rect.end()
text = text[:start] + moved + text[end:]

with open(path, "w") as file:
    file.write(text)
print(f"lef_pin_moved: {pin.group(1)} moved from {rect.group(0)} to {moved}")
