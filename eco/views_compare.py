#!/usr/bin/env python3
# ============================================================================
# views_compare.py  Hand-off views of two releases, port by port
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="views of the earlier release")
parser.add_argument("--after", required=True, help="views of the later release")
parser.add_argument("--report", required=True)
parser.add_argument("--tolerance-ps", type=float, default=0.0005)
args = parser.parse_args()


def fail(message):
    print(f"views-compare: FAIL {message}")
    sys.exit(1)


def body(path):
    """File text without its generated first line."""
    lines = path.read_text().splitlines()
    if not lines or "Written by make views" not in lines[0]:
        fail(f"{path} has no generated-file mark on its first line")
    return lines[1:]


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def liberty_values(path):
    """(pin, related pin, timing type, table or attribute) -> list of numbers."""
    values = {}
    pin = None
    related = ""
    timing_type = ""
    table = None
    for line in body(path):
        line = line.strip()
        match = re.match(r'pin\("([^"]+)"\)', line)
        if match:
            pin, related, timing_type = match.group(1), "", ""
            continue
        if pin is None:
            continue
        match = re.match(r'(capacitance|max_transition|max_capacitance)\s*:\s*([-0-9.e]+)', line)
        if match:
            values[(pin, related, timing_type, match.group(1))] = [float(match.group(2))]
            continue
        if line.startswith("timing()"):
            related, timing_type = "", ""
            continue
        match = re.match(r'related_pin\s*:\s*"([^"]+)"', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r'timing_type\s*:\s*(\w+)', line)
        if match:
            timing_type = match.group(1)
            continue
        match = re.match(r'(\w+)\(\w*\)\s*\{', line)
        if match:
            table = match.group(1)
            continue
        match = re.match(r'values\("([^)]*)"\)', line)
        if match and table:
            key = (pin, related, timing_type, table)
            if key in values:
                fail(f"{path}: {key} appears twice")
            values[key] = [float(number) for number in match.group(1).replace('"', "").split(",")]
    if not values:
        fail(f"{path}: no pin read")
    return values


before_dir = Path(args.before)
after_dir = Path(args.after)
lines = []
details = []
differing = {}

for name in ("singaraja_pme.lef", "singaraja_pme.pins"):
    equal = body(before_dir / name) == body(after_dir / name)
    lines.append(f"{name:40s} {'equal' if equal else 'DIFFERS'}")
    if not equal:
        differing[name] = ["file"]

models = sorted(path.name for path in before_dir.glob("*.lib"))
if not models or models != sorted(path.name for path in after_dir.glob("*.lib")):
    fail("the two releases do not hold the same models")
for name in models:
    before = liberty_values(before_dir / name)
    after = liberty_values(after_dir / name)
    if set(before) != set(after):
        fail(f"{name}: the arcs differ, {sorted(set(before) ^ set(after))[:5]}")
    pins = {}
    for key in before:
        old, new = before[key], after[key]
        if len(old) != len(new):
            fail(f"{name}: table sizes differ at {key}")
        change = max(abs(a - b) for a, b in zip(old, new))
        if change > args.tolerance_ps:
            pins[key[0]] = max(pins.get(key[0], 0.0), change)
    if pins:
        worst = max(pins, key=pins.get)
        summary = f"{len(pins)} ports differ, worst {worst} {pins[worst]:.3f} ps"
        if "done_irq" in pins:
            summary += f", done_irq {pins['done_irq']:.3f} ps"
    else:
        summary = "equal"
    lines.append(f"{name:40s} {summary}")
    for pin, change in sorted(pins.items()):
        details.append(f"{name:40s} {pin:24s} {change:9.3f}")
    for pin in pins:
        differing.setdefault(pin, []).append(name)

for name in sorted(path.name for path in before_dir.glob("*.sdc")):
    equal = body(before_dir / name) == body(after_dir / name)
    lines.append(f"{name:40s} {'equal' if equal else 'DIFFERS'}")

Path(args.report).write_text("\n".join(lines) + "\n\n" + "\n".join(details) + "\n")
print("\n".join(lines))
print(f"views-compare: {len(differing)} ports or files differ; every port in {args.report}")
