#!/usr/bin/env python3
# ============================================================================
# model_output_early.py  Fault: one model output 11 ps early
# ============================================================================

"""Takes 11 ps off every clock-to-output delay of one output pin of a timing
model (default grid_out_exponent[4] in the func SS max model), in place.
This is the error of the release 1.0 models on that pin."""

import re
import sys

LIB = "build/views/singaraja_pme_func_ss.lib"
PIN = "grid_out_exponent[4]"
SHIFT_PS = 11.0

path = sys.argv[1] if len(sys.argv) > 1 else LIB
with open(path) as file:
    text = file.read()

start = text.find(f'pin("{PIN}")')
if start < 0:
    sys.exit(f"model_output_early: no pin {PIN} in {path}")
end = text.find("pin(", start + 1)
block = text[start:end]


def earlier(table):
    values = [float(value) - SHIFT_PS for value in table.group(2).split(",")]
    return table.group(1) + ", ".join(f"{value:.5f}" for value in values) + '");'


block, count = re.subn(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)"\);',
                       earlier, block)
if count == 0:
    sys.exit(f"model_output_early: no clock-to-output table at {PIN} in {path}")

with open(path, "w") as file:
    file.write(text[:start] + block + text[end:])
print(f"model_output_early: {count} tables of {PIN} taken {SHIFT_PS} ps earlier in {path}")
