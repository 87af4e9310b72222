#!/usr/bin/env python3
# ============================================================================
# shift_case_on_port.py  Fault: shift case on scan_en instead of SE pins
# ============================================================================

"""Rewrites the shift constraints (default constraints/shift.sdc) in place so
that the mode holds the scan_en port at 1, as before the case moved to the
scan flops' SE pins. No clock then passes a clock gate in shift."""

import re
import sys

SDC = "constraints/shift.sdc"

path = sys.argv[1] if len(sys.argv) > 1 else SDC
with open(path) as file:
    text = file.read()

case = re.search(r"^set_case_analysis 1 \[get_pins -of_objects \$scan_flops [^\n]*$", text, re.MULTILINE)
if not case:
    sys.exit(f"shift_case_on_port: no case on the scan flops' SE pins in {path}")
text = text[:case.start()] + "set_case_analysis 1 [get_ports scan_en]" + text[case.end():]

with open(path, "w") as file:
    file.write(text)
print(f"shift_case_on_port: {path} holds scan_en at 1")
